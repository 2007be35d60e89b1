read_db $::env(BUILD)/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Rounds down to a multiple of the step, in microns.
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# AREA

foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $::env(SITE)]] ne "NULL"} {
    set site $found
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set cell_area 0.0
set flop_area 0.0
set lane_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFF* [$master getName]]} {
    set flop_area [expr {$flop_area + $area}]
  }
}

# Lane logic, from the synthesis report of each unit.
set units [open $::env(REPORTS)/synth_units.txt]
while {[gets $units line] >= 0} {
  if {[regexp {Chip area for module '\\?([^']+)': ([0-9.eE+-]+)} $line -> module area] && [string match {*$cfec.u_lane[01]*} $module]} {
    set lane_area [expr {$lane_area + $area}]
  }
}
close $units

# Every flop becomes a scan flop, then the tree, hold buffers and repair grow
# the whole. Taps take one tap width in every stretch of TAP_DISTANCE per row.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_share [expr {[microns [$tap_master getWidth]] / $::env(TAP_DISTANCE)}]
set routed_area [expr {($cell_area + $flop_area * $::env(SCAN_GROWTH)) * $::env(ROUTED_GROWTH)}]
set core_area [expr {($routed_area + $macro_area) / ($::env(UTILIZATION) - $tap_share)}]

set core_height [snap [expr {sqrt($core_area / $::env(ASPECT_RATIO))}] $row_height]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
set margin $::env(CORE_MARGIN)

# The die may not pass DIE_AREA_MAX. Where the estimate gives more, the core
# keeps its height and is narrowed to the widest that fits, whole sites.
set die_limited 0
if {($core_width + 2 * $margin) * ($core_height + 2 * $margin) > $::env(DIE_AREA_MAX)} {
  set core_width [snap [expr {$::env(DIE_AREA_MAX) / ($core_height + 2 * $margin) - 2 * $margin}] $site_width]
  set die_limited 1
}

puts [format "synthesis: cells %.1f um2 (flops %.1f), macros %.1f um2" $cell_area $flop_area $macro_area]
puts [format "estimate routed: cells %.1f um2, core %.1f x %.1f um" $routed_area $core_width $core_height]

# OUTLINE

initialize_floorplan \
  -site $::env(SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set center [expr {($core_left + $core_right) / 2}]

# MACROS, PINS, TAPS AND GRID

source flow/macros.tcl
source flow/pins.tcl

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

source flow/pdn.tcl

# REPORT

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
set core_area [expr {$core_width * $core_height}]
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "core           %.3f x %.3f um (%.0f um2), die margin %.2f um" $core_width $core_height $core_area $margin]
puts $report [format "die            %.1f um2, limit %.0f um2%s" \
  [expr {($core_width + 2 * $margin) * ($core_height + 2 * $margin)}] $::env(DIE_AREA_MAX) \
  [expr {$die_limited ? ", core narrowed to it" : ""}]]
puts $report [format "synth cells    %.1f um2, of which flops %.1f, lanes %.1f" $cell_area $flop_area $lane_area]
puts $report [format "macros         %d, %.1f um2" [llength $macros] $macro_area]
puts $report [format "taps           %.1f um2" $tap_area]
puts $report [format "utilization    %.1f%% now, %.1f%% routed (estimate)" \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}] \
  [expr {100 * ($routed_area + $macro_area + $tap_area) / $core_area}]]
close $report

write_db $::env(STAGE_OUTPUT)
