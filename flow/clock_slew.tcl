# Clock-path slew on the routed tree. The tree builder sizes its upper levels
# with the placement estimate of clock wire, and in run r09 149 clock pins of
# core_clk's tree read more than the SDC's 65 ps at SS on sign-off's
# extraction, up to 112 ps at the far clock gates of 100 um nets, though the
# same pins read 52 ps at the tree stage. Sourced by eco.tcl with extracted
# parasitics loaded.
#
#   repair_clock_slew LIMIT BUFFER DIAMETER
#
# On every net of the clock network, from the clock ports through the runs,
# muxes, buffers and clock gates, whose loads read more than LIMIT (ps), the
# loads over LIMIT are grouped within DIAMETER um, and each group gets
# a BUFFER at its centroid. Returns the number of buffers.

proc clock_slew_nets {block} {
  set nets {}
  set seen {}
  set queue {}
  foreach port {lane0_clk lane1_clk core_clk ring_clk scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "repair_clock_slew: no port $port"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      # buffers and the clock muxes pass the clock on; a clock gate passes
      # it from CLK only
      if {[string match BUF* $master] || [string match AO22* $master] && [string match *_clock_mux.u_mux [$inst getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

proc clock_load_slew {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set slew [get_property [get_pins $name] slew_max]
  if {![string is double -strict $slew]} {
    error "repair_clock_slew: no slew at $name"
  }
  return $slew
}

proc repair_clock_slew {limit buffer diameter} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDefUnits])}]
  set count 0
  set worst 0.0
  foreach net [clock_slew_nets $block] {
    set loads {}
    set high 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set slew [clock_load_slew $iterm]
      lappend loads [list $iterm $slew]
      set high [expr {max($high, $slew)}]
    }
    set worst [expr {max($worst, $high)}]
    if {$high <= $limit || [llength $loads] < 2} {
      continue
    }
    # The loads over the limit, farthest from the driver first, in
    # groups within DIAMETER um of the farthest one left.
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set far {}
    foreach load $loads {
      lassign $load iterm slew
      if {$slew > $limit} {
        lassign [$iterm getAvgXY] found x y
        lappend far [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
          [expr {$x / $units}] [expr {$y / $units}] \
          [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $units}] $iterm]
      }
    }
    set far [lsort -real -decreasing -index 3 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach load $far {
        lassign $load name x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $diameter} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set far $rest
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      puts [format "repair_clock_slew %-40s %5.1f ps, %2d of %2d loads to a buffer at (%.1f, %.1f)" \
        [$net getName] $high [llength $group] [llength $loads] $x $y]
      # one name at a time: a list of names escapes their brackets once more
      set pins [concat {*}[lmap load $group {get_pins [lindex $load 0]}]]
      if {[llength $pins] != [llength $group]} {
        error "repair_clock_slew: [llength $group] loads on [$net getName], [llength $pins] found"
      }
      insert_buffer -net [$net getName] -load_pins $pins \
        -buffer_cell $buffer -buffer_name clock_slew -location [list $x $y]
      # the new net is routed on the clock layers as the rest of the tree
      [[lindex $group 0 4] getNet] setSigType CLOCK
      incr count
    }
  }
  puts [format "repair_clock_slew: worst clock load slew %.1f ps before, %d buffers against %.1f ps" $worst $count $limit]
  return $count
}
