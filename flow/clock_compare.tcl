# Clock arrivals at the registers of each clock at the slow corner, on
# placement estimates with the flow's clock wire model, on a global route or
# on an extraction: the range, a histogram in 10 ps bins, and the clock path
# of the latest register stage by stage. COMPARE_MODE=shift reads scan_clk
# with the shift SDC.
set mode [expr {[info exists ::env(COMPARE_MODE)] ? $::env(COMPARE_MODE) : "func"}]
switch $mode {
  func { set sdc $::env(SDC_FUNC); set clocks {core_clk lane0_clk lane1_clk ring_clk} }
  shift { set sdc $::env(SDC_SHIFT); set clocks {scan_clk} }
  default { error "COMPARE_MODE: $mode is neither func nor shift" }
}
set stage_input $::env(COMPARE_ODB)
set stage_sdc $sdc
source flow/load.tcl

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
switch $::env(COMPARE_PARASITICS) {
  placement {
    estimate_parasitics -placement
    set source "placement, clock wires $::env(CLOCK_WIRE_RC)"
  }
  global_route {
    source flow/clock_ndr.tcl
    assign_clock_ndr
    foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
    set source "global route"
  }
  default {
    read_spef -corner slow $::env(COMPARE_PARASITICS)
    set source [file tail $::env(COMPARE_PARASITICS)]
  }
}

set lines {}
set details {}
foreach clock $clocks {
  set times {}
  set latest ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      lappend times $arrival
      if {$latest eq "" || $arrival > [lindex $latest 1]} {
        set latest [list $pin $arrival]
      }
    }
  }
  if {![llength $times]} {
    error "$clock reaches no register"
  }
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  lappend lines [format "%-10s %6d registers  %6.1f to %6.1f ps  skew %5.1f" $clock [llength $times] $early $late [expr {$late - $early}]]

  # Histogram: registers per 10 ps bin of arrival.
  set base [expr {int(floor($early / 10.0)) * 10}]
  set counts [lrepeat [expr {int(floor(($late - $base) / 10.0)) + 1}] 0]
  foreach time $times {
    set bin [expr {int(floor(($time - $base) / 10.0))}]
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  set most [tcl::mathfunc::max {*}$counts]
  lappend details "" "$clock: registers per 10 ps of arrival"
  for {set bin 0} {$bin < [llength $counts]} {incr bin} {
    set count [lindex $counts $bin]
    lappend details [format "  %5d to %5d ps %6d  %s" [expr {$base + 10 * $bin}] [expr {$base + 10 * $bin + 10}] $count [string repeat "#" [expr {int(ceil(50.0 * $count / $most))}]]]
  }

  # The latest register's clock path, traced back from its clock pin to
  # the port: at each cell, the input with the latest arrival that is still
  # earlier than the output's, leaving out a clock gate's enables. On a clock
  # mux the other clock's input may be later, but its arc is held off by
  # case analysis.
  set name [get_full_name [lindex $latest 0]]
  set path {}
  set pin [lindex $latest 0]
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port eq ""} {
        error "$clock: net [get_full_name $net] on the path of $name has no driver"
      }
      set path [linsert $path 0 "                          port [get_full_name $port]"]
      break
    }
    set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
    set path [linsert $path 0 [format "  %7.1f ps  slew %5.1f  fanout %3d  %s (%s)" [get_property $driver arrival_max_rise] [get_property $driver slew_max_rise] $loads [get_full_name $driver] [[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] getName]]]
    set best ""
    set output [get_property $driver arrival_max_rise]
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      if {[get_property $input lib_pin_name] in {ENA SE}} continue
      set arrival [get_property $input arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e20 && $arrival < $output
          && ($best eq "" || $arrival > [lindex $best 1])} {
        set best [list $input $arrival]
      }
    }
    if {$best eq ""} {
      error "$clock: no input of [get_full_name [get_cells -of_objects $driver]] has an arrival"
    }
    set pin [lindex $best 0]
    if {[llength $path] > 40} {
      error "$clock: the path of $name has more than 40 stages"
    }
  }
  lappend path [format "  %7.1f ps  slew %5.1f  %s" [lindex $latest 1] [get_property [lindex $latest 0] slew_max_rise] $name]
  lappend details "" "$clock: clock path of the latest register, $name" {*}$path
}
# One line a puts: a single long string came out with bytes repeated.
puts "clock arrivals at SS, $source"
foreach line [concat $lines $details] {
  puts $line
}
