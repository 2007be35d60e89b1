# Hold repair at the fast corner alone, in the mode that ECO_MODE names
# (func or shift), on the routed database of the stage before and its
# extraction: the last violations, as sign-off times them.
#
# Every ECO round before this one times both corners in one session. There a
# port's budget refers to the register at its clock's mean arrival over both
# corners, while sign-off loads one corner at a time and takes that corner's
# register. In run r20 the shift round closed at +10.00 ps of hold; the
# round's own legalization and rerouting took 10.7 ps of it and the other
# reference register 3.9 ps, and sign-off read -4.4 ps at FF on one
# scan-mode input path (lane0_rel[373] into lane 0's front end). The later
# rounds time functional mode only, so nothing saw the path again. This
# stage reads the mode's SDC with the fast corner loaded, as sign-off does,
# and repairs only the endpoints under ECO_LAST_HOLD_MARGIN. Where none is
# under it, the database is copied unchanged. More than ECO_LAST_HOLD_LIMIT
# new buffers stop the stage: a repair of that size belongs in a round
# before routing has finished.
set mode $::env(ECO_MODE)
set stage_input $::env(ECO_INPUT)
set stage_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set margin $::env(ECO_LAST_HOLD_MARGIN)
if {$::env(CORNERS) ne "fast"} {
  error "eco_hold: CORNERS is '$::env(CORNERS)', this stage times the fast corner alone"
}
set ::clock_tree_built 1
source flow/load.tcl

estimate_parasitics -placement
read_spef -corner fast $::env(ECO_SPEF)

proc worst_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}
set worst [worst_hold]
puts [format "eco_hold: %s mode, worst hold at FF %.2f ps before, margin %s ps" $mode $worst $margin]
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end

if {$worst >= $margin} {
  puts "eco_hold: nothing under the margin; database copied unchanged"
  file copy -force $stage_input $::env(STAGE_OUTPUT)
  exit
}

source flow/eco_route.tcl
set block [ord::get_db_block]
set before [eco_net_pins $block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [$inst getName] [[$inst getMaster] getName]
  }
}
set count [llength [$block getInsts]]

eco_start_global_route
repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning

set added [expr {[llength [$block getInsts]] - $count}]
puts [format "eco_hold: %d buffers, worst hold at FF %.2f ps after, before routing" $added [worst_hold]]
if {$added > $::env(ECO_LAST_HOLD_LIMIT)} {
  error "eco_hold: $added buffers, over ECO_LAST_HOLD_LIMIT ($::env(ECO_LAST_HOLD_LIMIT))"
}

# Only new and resized cells move in legalization.
set locked {}
foreach {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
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

# The changed nets follow the incremental global route, which ends before
# the pin access (flow/eco_route.tcl).
set changed [eco_drop_changed_wires $block $before]
puts "eco_hold: [llength $changed] nets changed"
eco_end_global_route $::env(REPORTS)/6_5_eco_hold_${mode}_congestion.rpt
pin_access
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![llength [$iterm getPrefAccessPoints]]} {
      error "eco_hold: [$inst getName]/[[$iterm getMTerm] getName] has no access point"
    }
  }
}
eco_drop_signal_wires eco_hold $changed
detailed_route \
  -output_drc $::env(REPORTS)/6_5_eco_hold_${mode}_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

write_db $::env(STAGE_OUTPUT)
