# Slew repair for the clock network, at the tree stage on a global route,
# and for data nets on the extraction of the routed design.
#
# Clock-path slew: the tree builder sizes its upper levels with the
# placement estimate of clock wire, and in run r09 149 clock pins of
# core_clk's tree read more than the SDC's 65 ps at SS on sign-off's
# extraction, up to 112 ps at the far clock gates of 100 um nets, though the
# same pins read 52 ps at the tree stage.
#
# Data slew: repair_design judges the nets that it builds on the placement
# estimate. In run r10 it drove the scan enables of 53 clock-gate clones,
# spread over 90 um, from one BUFx16f at the group's end, and judged the net
# met; sign-off's extraction read 437 ps at SS and 444 ps at FF against
# Liberty's 320 ps, the wire's resistance being most of it.
#
#   repair_clock_slew LIMIT BUFFER DIAMETER PORTS ?LEAVES_ONLY?
#   repair_data_slew LIMIT BUFFER DIAMETER
#
# On every net whose loads read more than LIMIT (ps) at either corner, the
# loads over LIMIT (on a data net all its loads, since the wire's resistance
# to every load adds to the slew) are grouped within DIAMETER um, and each
# group gets a BUFFER at its centroid. A group of one load gets its buffer halfway between
# the driver and the load instead: a buffer beside its only load shields no
# capacitance and leaves the wire as it was (run r10 put two such buffers in
# a row on lane1_clk's H-tree top net, and the second one's input read 72 ps).
# A net of at most two loads (the branches of an H-tree node) gets that
# halfway buffer on every load, so that its branches stay equal; in run r10
# one buffer on one of the two branches delayed half of lane1_clk's tree by
# about 40 ps at FF and broke hold at two lane inputs in shift mode. Each
# returns the number of buffers. PORTS are the clock ports whose networks
# are repaired, and LEAVES_ONLY leaves out the nets of the distribution.

proc clock_slew_nets {block ports} {
  set nets {}
  set seen {}
  set queue {}
  foreach port $ports {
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

# A net of the clock distribution: all its loads are clock buffers, muxes
# or, unless GATES is 0, clock gates. The global router counts a clock
# gate's clock pin as no register clock, so it keeps such a net to the clock
# layers.
proc clock_trunk {net {gates 1}} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match AO22* $master] && !($gates && [string match ICG* $master])} {
      return 0
    }
  }
  return [expr {$loads > 0}]
}

# Placement estimate of the clock network: leaf and gate nets take
# CLOCK_LEAF_RC; the distribution, which is routed at the trunk rule on M6
# and M7, takes CLOCK_TRUNK_RC where its loads are buffers and muxes only
# (runs, trunk segments) and CLOCK_RIB_RC where they include clock gates
# (ribs). The leaf model stays set, so nets that later edits touch get it.
# Returns the number of distribution nets.
proc estimate_clock_wires {ports} {
  lassign $::env(CLOCK_LEAF_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement
  set trunks {}
  set ribs {}
  foreach net [clock_slew_nets [ord::get_db_block] $ports] {
    if {[clock_trunk $net 0]} {
      lappend trunks $net
    } elseif {[clock_trunk $net]} {
      lappend ribs $net
    }
  }
  foreach {model nets} [list CLOCK_TRUNK_RC $trunks CLOCK_RIB_RC $ribs] {
    lassign $::env($model) net_resistance net_capacitance
    set_wire_rc -clock -resistance $net_resistance -capacitance $net_capacitance
    foreach net $nets {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  return [expr {[llength $trunks] + [llength $ribs]}]
}

# The timing pin of ITERM; the database's names carry escaped brackets,
# which find_pin reads as they are and get_pins would take as a pattern.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "repair_slew: no timing pin $name"
  }
  return $pin
}

proc load_slew {iterm} {
  set pin [sta_pin $iterm]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "repair_slew: no slew at [get_full_name $pin]"
  }
  return $slew
}

