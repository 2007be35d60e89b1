# The last repair on the routed database, on the extraction of the rules
# round's routing: data nets still over a slew limit are split, and
# functional setup is repaired by threshold swaps only.
#
# Data slew: in run r11 the rules round's detailed route changed the wires of
# a scan-enable net to 76 clock-gate clones that it had not otherwise
# touched, and its worst load went from 231 ps to 345 ps against Liberty's
# 320 ps; nothing after that route looked at data slew. Nets with a load over
# ECO_FINAL_SLEW are split here as in the ECO rounds (flow/clock_slew.tcl),
# each group behind an ECO_FINAL_BUFFER: in run r14 a BUFx4f, the rounds'
# buffer, took 66 loads of that net within 20 um and read 339.5 ps.
# The limit stays close to Liberty's: on run r13's routing, 115 nets were
# over 240 ps, among them the enables of Chien clock gates that bind setup,
# and one net was over 300 ps.
#
# Threshold swaps: an ASAP7 cell and its other threshold flavours share one
# outline and one set of pins (their LEFs differ only in the threshold
# layers), so a swap moves nothing. Every round before this one judges the
# nets that it builds on estimates: in run r11 the functional round's
# +20.16 ps of setup read -14.06 ps once routed and extracted, and the rules
# round's +21.04 ps read -6.2 ps at sign-off, on two enables of Chien clock
# gates behind a buffer of the data-slew split. The swap drops the detailed
# wires of every net on the swapped cell (run r12 wrote them without wires,
# and sign-off's LVS found the 16 nets of its 5 swaps open).
#
# The new buffers are legalized with every other cell locked, and every net
# whose pins changed, or that lost its wires in a swap, is routed again.
set stage_input $::env(ECO_INPUT)
set stage_sdc $::env(SDC_FUNC)
set ::clock_tree_built 1
source flow/load.tcl

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Every edit marks its nets for the incremental global router, which has to
# be set up first (without it, openroad stopped on signal 11 in
# GlobalRouter::addDirtyNet at the first swap).
source flow/eco_route.tcl
eco_start_global_route

source flow/clock_slew.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
repair_data_slew $::env(ECO_FINAL_SLEW) $::env(ECO_FINAL_BUFFER) $::env(ECO_DATA_GROUP)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only the new buffers move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# The edits above leave the parasitics estimator with nets marked invalid.
# In run r16, with no split buffer to insert, repair_timing then stopped at
# once with EST-0104 (inconsistent parasitics state); in run r15 the split's
# insert_buffer had cleared that state first. Estimating again and reading the
# extraction back gives repair_timing the state it had at the stage's start:
# the extraction on every net that it holds, placement estimates on the new
# buffers' nets. The nets of the moved clock pin keep their extraction from
# before the move, without and with that pin.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

repair_timing -setup -setup_margin $::env(ECO_TIMING_MARGIN) -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
  -skip_last_gasp

# Each cell that was there before stays where it was, with the same outline;
# a new cell is a buffer of the data-slew split; none is removed.
set swaps 0
set added 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![string match data_slew* $name] || [[$inst getMaster] getName] ne $::env(ECO_FINAL_BUFFER)} {
      error "eco_timing: new instance $name ([[$inst getMaster] getName])"
    }
    incr added
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    error "eco_timing: $name moved"
  }
  set now [$inst getMaster]
  if {$master ne [$now getName]} {
    set old [$db findMaster $master]
    if {[$old getWidth] != [$now getWidth] || [$old getHeight] != [$now getHeight]} {
      error "eco_timing: $name changed from $master to [$now getName], another outline"
    }
    puts "eco_timing: $name $master -> [$now getName]"
    incr swaps
  }
}
if {[llength [$block getInsts]] - $added != [dict size $before]} {
  error "eco_timing: [expr {[dict size $before] + $added - [llength [$block getInsts]]}] instances removed"
}
puts "eco_timing: $swaps threshold swaps, $added buffers"

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# The nets whose pins changed lose their wires; those on a swapped cell have
# lost them already. Both are the round's changed nets, and the incremental
# global route ends before the pin access (flow/eco_route.tcl).
set changed {}
set bare 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed $name
    incr bare
  }
}
puts "eco_timing: [expr {[llength $changed] - $bare}] nets with changed pins, $bare more without wires"
eco_end_global_route $::env(REPORTS)/6_4_eco_timing_congestion.rpt
pin_access
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK} && ![llength [$iterm getPrefAccessPoints]]} {
      error "eco_timing: [$inst getName]/[[$iterm getMTerm] getName] has no access point"
    }
  }
}
eco_drop_signal_wires eco_timing $changed
detailed_route \
  -output_drc $::env(REPORTS)/6_4_eco_timing_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
set bare 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco_timing: [$net getName] still has no wires"
    incr bare
  }
}
if {$bare} {
  error "eco_timing: $bare nets without wires after routing"
}

write_db $::env(STAGE_OUTPUT)
