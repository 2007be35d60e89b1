set stage_input $::env(BUILD)/3_scan.odb
set stage_sdc $::env(SDC_FUNC)
source flow/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# CLOCK ROOTS

# Each clock mux moves to the centre of its domain's flops, where the
# distribution starts, and the clock port reaches it through a run of clock
# buffers. Both the functional and the scan clock then travel the shortest
# way to the centre. The muxes and the clock gates take the clock flavour.
source flow/clock_htree.tcl
source flow/clock_slew.tcl
set clock_ports {lane0_clk lane1_clk core_clk ring_clk scan_clk}
set roots {}
foreach domain {lane0 lane1 core ring} {
  set mux [$block findInst u_${domain}_clock_mux.u_mux]
  set select [$block findInst u_${domain}_clock_mux.u_select]
  lassign [sink_box [[$mux findITerm Y] getNet]] x0 y0 x1 y1
  set x [expr {round(($x0 + $x1) / 2.0 * [$block getDbUnitsPerMicron])}]
  set y [expr {round(($y0 + $y1) / 2.0 * [$block getDbUnitsPerMicron])}]
  $mux setLocation $x $y
  $select setLocation [expr {$x + [[$mux getMaster] getWidth]}] $y
  lappend roots $mux $select

  set input [$mux findITerm A1]
  set port [$input getNet]
  $input disconnect
  set pin [[lindex [[$block findBTerm ${domain}_clk] getBPins] 0] getBBox]
  set start_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set start_y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
  lassign [clock_run ${domain}_clock_run $port $start_x $start_y $x $y \
    $::env(HTREE_BUFFER) $::env(CLOCK_RUN_STEP) 1] run
  $input connect $run
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [string match u_*_clock_mux.* [$inst getName]]} {
    set flavoured [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$::env(CLOCK_VT)]
    if {![$inst swapMaster [[ord::get_db] findMaster $flavoured]]} {
      error "cannot swap [$inst getName] to $flavoured"
    }
  }
}

# CLOCK GATES

# Synthesis gives one gate to each enable, and the wide ones (the Chien and
# syndrome banks, the key equation groups) run along the strip. Each gate is
# cloned by region, so that every gate drives its flops directly as a leaf.
source flow/clock_gates.tcl
puts [join [clone_clock_gates $::env(CLOCK_GATE_SIZE) $::env(CLOCK_GATE_DIAMETER) $::env(CLOCK_GATE_CELL)] \n]

detailed_placement
foreach inst $roots {
  $inst setPlacementStatus FIRM
}

# MACRO CLOCK PINS

# The tree builder would put the 14 macros on a tree of their own, clocked far
# ahead of the flops. Their clock pins leave the net for the build and join the
# register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# TREES

# Domains in CLOCK_FISHBONE get a trunk with ribs from their mux, those in
# HTREE_LEVELS an H-tree, and each rib or tap drives leaf buffers over groups
# of sinks (clock gates and flops). The others get the tree builder. Either
# way each clock gate clone drives its flops as a leaf.
set leaves 0
set built {}
foreach domain {lane0 lane1 core ring} {
  set root [[[$block findInst u_${domain}_clock_mux.u_mux] findITerm Y] getNet]
  if {[dict exists $::env(CLOCK_FISHBONE) $domain]} {
    lassign [dict get $::env(CLOCK_FISHBONE) $domain] columns segments rib_size
    incr leaves [clock_fishbone ${domain}_trunk $root $columns $segments $rib_size $::env(HTREE_BUFFER) \
      $::env(CLOCK_LEAF_SIZE) $::env(CLOCK_LEAF_DIAMETER) $::env(CLOCK_LEAF_BUFFER)]
    continue
  } elseif {[dict exists $::env(HTREE_LEVELS) $domain]} {
    lassign [clock_htree ${domain}_htree $root [dict get $::env(HTREE_LEVELS) $domain] $::env(HTREE_BUFFER) \
      $::env(CLOCK_RUN_STEP)] taps
  } else {
    lappend built [$root getName]
    continue
  }
  foreach tap $taps {
    incr leaves [clock_leaves $tap $::env(CLOCK_LEAF_SIZE) $::env(CLOCK_LEAF_DIAMETER) $::env(CLOCK_LEAF_BUFFER)]
  }
}
puts "clock leaves: $leaves"
detailed_placement

if {[llength $built]} {
  clock_tree_synthesis \
    -clk_nets [join $built " "] \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none

  # Leaves whose sinks the builder spreads over a long wire get buffers, for
  # clock slew. The limit stays above the designed runs' step.
  repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)

  # The builder's root buffer moves beside its mux. Left where the builder
  # put it, 20 to 40 um away, it loaded run r16's core_clk mux (an AO22x2)
  # with 8.7 fF for 48.6 ps at SS.
  foreach net $built {
    set mux [[[$block findNet $net] getFirstOutput] getInst]
    lassign [$mux getLocation] x y
    set x [expr {$x + [[$mux getMaster] getWidth] + [[[$block findInst [regsub {u_mux$} [$mux getName] u_select]] getMaster] getWidth]}]
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setLocation $x $y
      }
    }
  }
}

