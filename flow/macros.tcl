# Every kit macro has its pins on the left edge (M4) in R0, and on the right
# edge in MY. Each macro is turned so that its pins face a channel.

set halo $::env(MACRO_HALO)
set channel $::env(PIN_CHANNEL)
set window $::env(WINDOW_WIDTH)

proc macros_of {master pattern} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc width_of {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Channels kept free of logic for the router at global placement.
set channels {}

proc place_facing {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# SOUTH BAND

# Codeword buffers flank the output window with their pins towards it.
set buffers [macros_of fakeram7_64x256 *]
set deinterleaver [macros_of fakeram_256x64 *]
if {[llength $buffers] != 2 || [llength $deinterleaver] != 8} {
  error "expected 2 codeword buffer and 8 deinterleaver macros, found [llength $buffers] and [llength $deinterleaver]"
}

set west_edge [expr {$center - $window / 2 - [width_of [lindex $buffers 0]]}]
set east_edge [expr {$center + $window / 2}]
place_facing [lindex $buffers 0] $west_edge $core_bottom MY
place_facing [lindex $buffers 1] $east_edge $core_bottom R0
set east_edge [expr {$east_edge + [width_of [lindex $buffers 1]]}]

# Deinterleaver macros go outwards in pairs whose pins face a shared channel.
# Between pairs the macros stand back to back, one halo each apart.
foreach {near far} [lrange $deinterleaver 0 3] {
  set near_x [expr {$west_edge - 2 * $halo - [width_of $near]}]
  set far_x [expr {$near_x - $channel - [width_of $far]}]
  place_facing $near $near_x $core_bottom R0
  place_facing $far $far_x $core_bottom MY
  lappend channels [list [expr {$far_x + [width_of $far] + $halo}] $core_bottom [expr {$near_x - $halo}] [expr {$core_bottom + [height_of $near]}]]
  set west_edge $far_x
}
foreach {near far} [lrange $deinterleaver 4 7] {
  set near_x [expr {$east_edge + 2 * $halo}]
  set far_x [expr {$near_x + [width_of $near] + $channel}]
  place_facing $near $near_x $core_bottom MY
  place_facing $far $far_x $core_bottom R0
  lappend channels [list [expr {$near_x + [width_of $near] + $halo}] $core_bottom [expr {$far_x - $halo}] [expr {$core_bottom + [height_of $near]}]]
  set east_edge [expr {$far_x + [width_of $far]}]
}
if {$west_edge < $core_left || $east_edge > $core_right} {
  error [format "south band spans %.2f to %.2f um, beyond the core (%.2f to %.2f)" $west_edge $east_edge $core_left $core_right]
}

# ELASTIC BUFFERS

# The north band holds the lanes' logic at the target utilization. Each lane's
# two register files sit under it, lane 0 just west of the centre line and
# lane 1 just east, with a channel between the two of a lane and the pointer
# synchronizers between the lanes.
set north_band [expr {ceil($lane_area * $::env(ROUTED_GROWTH) / ($core_width * $::env(UTILIZATION)) / $row_height) * $row_height}]
foreach lane {0 1} {
  set files [macros_of fakeregfile_64x64 u_lane$lane.*]
  if {[llength $files] != 2} {
    error "expected 2 register files in lane $lane, found [llength $files]"
  }
  lassign $files first second
  set y [expr {$core_top - $north_band - [height_of $first]}]
  if {$y < $core_bottom + [height_of [lindex $buffers 0]] + $channel} {
    error [format "a north band of %.2f um leaves no middle band" $north_band]
  }
  if {$lane == 0} {
    set second_x [expr {$center - $channel / 2 - [width_of $second]}]
    set first_x [expr {$second_x - $channel - [width_of $first]}]
  } else {
    set first_x [expr {$center + $channel / 2}]
    set second_x [expr {$first_x + [width_of $first] + $channel}]
  }
  place_facing $first $first_x $y MY
  place_facing $second $second_x $y R0
  lappend channels [list [expr {$first_x + [width_of $first] + $halo}] $y [expr {$second_x - $halo}] [expr {$y + [height_of $first]}]]
}

foreach region $channels {
  create_blockage -region $region -soft
}
