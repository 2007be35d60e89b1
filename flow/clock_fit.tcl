# The clock distribution's wire models against an extraction: on one routed
# database, the worst load slew and the arrival at every distribution net
# (a net whose loads are all clock buffers, muxes or gates) at the slow
# corner, first with the extraction, then with placement estimates at the
# flow's models and at each candidate model for the trunk and rib levels.
# Prints each level's errors (estimate minus extraction) per model and the
# twenty nets that the flow's model under-reads most.
#
#   make clock-fit FIT_ODB=db FIT_SPEF=spef [FIT_TRUNK="R C ..."] [FIT_RIB="R C ..."]
#
# R in kohm/um and C in fF/um, as the flow's CLOCK_*_RC settings.
set stage_input $::env(FIT_ODB)
set stage_sdc $::env(SDC_FUNC)
source flow/load.tcl
set ::clock_tree_built 1
source $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/clock_slew.tcl

set ports {lane0_clk lane1_clk core_clk ring_clk}
set block [ord::get_db_block]
set trunks {}
set ribs {}
foreach net [clock_slew_nets $block $ports] {
  if {[$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {[clock_trunk $net 0]} {
    lappend trunks $net
  } elseif {[clock_trunk $net]} {
    lappend ribs $net
  }
}
if {![llength $trunks] || ![llength $ribs]} {
  error "clock_fit: [llength $trunks] trunk and [llength $ribs] rib nets"
}

# Worst load slew and the arrival at the driver's output, in ps.
proc net_figures {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set slew [expr {max($slew, [load_slew $iterm])}]
    }
  }
  set arrival [get_property [sta_pin [$net getFirstOutput]] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    error "clock_fit: no arrival at the driver of [$net getName]"
  }
  return [list [expr {$slew * 1.0}] [expr {$arrival * 1.0}]]
}
proc figures {nets} {
  return [lmap net $nets {net_figures $net}]
}

read_spef -corner slow $::env(FIT_SPEF)
set extracted [dict create trunk [figures $trunks] rib [figures $ribs]]

proc errors {level nets model extracted} {
  set slew_errors {}
  set arrival_errors {}
  foreach figure [figures $nets] truth [dict get $extracted $level] {
    lappend slew_errors [expr {[lindex $figure 0] - [lindex $truth 0]}]
    lappend arrival_errors [expr {[lindex $figure 1] - [lindex $truth 1]}]
  }
  set n [llength $slew_errors]
  set rms_slew [expr {sqrt([tcl::mathop::+ {*}[lmap e $slew_errors {expr {$e * $e}}]] / $n)}]
  set rms_arrival [expr {sqrt([tcl::mathop::+ {*}[lmap e $arrival_errors {expr {$e * $e}}]] / $n)}]
  set mean_slew [expr {[tcl::mathop::+ {*}$slew_errors] / $n}]
  set mean_arrival [expr {[tcl::mathop::+ {*}$arrival_errors] / $n}]
  puts [format "clock_fit: %-5s %-18s %4d nets  slew mean %+6.1f rms %5.1f min %+6.1f  arrival mean %+6.1f rms %5.1f" \
    $level $model $n $mean_slew $rms_slew [tcl::mathfunc::min {*}$slew_errors] $mean_arrival $rms_arrival]
  return $slew_errors
}

# The flow's models first, then each candidate in place of one level's.
set flow_trunk $::env(CLOCK_TRUNK_RC)
set flow_rib $::env(CLOCK_RIB_RC)
set candidates [list [list $flow_trunk $flow_rib]]
set trunk_list [expr {[info exists ::env(FIT_TRUNK)] ? $::env(FIT_TRUNK) : ""}]
set rib_list [expr {[info exists ::env(FIT_RIB)] ? $::env(FIT_RIB) : ""}]
foreach {r c} $trunk_list {
  lappend candidates [list [list $r $c] $flow_rib]
}
foreach {r c} $rib_list {
  lappend candidates [list $flow_trunk [list $r $c]]
}
set first 1
foreach candidate $candidates {
  lassign $candidate ::env(CLOCK_TRUNK_RC) ::env(CLOCK_RIB_RC)
  estimate_clock_wires [concat $ports scan_clk]
  set trunk_errors [errors trunk $trunks "trunk $::env(CLOCK_TRUNK_RC)" $extracted]
  set rib_errors [errors rib $ribs "rib $::env(CLOCK_RIB_RC)" $extracted]
  if {$first} {
    set first 0
    set rows {}
    foreach net [concat $trunks $ribs] error [concat $trunk_errors $rib_errors] \
        truth [concat [dict get $extracted trunk] [dict get $extracted rib]] {
      lappend rows [list [$net getName] $error [lindex $truth 0]]
    }
    foreach row [lrange [lsort -real -index 1 $rows] 0 19] {
      puts [format "clock_fit:   %-40s slew %+6.1f ps against %5.1f extracted" {*}$row]
    }
  }
}
set ::env(CLOCK_TRUNK_RC) $flow_trunk
set ::env(CLOCK_RIB_RC) $flow_rib
