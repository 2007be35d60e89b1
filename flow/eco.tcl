set stage_input $::env(BUILD)/5_route.odb
set stage_sdc $::env(SDC_FUNC)
set ::clock_tree_built 1
source flow/load.tcl

# PARASITICS

# The extracted routing stands for every net at both corners. Nets that the
# repair changes fall back to estimates from their global route.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD)/5_route.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# REPAIR

# Each net's pins and each cell's place before the repair, so that the nets
# whose pins change or move lose their detailed wires afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_pins $net]
  }
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [$inst getName]
  }
}

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Only new and resized cells move in legalization.
set locked {}
foreach name $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/6_eco_congestion.rpt

# ROUTE

detailed_route \
  -output_drc $::env(REPORTS)/6_eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

write_db $::env(STAGE_OUTPUT)
