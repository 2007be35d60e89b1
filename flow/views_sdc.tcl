set mode $::env(VIEW_MODE)
set sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set project [file normalize $sdc]
set views $::env(VIEWS)

# The timer's own calls would escape the recording.
set source [open $project]
set text [read $source]
close $source
if {[regexp -line {^([^#]*\ysta::.*)$} $text -> line]} {
  error "views_sdc: $sdc calls the timer directly ($line), which the hand-off cannot carry"
}

# LIBERTY, DATABASE AND PARASITICS

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [expr {$corner eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(BUILD)/final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $views/$::env(DESIGN)_$corner.spef
}

# RECORDING

# Every SDC command passes through record while the project SDC is read. A
# call from the project SDC is kept with its line and its objects by name.
namespace eval views {
  variable calls {}
}

proc views::word {word} {
  if {[catch {lindex $word 0} first] || ![regexp {^_[0-9a-f]+_p_(\w+)$} $first -> type]} {
    return [list text $word]
  }
  set names {}
  foreach object $word {
    if {![string match *_p_$type $object]} {
      error "views_sdc: an argument mixes $type with [lindex [split $object _] end] objects"
    }
    set name [get_full_name $object]
    if {$name ni $names} { lappend names $name }
  }
  return [list objects $type $names]
}

# The caller is the innermost frame outside this proc; a call from within
# the timer or the sign-off helper passes unrecorded. The real command takes
# over the frame, since the timer reads the frames of an exception's caller
# as Tcl lists.
proc views::record {command real args} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {![dict exists $frame proc] || [dict get $frame proc] ne "::views::record"} break
  }
  if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::project} {
    lappend views::calls [list [dict get $frame line] $command [lmap word $args {views::word $word}]]
  }
  tailcall $real {*}$args
}

set sdc_commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_sense set_clock_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
  set_resistance set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group set_units current_instance
}
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} continue
  set real [namespace origin ::$command]
  if {$real eq "::$command"} {
    rename ::$command ::views::real_$command
    set real ::views::real_$command
  } else {
    rename ::$command {}
  }
  interp alias {} ::$command {} views::record $command $real
}

# PROJECT SDC

set ::clock_tree_built 1
source $project
if {![llength $views::calls]} {
  error "views_sdc: $project set no constraint"
}

# MEAN CLOCK ARRIVALS

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  foreach corner {ss ff} {
    set mean [mean_clock_arrival $clock $corner]
    if {$mean == 0} {
      error "views_sdc: $clock has no propagated arrival at $corner"
    }
    dict set means $clock $corner $mean
  }
}

# PORT DELAYS

# A delay against a reference pin becomes a number: the budget plus the
# mean arrival for an input, minus it for an output, at SS for -max and at
# FF for -min. Delays of one line that differ only in their ports merge.
set flagged {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
set constraints {}
set merged {}
foreach call $views::calls {
  lassign $call line command words
  if {$command ni {set_input_delay set_output_delay}} {
    lappend constraints [list $line $command $words]
    continue
  }
  set ports [lindex $words end]
  set options {}
  set reference 0
  set value ""
  set clock ""
  set sides {}
  for {set index 0} {$index < [llength $words] - 1} {incr index} {
    lassign [lindex $words $index] kind word
    if {$kind eq "text" && $word eq "-reference_pin"} {
      set reference 1
      incr index
    } elseif {$kind eq "text" && $word eq "-clock"} {
      incr index
      set clock [lindex [lindex $words $index] end]
      lappend options [list text -clock] [list text $clock]
    } elseif {$kind eq "text" && $word in $flagged} {
      if {$word in {-max -min}} {
        lappend sides [string range $word 1 end]
      } else {
        lappend options [list text $word]
      }
    } elseif {$kind eq "text" && [string is double -strict $word] && $value eq ""} {
      set value $word
    } else {
      error "views_sdc: line $line: $command has an argument that this script does not know: $word"
    }
  }
  if {$value eq "" || [lindex $ports 0] ne "objects"} {
    error "views_sdc: line $line: $command without a delay or without ports"
  }
  if {$reference && [llength $clock] != 1} {
    error "views_sdc: line $line: a reference pin without one clock"
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set delay $value
    if {$reference} {
      set mean [dict get $means $clock [expr {$side eq "max" ? "ss" : "ff"}]]
      set delay [format %.1f [expr {$command eq "set_input_delay" ? $value + $mean : $value - $mean}]]
    }
    set key [list $line $command $options $side $delay]
    if {[dict exists $merged $key]} {
      set index [dict get $merged $key]
      lassign [lindex $constraints $index] - - words
      lset words end 2 [concat [lindex $words end 2] [lindex $ports 2]]
      lset constraints $index 2 $words
    } else {
      dict set merged $key [llength $constraints]
      lappend constraints [list $line $command [concat $options [list [list text -$side] [list text $delay] $ports]]]
    }
  }
}

# WRITING

set all_inputs [lmap port [all_inputs] {get_full_name $port}]
set all_outputs [lmap port [all_outputs] {get_full_name $port}]
foreach name [concat $all_inputs $all_outputs] {
  if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
    dict incr bus_width $bus
  }
}

