set script_name clock_tree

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

set latency_limit [limit LATENCY_LIMIT_PS 350]
set skew_limit [limit SKEW_LIMIT_PS 80]

# Before clock tree synthesis a clock net drives every sink of its domain. A built tree
# has buffers, and no net in it drives more pins than this.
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

# Macro clock pins are sinks too, although the register file's write clock is no
# register clock to the timer. The database escapes brackets that the timer's names lack.
set masters {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  if {[$master isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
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
set library_files {}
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
    set source $path
    set path $copy
  } else {
    set source $path
  }
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $path
  foreach library [get_libs -quiet *] {
    if {[get_name $library] ni $before} {
      dict set library_files [get_name $library] $source
    }
  }
}

# CONSTRAINTS AND PARASITICS

# Record clock-path slew limits as the SDC sets them.
set clock_slew_limit {}
rename ::sta::set_slew_limit_clk ::sta::real_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max value} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    set name [sta::get_name $clock]
    if {![dict exists $::clock_slew_limit $name] || $value < [dict get $::clock_slew_limit $name]} {
      dict set ::clock_slew_limit $name $value
    }
  }
  ::sta::real_slew_limit_clk $clock $rise_fall $path_type $min_max $value
}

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

# CLOCK NETWORK

# Walks the network of one clock from its sources. A load is passed through when the
# clock leaves the cell (buffers, inverters, muxes, clock gates), and is a sink when it
# is a register or macro clock pin.
proc trace {clock} {
  set name [get_name $clock]
  set queue {}
  foreach source [$clock sources] {
    lappend queue $source 0
  }
  set tree {}
  set sinks {}
  set fanout {}
  set buffers 0
  set stray 0
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue pin inverted]
    set key [get_full_name $pin]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1

    if {[sta::Pin_is_top_level_port $pin]} {
      set net [sta::Term_net [sta::Pin_term $pin]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    # An output left open (a dummy load of the tree builder) drives nothing.
    if {$net in {"" NULL}} {
      continue
    }
    lappend tree $pin
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    dict set fanout [get_full_name $net] [list $net [llength $loads]]
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if {[dict exists $::macros [get_full_name $cell]]} {
        lappend tree $load
        lappend sinks $load $inverted
        continue
      }
      set outputs {}
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        if {$name in [lmap found [get_property $output clocks] {get_name $found}]} {
          lappend outputs $output
        }
      }
      if {[llength $outputs]} {
        lappend tree $load
        set library_cell [get_lib_cells -quiet -of_objects $cell]
        set inverting 0
        if {$library_cell ne ""} {
          if {[get_property $library_cell is_buffer]} {
            incr buffers
          } elseif {[get_property $library_cell is_inverter]} {
            incr buffers
            set inverting 1
          }
        }
        foreach output $outputs {
          lappend queue $output [expr {$inverted ^ $inverting}]
        }
      } elseif {[get_property $load is_register_clock]} {
        lappend tree $load
        lappend sinks $load $inverted
      } else {
        incr stray
      }
    }
  }
  return [dict create tree $tree sinks $sinks fanout $fanout buffers $buffers stray $stray]
}