# Buffers the loads of NET over LIMIT as described above, or with EVERY set
# all its loads once one is over; SIGTYPE is the new nets' type. Returns the
# number of buffers.
proc repair_net_slew {tag net limit buffer diameter sigtype every} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDefUnits])}]
  set loads {}
  set high 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set slew [load_slew $iterm]
    lappend loads [list $iterm $slew]
    set high [expr {max($high, $slew)}]
  }
  set driver [$net getFirstOutput]
  if {$high <= $limit || $driver eq "NULL"} {
    return 0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_x [expr {$driver_x / $units}]
  set driver_y [expr {$driver_y / $units}]
  # The loads to buffer, farthest from the driver first.
  set far {}
  foreach load $loads {
    lassign $load iterm slew
    if {$every || $slew > $limit || [llength $loads] <= 2} {
      lassign [$iterm getAvgXY] found x y
      set x [expr {$x / $units}]
      set y [expr {$y / $units}]
      lappend far [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
  }
  set far [lsort -real -decreasing -index 3 $far]
  set count 0
  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach load $far {
      lassign $load iterm x y
      if {[llength $loads] > 2 && abs($x - $seed_x) + abs($y - $seed_y) <= $diameter} {
        lappend group $load
      } elseif {$iterm eq $seed} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    if {[llength $group] == 1} {
      set x [expr {($x + $driver_x) / 2.0}]
      set y [expr {($y + $driver_y) / 2.0}]
    }
    puts [format "%s %-40s %5.1f ps, %2d of %2d loads to a buffer at (%.1f, %.1f)" \
      $tag [$net getName] $high [llength $group] [llength $loads] $x $y]
    set pins [lmap load $group {sta_pin [lindex $load 0]}]
    insert_buffer -net [sta::find_net [$net getName]] -load_pins $pins \
      -buffer_cell $buffer -buffer_name $tag -location [list $x $y]
    [[lindex $group 0 0] getNet] setSigType $sigtype
    incr count
  }
  return $count
}

# The legs of a clock mux: the nets of the buffers beside the mux that its
# output drives, which reach the far halves of the trunk. A leg carries its
# loads, a half buffer and its split copies, at its far end, about 100 um
# out, so both the wire's resistance and the loads' capacitance at its end
# make its slew. Where one leg of a mux reads over LIMIT, every leg of that
# mux gets a repeater REACH of the way from its driver to its loads' centre,
# where the two wires' products of resistance and capacitance come out about
# equal, so that each half of the tree takes the same one stage more. A
# buffer on one leg alone puts that half of the tree a stage behind the
# other (trial t24 C), and a leg with loads on both sides of its driver has
# no far end and is left as it is. clock_legs returns the leg nets as a dict
# from net name to the mux; repair_clock_legs returns the number of
# repeaters.
proc clock_legs {block ports} {
  set legs {}
  foreach net [clock_slew_nets $block $ports] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_trunk $net] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set feeder [[[$driver getInst] findITerm A] getNet]
    if {$feeder ne "NULL" && [$feeder getFirstOutput] ne "NULL" &&
        [string match AO22* [[[[$feeder getFirstOutput] getInst] getMaster] getName]]} {
      dict set legs [$net getName] [[[$feeder getFirstOutput] getInst] getName]
    }
  }
  return $legs
}

proc repair_clock_legs {limit buffer reach ports} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDefUnits])}]
  set legs [clock_legs $block $ports]
  set high {}
  dict for {name mux} $legs {
    if {![dict exists $high $mux]} {
      dict set high $mux 0.0
    }
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        dict set high $mux [expr {max([dict get $high $mux], [load_slew $iterm])}]
      }
    }
  }
  set count 0
  dict for {name mux} $legs {
    if {[dict get $high $mux] <= $limit} {
      continue
    }
    set net [$block findNet $name]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set loads {}
    set pins {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        lappend loads $iterm
        lappend pins [sta_pin $iterm]
      }
    }
    # a leg with loads on both sides of its driver has no far end
    if {[tcl::mathfunc::min {*}$xs] < $driver_x && [tcl::mathfunc::max {*}$xs] > $driver_x} {
      puts [format "repair_clock_legs: %s of %s has loads on both sides of its driver, left as it is" $name $mux]
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set x [expr {($driver_x + $reach * ($x - $driver_x)) / $units}]
    set y [expr {($driver_y + $reach * ($y - $driver_y)) / $units}]
    puts [format "repair_clock_legs: %-28s of %s, worst leg %5.1f ps, %d loads behind a repeater at (%.1f, %.1f)" \
      $name $mux [dict get $high $mux] [llength $pins] $x $y]
    insert_buffer -net [sta::find_net $name] -load_pins $pins -buffer_cell $buffer -buffer_name clock_leg -location [list $x $y]
    [[lindex $loads 0] getNet] setSigType CLOCK
    incr count
  }
  puts "repair_clock_legs: $count repeaters against $limit ps"
  return $count
}

proc repair_clock_slew {limit buffer diameter ports {leaves_only 0}} {
  set block [ord::get_db_block]
  set legs [clock_legs $block $ports]
  set count 0
  set worst 0.0
  foreach net [clock_slew_nets $block $ports] {
    if {$leaves_only && [clock_trunk $net]} {
      continue
    }
    # the legs of a clock mux and their repeaters' nets belong to
    # repair_clock_legs, which keeps both halves of a tree at one depth
    set driver [$net getFirstOutput]
    if {[dict exists $legs [$net getName]] || $driver ne "NULL" && [string match clock_leg* [[$driver getInst] getName]]} {
      set high 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          set high [expr {max($high, [load_slew $iterm])}]
        }
      }
      set worst [expr {max($worst, $high)}]
      if {$high > $limit} {
        puts [format "repair_clock_slew: %s at %.1f ps, a leg of a clock mux, left as it is" [$net getName] $high]
      }
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set worst [expr {max($worst, [load_slew $iterm])}]
      }
    }
    # the new nets are routed on the clock layers as the rest of the tree
    incr count [repair_net_slew clock_slew $net $limit $buffer $diameter CLOCK 0]
  }
  puts [format "repair_clock_slew: worst clock load slew %.1f ps before, %d buffers against %.1f ps" $worst $count $limit]
  return $count
}

