set script_name gray_bus

proc fail_now {message} {
  puts "FAIL $::script_name: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail_now "environment variable $name is not set"
  }
  return $default
}

# A limit from the environment may tighten the specification's value, never loosen it.
proc limit {name specified} {
  set value [setting $name $specified]
  if {![string is double -strict $value] || $value <= 0} {
    fail_now "$name = '$value' is not a positive number"
  }
  if {$value > $specified} {
    fail_now "$name = $value is looser than the specification's $specified"
  }
  return $value
}

# A pin that the clock or the data never reaches has an infinite arrival.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# SETTINGS

set database [setting ODB]
set sdc_files [setting SDC]
set corner [setting CORNER]
set spef [setting SPEF none]
set flow_home [setting FLOW_HOME /opt/orfs/flow]

set spread_limit [limit SPREAD_LIMIT_PS 250]
set path_limit [limit PATH_LIMIT_PS 800]

# A launching clock counts as built when its path from the port holds a buffer and no
# net on it drives more pins than this, as in the clock tree check.
set built_fanout 100

if {$corner ni {SS TT FF}} {
  fail_now "CORNER = '$corner' is none of SS, TT, FF"
}
foreach path [concat [list $database] $sdc_files [expr {$spef eq "none" ? {} : [list $spef]}]] {
  if {![file readable $path]} {
    fail_now "cannot read $path"
  }
}

if {[catch {

# DATABASE AND LIBERTY

suppress_message STA 1212
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}

# RVT always, other flavours where the design uses them, as sign-off loads its corners.
set flavours {RVT}
foreach {suffix flavour} {L LVT SL SLVT SRAM SRAM} {
  if {[llength [lsearch -all -regexp [dict keys $masters] "_ASAP7_75t_${suffix}\$"]]} {
    lappend flavours $flavour
  }
}

set nldm $flow_home/platforms/asap7/lib/NLDM
set liberty {}
foreach flavour $flavours {
  foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
    lappend liberty $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date$suffix
  }
}
dict for {name master} $masters {
  if {[$master isBlock]} {
    lappend liberty $nldm/$name.lib
  }
}

# The kit's clock gate passes no rising edge in the timer when ENA or SE is held at 1
# (shift mode), because the condition on its falling arc disables the default arc. A
# temporary copy of the sequential Liberty drops that condition.
set uses_clock_gate [llength [lsearch -all -glob [dict keys $masters] ICG*]]
set temporary {}
foreach path $liberty {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  if {$uses_clock_gate && [string match *_SEQ_* [file tail $path]]} {
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream
    set kept {}
    set dropped 0
    foreach line $lines {
      if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";} && [string match {*timing_type : combinational_fall;*} [lindex $kept end]]} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {$dropped == 0} {
      error "[file tail $path]: no conditional falling arc found on the clock gates"
    }
    set stream [file tempfile copy [file rootname [file tail $path]]]
    puts -nonewline $stream [join $kept "\n"]
    close $stream
    lappend temporary $copy
    set path $copy
  }
  read_liberty $path
}

# CONSTRAINTS AND PARASITICS

set ::clock_tree_built 1
foreach path $sdc_files {
  source $path
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
foreach path $temporary {
  file delete $path
}

# Parasitics are read once the SDC has set the drivers and loads.
if {$spef ne "none"} {
  set stream [open $spef]
  set header [read $stream 4096]
  close $stream
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    error "$spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set parasitics [file tail $spef]
} else {
  source $flow_home/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]

# The database escapes the brackets in flat names, which the pattern needs anyway.
proc cell_named {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    error "cannot find the instance $name"
  }
  return $cells
}

proc register_clock_pin {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
  if {[llength $pins] != 1} {
    error "[get_full_name $cell] has [llength $pins] register clock pins"
  }
  return $pins
}

proc only_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  return [lindex $clocks 0]
}

# Walks from a register clock pin back to the clock port. Returns the buffers on the way
# and the largest fanout of the nets it passes.
proc clock_path {pin} {
  set buffers 0
  set widest 0
  for {set step 0} {$step < 200} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      return [list $buffers $widest]
    }
    set widest [expr {max($widest, [llength [get_pins -quiet -of_objects $net -filter "direction==input"]])}]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      return [list $buffers $widest]
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      incr buffers
    }
    set pin ""
    foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
      if {[llength [get_property $input clocks]]} {
        set pin $input
        break
      }
    }
    if {$pin eq ""} {
      error "the clock of [get_full_name $driver] enters through no input"
    }
  }
  error "the clock path of [get_full_name $pin] has no end"
}

# GRAY POINTER BUSES

# The elastic buffers are the parents of the register file wrappers. In each, a pointer
# bus is a cfec_sync whose first stage (stage1) takes 7 bits, each straight from one
# register of one clock.
set buffers {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} {
    set parts [split [$inst getName] .]
    if {[llength $parts] < 3} {
      error "cannot tell the elastic buffer of [$inst getName]"
    }
    dict set buffers [join [lrange $parts 0 end-2] .] 1
  }
}
set buffers [lsort [dict keys $buffers]]
if {![llength $buffers]} {
  error "no register file macro, so no elastic buffer"
}

set stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach buffer $buffers {
    if {[string first "$buffer." $name] == 0
        && [regexp {^([A-Za-z0-9_]+)\.stage1(?:\\?\[(\d+)\\?\])?(?:\$|$)} [string range $name [string length $buffer.] end] -> sync bit]} {
      dict set stages $buffer $sync [expr {$bit eq "" ? 0 : $bit}] $name
    }
  }
}

set buses {}
foreach buffer $buffers {
  set found 0
  if {[dict exists $stages $buffer]} {
    dict for {sync bits} [dict get $stages $buffer] {
      if {[dict size $bits] != 7} {
        continue
      }
      set entries {}
      set launches {}
      foreach bit [lsort -integer [dict keys $bits]] {
        set stage [cell_named [dict get $bits $bit]]
        set data [get_pins -quiet -of_objects $stage -filter "lib_pin_name==D"]
        if {[llength $data] != 1} {
          error "[get_full_name $stage] has no D pin"
        }
        set registers {}
        foreach cell [get_fanin -to $data -startpoints_only -only_cells -flat] {
          if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]]} {
            lappend registers $cell
          }
        }
        if {[llength $registers] != 1} {
          error "$buffer.$sync bit $bit is fed by [llength $registers] registers"
        }
        set launch [lindex $registers 0]
        lappend launches [get_full_name $launch]
        lappend entries [list $bit $data $launch]
      }
      if {[llength [lsort -unique $launches]] != 7} {
        error "$buffer.$sync does not take 7 separate registers"
      }
      lappend buses [list $buffer $sync $entries]
      incr found
    }
  }
  if {$found != 2} {
    error "$buffer has $found Gray pointer buses, not a write and a read pointer"
  }
}

# CLOCK TREES

set unbuilt {}
foreach bus $buses {
  foreach entry [lindex $bus 2] {
    set launch_pin [register_clock_pin [lindex $entry 2]]
    set clock [get_name [only_clock $launch_pin]]
    if {$clock in $unbuilt} {
      continue
    }
    lassign [clock_path $launch_pin] path_buffers widest
    if {$path_buffers == 0 || $widest > $built_fanout} {
      lappend unbuilt $clock
    }
  }
}
if {[llength $unbuilt]} {
  foreach clock [all_clocks] {
    unset_propagated_clock $clock
  }
}

# ARRIVALS

puts "Gray pointer buses at $corner, SDC [join [lmap path $sdc_files {file tail $path}] {, }], parasitics $parasitics"
if {[llength $unbuilt]} {
  puts "No clock tree is built for [join [lsort $unbuilt] {, }], so clocks are ideal and launch latency is 0."
}
puts "Arrivals at the first-stage D pin count from the launching clock edge and include its latency."
puts ""
set format "%-44s %3s %-28s %9s %9s %9s"
puts [format $format bus bit "launching register" "latency" "early" "late"]

set failures {}
foreach bus $buses {
  lassign $bus buffer sync entries
  set earliest ""
  set latest ""
  foreach entry $entries {
    lassign $entry bit data launch
    set launch_pin [register_clock_pin $launch]
    set launch_clock [only_clock $launch_pin]
    set capture_clock [only_clock [register_clock_pin [get_cells -of_objects $data]]]
    set edge [expr {[$launch_clock time rise] / 1e-12}]
    set values {}
    foreach {pin property} [list $launch_pin arrival_max_rise $data arrival_min_rise $data arrival_min_fall $data arrival_max_rise $data arrival_max_fall] {
      set value [get_property $pin $property]
      if {![finite $value]} {
        error "no $property at [get_full_name $pin]"
      }
      lappend values [expr {$value * $ps - $edge}]
    }
    lassign $values latency early_rise early_fall late_rise late_fall
    set early [expr {min($early_rise, $early_fall)}]
    set late [expr {max($late_rise, $late_fall)}]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    set short [string range [get_full_name $launch] [string length $buffer.] end]
    regsub {\$.*$} $short {} short
    if {[llength $unbuilt]} {
      set latency ideal
    } else {
      set latency [format %.1f $latency]
    }
    puts [format $format "$buffer.$sync" $bit $short $latency [format %.1f $early] [format %.1f $late]]
  }
  set spread [expr {$latest - $earliest}]
  set label "$buffer.$sync ([get_name $launch_clock] to [get_name $capture_clock])"
  puts [format "  %s: spread %.1f ps, longest path %.1f ps" $label $spread $latest]
  if {$spread > $spread_limit} {
    lappend failures [format "%s spread %.1f ps over %s ps" $label $spread $spread_limit]
  }
  if {$latest > $path_limit} {
    lappend failures [format "%s path %.1f ps over %s ps" $label $latest $path_limit]
  }
}
puts ""

# VERDICT

foreach failure $failures {
  puts "  $failure"
}
if {[llength $unbuilt]} {
  fail_now "no clock tree is built for [join [lsort $unbuilt] {, }], so the launch latency is unknown and the buses cannot be judged before clock tree synthesis"
}
if {[llength $failures]} {
  fail_now "[llength $failures] limit(s) missed at $corner"
}
puts "PASS $script_name: [llength $buses] buses at $corner, spread within $spread_limit ps, every path within $path_limit ps"

} message]} {
  fail_now "[lindex [split $message \n] 0]"
}