# Liberty max_transition of a cell pin in ps: the pin's own value, else the library default.
proc liberty_limit {library_cell port} {
  set key "[get_full_name $library_cell]/$port"
  if {[dict exists $::limit_cache $key]} {
    return [dict get $::limit_cache $key]
  }
  lassign [split [get_full_name $library_cell] /] library cell
  set path [dict get $::library_files $library]
  if {![dict exists $::library_text $path]} {
    set stream [open $path rb]
    if {[string match *.gz $path]} {
      zlib push gunzip $stream
    }
    dict set ::library_text $path [read $stream]
    close $stream
  }
  set text [dict get $::library_text $path]

  if {![regexp {time_unit\s*:\s*"?([0-9.]+)\s*(ps|ns)"?} $text -> amount unit]} {
    error "[file tail $path] has no time_unit"
  }
  set scale [expr {$amount * ($unit eq "ns" ? 1000.0 : 1.0)}]
  if {![regexp -indices "\\ycell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text cell_range]} {
    error "[file tail $path] has no cell $cell"
  }
  set cell_start [lindex $cell_range 1]
  set cell_end [string length $text]
  if {[regexp -indices -start $cell_start {\ycell\s*\(} $text next]} {
    set cell_end [lindex $next 0]
  }
  if {![regexp -indices -start $cell_start "\\ypin\\s*\\(\\s*\"?$port\"?\\s*\\)" $text pin_range] || [lindex $pin_range 0] > $cell_end} {
    error "[file tail $path] has no pin $port in cell $cell"
  }
  set pin_start [lindex $pin_range 1]
  set pin_end $cell_end
  if {[regexp -indices -start $pin_start {\ypin\s*\(} $text next] && [lindex $next 0] < $pin_end} {
    set pin_end [lindex $next 0]
  }
  if {[regexp {\ymax_transition\s*:\s*([0-9.eE+-]+)} [string range $text $pin_start $pin_end] -> value]} {
    set limit [expr {$value * $scale}]
  } elseif {[regexp {\ydefault_max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
    set limit [expr {$value * $scale}]
  } else {
    error "[file tail $path] gives no max_transition for $cell/$port"
  }
  dict set ::limit_cache $key $limit
  return $limit
}
set limit_cache {}
set library_text {}

# MEASUREMENT

set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend clocks [get_name $clock]
  }
}
set clocks [lsort $clocks]
if {![llength $clocks]} {
  error "the SDC defines no clock"
}

set rows {}
set failures {}
set unbuilt {}
foreach name $clocks {
  set clock [get_clocks $name]
  set found [trace $clock]
  set sink_count [expr {[llength [dict get $found sinks]] / 2}]
  if {$sink_count == 0} {
    lappend failures "$name reaches no register or macro"
    lappend rows [list $name 0 - - - - - - -]
    continue
  }
  set widest 0
  dict for {net entry} [dict get $found fanout] {
    set widest [expr {max($widest, [lindex $entry 1])}]
  }
  set buffers [dict get $found buffers]
  if {$buffers == 0 || $widest > $built_fanout} {
    lappend unbuilt $name
    lappend rows [list $name $sink_count $buffers $widest "not built" - - - -]
    continue
  }

  # latency at the rising edge of each sink, from the source edge that causes it
  set earliest ""
  set latest ""
  foreach {pin inverted} [dict get $found sinks] {
    set carried [get_property $pin clocks]
    if {[llength $carried] != 1} {
      error "[get_full_name $pin] is reached by [llength $carried] clocks"
    }
    set edge [expr {[$clock time [expr {$inverted ? "fall" : "rise"}]] / 1e-12}]
    set arrival [get_property $pin arrival_max_rise]
    if {![finite $arrival]} {
      error "no arrival at [get_full_name $pin]"
    }
    set latency [expr {$arrival * $ps - $edge}]
    if {$earliest eq "" || $latency < [lindex $earliest 0]} {
      set earliest [list $latency [get_full_name $pin]]
    }
    if {$latest eq "" || $latency > [lindex $latest 0]} {
      set latest [list $latency [get_full_name $pin]]
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  if {[lindex $latest 0] > $latency_limit} {
    lappend failures [format "%s insertion delay %.1f ps at %s" $name [lindex $latest 0] [lindex $latest 1]]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps (%s to %s)" $name $skew [lindex $earliest 1] [lindex $latest 1]]
  }

  # slew at every pin of the tree
  set from_sdc [dict exists $clock_slew_limit $name]
  set worst ""
  foreach pin [dict get $found tree] {
    # The clock port's slew is the driving cell's, which the SDC sets.
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    set pin_name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![finite $slew]} {
      error "no slew at $pin_name"
    }
    set slew [expr {$slew * $ps}]
    if {$from_sdc} {
      set pin_limit [expr {[dict get $clock_slew_limit $name] / 1e-12}]
    } else {
      set library_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
      if {$library_cell eq ""} {
        error "$pin_name has no Liberty cell"
      }
      set pin_limit [liberty_limit $library_cell [get_property $pin lib_pin_name]]
    }
    if {$worst eq "" || $pin_limit - $slew < [lindex $worst 2] - [lindex $worst 1]} {
      set worst [list $pin_name $slew $pin_limit]
    }
  }
  lassign $worst worst_pin worst_slew worst_limit
  if {$worst_slew > $worst_limit} {
    lappend failures [format "%s slew %.1f ps over %.1f ps at %s" $name $worst_slew $worst_limit $worst_pin]
  }
  lappend rows [list $name $sink_count $buffers $widest \
    [format %.1f [lindex $earliest 0]] [format %.1f [lindex $latest 0]] [format %.1f $skew] \
    [format %.1f $worst_slew] [format "%.1f %s" $worst_limit [expr {$from_sdc ? "SDC" : "Liberty"}]]]
  if {[dict get $found stray]} {
    puts "note: $name reaches [dict get $found stray] pins that are neither clock pins nor pass the clock on"
  }
}

# REPORT

puts "Clock trees at $corner, SDC [join [lmap path $sdc_files {file tail $path}] {, }], parasitics $parasitics"
if {![dict size $clock_slew_limit]} {
  puts "The SDC sets no clock-path max transition, so the Liberty max_transition applies."
}
puts ""
set format "%-10s %7s %7s %7s %10s %10s %8s %10s %14s"
puts [format $format clock sinks buffers fanout "min (ps)" "max (ps)" "skew" "slew (ps)" "limit (ps)"]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""

if {[llength $unbuilt]} {
  fail_now "no clock tree is built for [join $unbuilt {, }] (no buffer, or a net with more than $built_fanout loads), so insertion delay, skew and slew cannot be judged before clock tree synthesis"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  fail_now "[llength $failures] limit(s) missed at $corner"
}
puts "PASS $script_name: [llength $clocks] clock(s) at $corner, insertion delay within $latency_limit ps, skew within $skew_limit ps, slew within its limit"

} message]} {
  fail_now "[lindex [split $message \n] 0]"
}