# A word goes out as it came in, since expr would turn 0.90 into 0.9.
proc views::braced {names} {
  if {[llength $names] == 1 && [regexp {^[\w/]+$} $names]} {
    return $names
  }
  return "{[join $names]}"
}

proc views::ports {names} {
  if {[lsort $names] eq [lsort $::all_inputs]} { return {[all_inputs]} }
  if {[lsort $names] eq [lsort $::all_outputs]} { return {[all_outputs]} }
  set counts {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} { dict incr counts $bus }
  }
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict get $counts $bus] == [dict get $::bus_width $bus]} {
      set name "$bus\[*\]"
    }
    if {$name ni $patterns} { lappend patterns $name }
  }
  return "\[get_ports [braced $patterns]\]"
}

proc views::text {word} {
  lassign $word kind value names
  if {$kind eq "text" && [regexp {^[^\s\[\]{}$"\\;]+$} $value]} {
    return $value
  }
  if {$kind eq "text"} {
    return "{$value}"
  }
  switch $value {
    Port { return [ports $names] }
    Clock {
      if {[llength $names] > 1 && [lsort $names] eq $::clocks} { return {[all_clocks]} }
      return "\[get_clocks [braced $names]\]"
    }
    LibertyCell { return "\[get_lib_cells [braced [lsort -unique [lmap name $names {string cat */ [lindex [split $name /] end]}]]]\]" }
    Pin { return "\[get_pins [braced $names]\]" }
    Instance { return "\[get_cells [braced $names]\]" }
    Net { return "\[get_nets [braced $names]\]" }
    default { error "views_sdc: no way to name $value objects in the hand-off" }
  }
}

# Paragraphs of the project SDC, each with its leading comment and section.
set paragraphs {}
set section ""
set start 0
set lines [split $text \n]
lappend lines ""
for {set number 1} {$number <= [llength $lines]} {incr number} {
  set line [string trim [lindex $lines $number-1]]
  if {$line ne "" && $start == 0} {
    set start $number
    set comment {}
    set leading 1
  }
  if {$line ne "" && $leading && [string match #* $line]} {
    lappend comment [lindex $lines $number-1]
  } elseif {$line ne ""} {
    set leading 0
  }
  if {$line eq "" && $start} {
    if {[llength $comment] == 1 && $number - $start == 1 && [regexp {^#\s+[A-Z0-9][A-Z0-9 ,/-]*$} [lindex $comment 0]]} {
      set section [lindex $comment 0]
    } else {
      lappend paragraphs [list $start [expr {$number - 1}] $section $comment]
    }
    set start 0
  }
}

set output [file join $views $::env(DESIGN)_$mode.sdc]
set stream [open $output.tmp w]
puts $stream "# Generated by flow/views_sdc.tcl from $sdc and the final database; change those, not this file."
puts $stream ""
puts $stream "# UNITS"
puts $stream ""
puts $stream "# Times are in ps and capacitances in fF, as in the ASAP7 Liberty."
puts $stream "set_units -time ps -capacitance fF"
puts $stream ""
puts $stream "# PORT BUDGETS"
puts $stream ""
puts $stream "# The project SDC times each port budget from the clock arrival at the"
puts $stream "# register nearest the clock's mean arrival in the layout. Here each budget"
puts $stream "# is a number against the mean arrival itself, listed below. An input delay"
puts $stream "# adds the mean and an output delay subtracts it, the SS mean in a -max delay"
puts $stream "# for setup at SS and the FF mean in a -min delay for hold at FF. Read at SS,"
puts $stream "# hold is pessimistic at the inputs and optimistic at the outputs by the"
puts $stream "# difference of the two means."
puts $stream "#"
puts $stream [format "# %-12s %10s %10s" clock "SS (ps)" "FF (ps)"]
foreach clock $clocks {
  puts $stream [format "# %-12s %10.1f %10.1f" $clock [dict get $means $clock ss] [dict get $means $clock ff]]
}

set written ""
set count 0
foreach paragraph $paragraphs {
  lassign $paragraph first last section comment
  set body {}
  foreach constraint $constraints {
    lassign $constraint line command words
    if {$line >= $first && $line <= $last} {
      lappend body [join [concat $command [lmap word $words {views::text $word}]]]
    }
  }
  if {![llength $body]} continue
  if {$section ne $written} {
    puts $stream "\n$section"
    set written $section
  }
  puts $stream ""
  if {[llength $comment]} {
    puts $stream [join $comment \n]
  }
  puts $stream [join $body \n]
  incr count [llength $body]
}
close $stream
if {$count != [llength $constraints]} {
  error "views_sdc: wrote $count of [llength $constraints] constraints; some lines of $project lie outside every paragraph"
}
file rename -force $output.tmp $output
puts "views_sdc: $count constraints from [llength $views::calls] calls in $output"
