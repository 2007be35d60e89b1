# One round of repair on a routed database, in the mode that ECO_MODE names:
# in func, clock and data slew, design rules, clock wires, setup and hold; in
# shift, hold only, since the functional round cannot see the paths that only
# shift mode times (crossings, whose clocks are one in shift, and the scan
# ports); in rules, data slew, design rules and then functional setup and
# hold, on the extraction of the last round's routing.
set mode $::env(ECO_MODE)
set stage_input $::env(ECO_INPUT)
set stage_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT) rules $::env(SDC_FUNC)] $mode]
set ::clock_tree_built 1
source flow/load.tcl

# PARASITICS

# The extracted routing stands for every net at both corners. A net that the
# repair changes loses its extracted parasitics; with placement estimates as
# the source it gets an estimate, where it had none in run r07. There the
# stage's last view was +10.3 ps of setup and sign-off's -31.3 ps, with clock
# wire buffers of this stage on the launch and capture paths of the worst
# setup and hold misses. The margins cover what routing adds beyond the
# estimate.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# REPAIR

# Each net's pins and each cell's place before the repair, to find the nets
# that the repair changes.
source flow/eco_route.tcl
set block [ord::get_db_block]
set before [eco_net_pins $block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [$inst getName] [[$inst getMaster] getName]
  }
}

eco_start_global_route

# Data nets with a load over the limit on the extraction are split into
# local groups in the functional and the last round, ahead of repair_design,
# which judges the nets that it builds on estimates. scan_en and test_mode
# count here, with their case settings lifted. The clock network is left as
# the tree stage built it: an edit after routing unbalanced run r16's trees
# (core_clk 306.2 to 385.7 ps at SS on the routing's extraction, 306.5 to
# 421.6 ps at sign-off).
source flow/clock_slew.tcl
if {$mode ne "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_data_slew $::env(ECO_DATA_SLEW) $::env(ECO_DATA_BUFFER) $::env(ECO_DATA_GROUP)
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

if {$mode eq "func"} {
  # scan_en and test_mode, which repair_design leaves alone under case
  # analysis, get their buffer trees. The tie cells were given one load each
  # at placement; repair_tie_fanout here would replace all of them again.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # Setup repair removes no buffer: on trial t26's routing, the first
  # removal stopped repair_timing on GRT-0703 ("No segment was found in the
  # routing that connects to the pin position"), in the incremental global
  # route's merge of the two nets' routes.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_PERCENT) -skip_buffer_removal
}
if {$mode ne "rules"} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# Hold buffers load nets that repair_design has already passed, and routing
# adds to the estimate of a changed net, so the design rules are repaired
# again with a slew margin. Run r08 ended with one scan input at 0.321 ns
# against 0.32 ns, on a 109 um scan hop that a hold buffer of the ECO also
# loads; on that database with sign-off's parasitics, this repair with a 10%
# margin buffered 17 nets and brought the pin to 33 ps. In the shift round of
# run r09 the same repair stopped on RSZ-0074 (a net whose global route
# reached one of its four pins); that round adds only a few hold buffers, so
# it leaves the design rules to the functional round and the last one. After
# run r09's shift round, 94 pins on the scan_en tree to the clock gates'
# clones stood at up to 502 ps against Liberty's 320 ps at SS, with sign-off's
# parasitics; one repair with the 10% margin on that extraction cleared them.
if {$mode ne "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# In the last round, functional setup and then hold are repaired after the
# design-rule buffers. In run r10's functional round the design-rule repair
# after the hold repair (35 buffers on 22 nets) took hold from +10.00 ps to
# -1.67 ps in the round's own view, and the last round, which repaired hold
# only, went from +5.03 ps of setup to -2.1 ps at sign-off.
if {$mode eq "rules"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_PERCENT) -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

report_worst_slack -max
report_worst_slack -min

# Only new and resized cells move in legalization. In run r07 the cells that
# the repair had resized were locked too, and two of them overlapped their
# neighbours in the finished layout.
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

# PIN ACCESS

# The nets whose pins changed or moved lose their wires and follow the
# incremental global route, which ends before the pin access
# (flow/eco_route.tcl). A cell whose signal pin still has no access point
# (DRT-1231 in the first routed pass, on a flop that the repair had not
# touched) moves one site at a time, in an incremental route of its own,
# until every pin has one.
set changed [eco_drop_changed_wires $block $before]
eco_end_global_route $::env(REPORTS)/6_eco_${mode}_congestion.rpt
pin_access
proc blind_cells {block} {
  set blind {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![llength [$iterm getPrefAccessPoints]]} {
        lappend blind $inst
        break
      }
    }
  }
  return $blind
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
for {set round 1} {$round <= 4} {incr round} {
  set blind [blind_cells $block]
  puts "eco: [llength $blind] cells with a pin that has no access point"
  if {![llength $blind]} {
    break
  }
  global_route -start_incremental
  foreach inst $blind {
    puts "eco:   [$inst getName] ([[$inst getMaster] getName]) moves [expr {$round * ($round % 2 ? 1 : -1)}] site(s)"
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $round * ($round % 2 ? 1 : -1) * $site}] $y
  }
  foreach inst $locked {
    if {$inst ni $blind} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed [eco_drop_changed_wires $block $before]
  eco_end_global_route $::env(REPORTS)/6_eco_${mode}_congestion.rpt
  pin_access
}
if {[llength $blind]} {
  error "eco: [llength $blind] cells still have a pin without an access point"
}

# ROUTE

puts "eco: [llength $changed] nets changed"
eco_drop_signal_wires eco $changed
detailed_route \
  -output_drc $::env(REPORTS)/6_eco_${mode}_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

write_db $::env(STAGE_OUTPUT)