# Distribution nets (every load a clock buffer, mux or gate) whose loads read
# over LIMIT, or over GATE_LIMIT where a load is a clock gate (a rib), are
# split between their driver and a copy of it beside it, on
# the same input net: into the loads on either side of the driver along the
# longer side of their box, or into the two halves of the loads in order
# along it, whichever leaves the smaller product of loads and reach from the
# driver on the worse of the two nets. The copy takes the larger group. Every
# load keeps its depth, where a series buffer on some loads puts those one
# stage behind the rest: in run r23 the tree stage's repair put
# clock_slew22219 between trunk segment 3 and 8 of its 14 ribs (109.5 ps on
# the estimate), and the latest register of core_clk sat behind it, about
# 48 ps after the other ribs. In trial t24 a split by count alone gave a copy
# of the root a load on each side, 200 um of trunk, and 86.4 ps of slew on
# the extraction. A net of one load, or of two on one side, is left to the
# series repair, as is a driver on a clock mux that already drives two: a
# third load on the mux put its output at 58.8 ps and every register of
# core_clk a stage later (a first attempt at trial t24). Nets are taken from
# the leaves up, and the pass repeats on a new estimate, since each copy adds
# a load to the net above. Returns the number of copies.
proc split_distribution_slew {limit ports passes {gate_limit ""}} {
  if {$gate_limit eq ""} {
    set gate_limit $limit
  }
  set block [ord::get_db_block]
  if {![info exists ::clock_split_count]} {
    set ::clock_split_count 0
  }
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_clock_wires $ports
    set count 0
    foreach net [lreverse [clock_slew_nets $block $ports]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![clock_trunk $net]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]]} {
        continue
      }
      set loads {}
      set high 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list $iterm $x $y]
          set high [expr {max($high, [load_slew $iterm])}]
        }
      }
      set net_limit [expr {[clock_trunk $net 0] ? $limit : $gate_limit}]
      if {$high <= $net_limit || [llength $loads] < 2} {
        continue
      }
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set origin [lindex [$driver getAvgXY] $along]
      set below {}
      set above {}
      foreach load $loads {
        if {[lindex $load $along] < $origin} {
          lappend below $load
        } else {
          lappend above $load
        }
      }
      set input [[$inst findITerm A] getNet]
      set feeder [$input getFirstOutput]
      if {$feeder ne "NULL" && [string match AO22* [[[$feeder getInst] getMaster] getName]] && [llength [$input getITerms]] > 2} {
        continue
      }
      # Candidate groupings: by side of the driver, and the two halves in
      # order along the net. The one whose worse net has the least product
      # of loads and reach from the driver wins.
      set choices {}
      if {[llength $below] && [llength $above]} {
        lappend choices [list $below $above]
      }
      if {[llength $loads] >= 3} {
        set ordered [lsort -integer -index $along $loads]
        set middle [expr {[llength $ordered] / 2}]
        lappend choices [list [lrange $ordered 0 [expr {$middle - 1}]] [lrange $ordered $middle end]]
      }
      if {![llength $choices]} {
        continue
      }
      set best ""
      foreach choice $choices {
        set reach 0
        foreach group $choice {
          set coordinates [concat [list $origin] [lmap load $group {lindex $load $along}]]
          set reach [expr {max($reach, [llength $group] * ([tcl::mathfunc::max {*}$coordinates] - [tcl::mathfunc::min {*}$coordinates]))}]
        }
        if {$best eq "" || $reach < [lindex $best 0]} {
          set best [list $reach $choice]
        }
      }
      lassign [lindex $best 1] first second
      set far [expr {[llength $second] >= [llength $first] ? $second : $first}]
      lassign [$inst getLocation] x y
      set name clock_split[incr ::clock_split_count]
      set copy [clock_buffer $name [$master getName] [expr {$x + [$master getWidth]}] $y $input]
      foreach load $far {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy
      }
      puts [format "split_distribution_slew: pass %d %-36s %5.1f ps, %2d of %2d loads to %s" \
        $pass [$net getName] $high [llength $far] [llength $loads] $name]
      incr count
    }
    incr total $count
    if {!$count} {
      break
    }
  }
  puts "split_distribution_slew: $total copies in at most $passes passes against $limit ps, $gate_limit ps on nets with clock gates"
  return $total
}

proc repair_data_slew {limit buffer diameter} {
  set block [ord::get_db_block]
  set nets {}
  set worst 0.0
  set pins 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set slew [load_slew $iterm]
        incr pins
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit && [lindex $nets end] ne $net} {
          lappend nets $net
        }
      }
    }
  }
  set count 0
  foreach net $nets {
    incr count [repair_net_slew data_slew $net $limit $buffer $diameter SIGNAL 1]
  }
  puts [format "repair_data_slew: %d input pins, worst slew %.1f ps before, %d nets over %.1f ps, %d buffers" \
    $pins $worst [llength $nets] $limit $count]
  return $count
}
