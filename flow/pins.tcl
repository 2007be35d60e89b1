set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]

proc port {name} {
  if {[$::block findBTerm $name] eq "NULL"} {
    error "no port $name"
  }
  return $name
}

# The bits of a bus, from bit 0 up.
proc bus {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no bus $name"
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# Spreads the pins evenly over one stretch of an edge, in the order given.
proc spread {names edge from to} {
  set layer [expr {$edge in {north south} ? $::env(PIN_LAYER_NS) : $::env(PIN_LAYER_EW)}]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set pitch [expr {($to - $from) / [llength $names]}]
  set upright [list $width [expr {8 * $width}]]
  set lying [list [expr {8 * $width}] $width]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    switch $edge {
      north {
        place_pin -pin_name $name -layer $layer -location [list $along $::die_top] -pin_size $upright -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer $layer -location [list $along $::die_bottom] -pin_size $upright -force_to_die_boundary
      }
      west {
        place_pin -pin_name $name -layer $layer -location [list $::die_left $along] -pin_size $lying -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list $::die_right $along] -pin_size $lying -force_to_die_boundary
      }
    }
    incr index
  }
}

# LANES

# Each bit's hard decision is followed by its three reliability bits, bit 0
# westmost, and the lane clock stands in the middle of its lane's pins.
foreach lane {0 1} {
  set hard [bus lane${lane}_hard]
  set rel [bus lane${lane}_rel]
  set groups {}
  for {set bit 0} {$bit < [llength $hard]} {incr bit} {
    lappend groups [lindex $hard $bit] {*}[lrange $rel [expr {3 * $bit}] [expr {3 * $bit + 2}]]
  }
  set middle [expr {[llength $groups] / 2}]
  set pins [concat [lrange $groups 0 [expr {$middle - 1}]] \
    [port lane${lane}_valid] [port lane${lane}_marker] [port lane${lane}_clk] [port lane${lane}_rst_n] \
    [lrange $groups $middle end]]
  if {$lane == 0} {
    spread $pins north $core_left [expr {$center - $channel / 2}]
  } else {
    spread $pins north [expr {$center + $channel / 2}] $core_right
  }
}

spread [port scan_clk] north [expr {$center - 1}] [expr {$center + 1}]

# OUTPUT STREAM

# The stream leaves through the output window, with its clock and reset in the middle.
set stream [concat [port out_valid] [port out_ready] [port out_first] [port out_last] [bus out_data] [bus out_status]]
set middle [expr {[llength $stream] / 2}]
set stream [linsert $stream $middle [port core_clk] [port core_rst_n]]
spread $stream south [expr {$center - $window / 2}] [expr {$center + $window / 2}]

# RING AND SCAN

set height [expr {$core_top - $core_bottom}]
set west [concat [port ring_clk] [port ring_rst_n] [port ring_in_start] [bus ring_in_data] [port test_mode] [port scan_en] [bus scan_in]]
spread $west west [expr {$core_bottom + $height / 4}] [expr {$core_top - $height / 4}]
set east [concat [port ring_out_start] [bus ring_out_data] [bus scan_out]]
spread $east east [expr {$core_bottom + $height / 4}] [expr {$core_top - $height / 4}]

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