set_propagated_clock [all_clocks]
estimate_clock_wires $clock_ports

# MACROS ON THE REGISTER TREE

# Each macro pin gets a buffer of its own 3 um outside the macro's edge,
# whose input joins a net of its old tree that only buffers separate from the
# root, with a driver timed MACRO_CLOCK_LEAD and the buffer's delay ahead of
# the tree's mean flop, nearest the pin first. A register file's clock pin
# loads 25 fF, and on a leaf net beside flops it broke the clock slew limit.
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] && abs($arrival) < 1e20 ? $arrival : ""}]
}

# The nets that only buffers separate from the root, and the flops of the
# whole tree, clock gates included.
proc subtree {root} {
  set buffered {}
  set flops {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net gated]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # dummy loads of the tree builder drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          if {!$gated} {
            lappend buffered $output
          }
          lappend queue $output $gated
        }
      } elseif {[string match ICG* $master]} {
        lappend queue [[$inst findITerm GCLK] getNet] 1
      } elseif {[string match SDFH* $master]} {
        lappend flops [$inst getName]/CLK
      }
    }
  }
  return [list $buffered $flops]
}

set lead $::env(MACRO_CLOCK_LEAD)
set macro_report {}
set macro_buffers 0
foreach {iterm root} $macro_clocks {
  lassign [subtree $root] buffered flops
  set times [lmap flop $flops {clock_arrival [get_pins $flop]}]
  set times [lsearch -all -inline -not -exact $times ""]
  if {![llength $times] || ![llength $buffered]} {
    error "no buffered tree behind [$root getName] for [[$iterm getInst] getName]"
  }
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $lead - $::env(MACRO_CLOCK_BUFFER_DELAY)}]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [concat [list $root] $buffered] {
    set driver [$net getFirstOutput]
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {$arrival eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
    # one picosecond of error weighs as much as two microns of wire
    set cost [expr {abs($arrival - $target) + $distance / 2}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance]
    }
  }
  lassign $best cost net arrival distance
  set macro [$iterm getInst]
  set box [$macro getBBox]
  set offset [expr {3 * [$block getDbUnitsPerMicron]}]
  set buffer_width [[[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] getWidth]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - $offset - $buffer_width}]
  } else {
    set buffer_x [expr {[$box xMax] + $offset}]
  }
  $iterm connect [clock_buffer macro_clock[incr macro_buffers] $::env(MACRO_CLOCK_BUFFER) $buffer_x $y $net]
  lappend macro_report [format "%-40s %-5s %-28s target %6.1f driver %6.1f, %5.1f um" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $target $arrival $distance]
}
set stream [open $::env(REPORTS)/4_macro_clocks.txt w]
puts $stream [join $macro_report \n]
close $stream

# CLOCK SLEW

# Functional clock loads over their target get buffers here, ahead of
# balancing, so that the routed trees need no edit. scan_clk's runs are built
# later (cts_shift.tcl). Trunk nets are first split between parallel
# drivers, which keeps every load at its depth; the legs of each clock mux
# then get repeaters, one on each leg; the series repair takes leaf nets,
# nets of one or two loads, and any net still over the target.
set functional {lane0_clk lane1_clk core_clk ring_clk}
split_distribution_slew $::env(CLOCK_TRUNK_SLEW_TARGET) $functional $::env(CLOCK_SPLIT_PASSES) $::env(CLOCK_RIB_SLEW_TARGET)
estimate_clock_wires $clock_ports
repair_clock_legs $::env(CLOCK_TRUNK_SLEW_TARGET) $::env(HTREE_BUFFER) $::env(CLOCK_LEG_REACH) $functional
estimate_clock_wires $clock_ports
repair_clock_slew $::env(CLOCK_SLEW_TARGET) $::env(CLOCK_LEAF_BUFFER) $::env(CLOCK_SLEW_GROUP) $functional

# BALANCE

# The tree builder balances gated branches against free ones coarsely: in the
# first routed pass the means of core_clk's groups ran from 418 to 602 ps.
# Each group of flops behind a clock gate or a leaf buffer moves to the free
# net that suits it and is padded while early (clock_balance.tcl).
source flow/clock_balance.tcl
estimate_clock_wires $clock_ports
foreach domain $::env(CLOCK_BALANCE_DOMAINS) {
  set mux [$block findInst u_${domain}_clock_mux.u_mux]
  clock_balance [[$mux findITerm Y] getNet] free $::env(CLOCK_BALANCE_TOLERANCE) \
    $::env(CLOCK_PAD_CELL) $::env(CLOCK_PAD_DELAY)
}
detailed_placement

# TIMING REPAIR

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
source $stage_sdc
estimate_clock_wires $clock_ports

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_clock_wires $clock_ports
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(STAGE_OUTPUT)
