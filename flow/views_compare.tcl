set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set timing $::env(VIEW_TIMING)
set views $::env(VIEWS)
set libraries [expr {$corner eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
set flat_file $::env(REPORTS)/views_${mode}_${corner}_flat.tsv

# PORT GROUPS

# The ports of a group share one clock and one budget, so that the worst
# port of each view can stand against the other's.
set groups [dict get {
  func {
    {lane 0 inputs} in {lane0_hard[*] lane0_rel[*] lane0_valid lane0_marker}
    {lane 1 inputs} in {lane1_hard[*] lane1_rel[*] lane1_valid lane1_marker}
    {out_ready} in {out_ready}
    {output stream} out {out_data[*] out_valid out_first out_last out_status[*]}
    {ring inputs} in {ring_in_data[*] ring_in_start}
    {ring outputs} out {ring_out_data[*] ring_out_start}
    {scan_in 0 to 1} in {scan_in[0] scan_in[1]}
    {scan_in 2 to 3} in {scan_in[2] scan_in[3]}
    {scan_in 4 to 14} in {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
    {scan_in 15} in {scan_in[15]}
    {scan_out 0 to 1} out {scan_out[0] scan_out[1]}
    {scan_out 2 to 3} out {scan_out[2] scan_out[3]}
    {scan_out 4 to 14} out {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
    {scan_out 15} out {scan_out[15]}
    {resets} in {lane0_rst_n lane1_rst_n core_rst_n ring_rst_n}
  }
  shift {
    {scan_in} in {scan_in[*]}
    {scan_out} out {scan_out[*]}
    {lane inputs} in {lane0_hard[*] lane0_rel[*] lane0_valid lane0_marker lane1_hard[*] lane1_rel[*] lane1_valid lane1_marker}
    {resets} in {lane0_rst_n lane1_rst_n core_rst_n ring_rst_n}
    {out_ready, ring inputs} in {out_ready ring_in_data[*] ring_in_start}
    {output stream, ring outputs} out {out_data[*] out_valid out_first out_last out_status[*] ring_out_data[*] ring_out_start}
  }
} $mode]

# VIEW

if {$timing eq "flat"} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(BUILD)/final.odb
  read_spef $views/$::env(DESIGN)_$corner.spef
  set ::clock_tree_built 1
  source [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
} else {
  # The model's cell and the kit's buffers for the SDC's driving cell, and
  # nothing of the block's netlist. OpenSTA links no Liberty cell as the
  # top, so a wrapper instantiates the model.
  read_liberty $views/$::env(DESIGN)_${mode}_$corner.lib
  foreach lib [lsearch -all -inline -glob $libraries *_INVBUF_*] {
    read_liberty $lib
  }
  set cell [get_lib_cells $::env(DESIGN)_${mode}_$corner/$::env(DESIGN)]
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      set indices {}
      while {[$bits has_next]} {
        regexp {\[(\d+)\]$} [get_name [$bits next]] -> index
        lappend indices $index
      }
      $bits finish
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend names $name
    lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper [file tempfile path $::env(DESIGN)_view.v]
  puts $wrapper "module $::env(DESIGN)_view ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $::env(DESIGN) u_model ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $path
  file delete $path
  link_design $::env(DESIGN)_view
  read_sdc $views/$::env(DESIGN)_$mode.sdc
}

# PORT TIMING

# The worst path from an input group or to an output group, with the time
# that the SDC sets: an input's external arrival, an output's required time.
proc port_timing {direction ports check} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set ends [find_timing_paths $option $ports -path_delay $check -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  if {$direction eq "in"} {
    set point [lindex [get_property $end points] 0]
    set port [get_full_name [get_property $point pin]]
    set term [get_property $point arrival]
  } else {
    set port [get_full_name [get_property $end endpoint]]
    set term [sta::time_sta_ui [$end data_required_time]]
  }
  return [list [get_property $end slack] $term $port]
}

set measured {}
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "views_compare: no port matches $patterns"
  }
  foreach check {max min} {
    dict set measured $group $check [port_timing $direction $ports $check]
  }
}

# FLAT TIMING

if {$timing eq "flat"} {
  set stream [open $flat_file.tmp w]
  dict for {group checks} $measured {
    dict for {check values} $checks {
      puts $stream [join [concat [list $group $check] $values] \t]
    }
  }
  close $stream
  file rename -force $flat_file.tmp $flat_file
  puts "views_compare: flat port timing of $mode at $corner in $flat_file"
  exit
}

# COMPARISON

set group_names [lmap {group direction patterns} $groups {set group}]
set stream [open $flat_file]
set flat {}
foreach line [split [string trimright [read $stream] \n] \n] {
  set fields [split $line \t]
  if {[llength $fields] ni {2 5} || [lindex $fields 0] ni $group_names || [lindex $fields 1] ni {max min}} {
    error "views_compare: $flat_file: cannot read '$line'"
  }
  dict set flat [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
}
close $stream

# The SDC's part of a difference is that of the times the SDC sets, the
# numbers against the reference register's arrival, and the rest is the model's.
set table [open $::env(REPORTS)/views_compare_${mode}_$corner.txt w]
set format "%-30s %-6s %10s %10s %10s %10s %10s"
set title [format $format "port group ($mode, [string toupper $corner])" check "flat" "model" "model-flat" "SDC part" "model part"]
puts $table $title
puts $title
set missing {}
foreach {group direction patterns} $groups {
  foreach check {max min} {
    if {![dict exists $flat $group $check]} {
      error "views_compare: $flat_file has no $check row for $group"
    }
    lassign [dict get $flat $group $check] flat_slack flat_term
    lassign [dict get $measured $group $check] model_slack model_term
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    if {$flat_slack eq "" && $model_slack eq ""} {
      set row [format $format $group $name - - - - -]
    } elseif {$flat_slack eq "" || $model_slack eq ""} {
      lappend missing "$group $name"
      set row [format $format $group $name [expr {$flat_slack eq "" ? "none" : [format %.1f $flat_slack]}] \
        [expr {$model_slack eq "" ? "none" : [format %.1f $model_slack]}] - - -]
    } else {
      set sign [expr {($direction eq "in") == ($check eq "max") ? -1 : 1}]
      set difference [expr {$model_slack - $flat_slack}]
      set sdc [expr {$sign * ($model_term - $flat_term) + 0.0}]
      if {abs($sdc) < 0.05} {
        set sdc 0.0
      }
      set row [format "%-30s %-6s %10.1f %10.1f %10.1f %10.1f %10.1f" $group $name \
        $flat_slack $model_slack $difference $sdc [expr {$difference - $sdc}]]
    }
    puts $table $row
    puts $row
  }
}
close $table
if {[llength $missing]} {
  error "views_compare: timed in one view only: [join $missing {, }]"
}
