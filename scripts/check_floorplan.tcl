set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/cfec/3_scan.odb"}]
set settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/cfec.mk"}]

set failures 0

proc fail {what} {
  puts "FAIL  $what"
  incr ::failures
}

proc pass {what} {
  puts "ok    $what"
}

proc expect {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $what
  } else {
    fail $what
  }
}

# SETTINGS

foreach path [list $database $settings_file] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

set settings {}
set stream [open $settings_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream

proc setting {name {kind number}} {
  if {![dict exists $::settings $name]} {
    error "$::settings_file does not set $name"
  }
  set value [dict get $::settings $name]
  if {$kind eq "number" && ![string is double -strict $value]} {
    error "$::settings_file: $name = '$value' is not a number"
  }
  if {$kind eq "layer" && ![regexp {^M[1-9]$} $value]} {
    error "$::settings_file: $name = '$value' is not a metal layer"
  }
  return $value
}

proc level {layer} {
  return [string range $layer 1 end]
}

set aspect [setting ASPECT_RATIO]
set target [setting UTILIZATION]
set die_limit [setting DIE_AREA_MAX]
set scan_growth [setting SCAN_GROWTH]
set routed_growth [setting ROUTED_GROWTH]
set halo [setting MACRO_HALO]
set channel [setting PIN_CHANNEL]
set window [setting WINDOW_WIDTH]
set tap_distance [setting TAP_DISTANCE]
set min_layer [setting MIN_LAYER layer]
set max_layer [setting MAX_LAYER layer]
set ns_layer [setting PIN_LAYER_NS layer]
set ew_layer [setting PIN_LAYER_EW layer]

expect {$aspect == 4} "aspect ratio setting is 4:1 ($aspect)"
expect {$target == 0.53} "routed utilization target is 53% ($target)"
expect {$die_limit == 61050} "die area limit setting is 61,050 um2 ($die_limit)"
expect {$window >= 50} "output window setting is at least 50 um ($window)"
expect {$tap_distance <= 30} "tap distance setting is within 30 um ($tap_distance)"
expect {$max_layer eq "M7" && [level $min_layer] <= 2} "routing layers $min_layer to $max_layer, inside M1 to M7"
expect {[level $ns_layer] <= [level $max_layer] && [level $ew_layer] <= [level $max_layer]} "pin layers $ns_layer and $ew_layer at most $max_layer"

# DESIGN

read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set center [expr {([$core xMin] + [$core xMax]) / 2}]

set ratio [expr {$core_width / $core_height}]
expect {abs($ratio - $aspect) <= 0.01 * $aspect} [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $ratio]
expect {[$die xMin] <= [$core xMin] && [$die yMin] <= [$core yMin] && [$die xMax] >= [$core xMax] && [$die yMax] >= [$core yMax]} "die encloses core"
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
expect {$die_area <= 61050} [format "die %.1f um2, at most 61,050" $die_area]

set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
expect {$unplaced == 0} "every instance is placed ($unplaced unplaced)"
expect {[llength $macros] == 14} "14 macros ([llength $macros])"

# UTILIZATION

set cell_area 0.0
set flop_area 0.0
set tap_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match DFF* [$master getName]]} {
    set flop_area [expr {$flop_area + $area}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
# Only flops that are not scan flops yet still grow. Once the design is
# routed, its utilization is measured rather than estimated.
set routed_db 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed_db 1
    break
  }
}
set core_area [expr {$core_width * $core_height}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
if {$routed_db} {
  expect {abs($placed - $target) <= 0.04} [format "routed utilization %.1f%%, within 4 points of %.0f%%" [expr {100 * $placed}] [expr {100 * $target}]]
} else {
  set routed [expr {(($cell_area - $tap_area + $flop_area * $scan_growth) * $routed_growth + $tap_area + $macro_area) / $core_area}]
  expect {$placed <= $target} [format "placed utilization %.1f%%, at most %.0f%%" [expr {100 * $placed}] [expr {100 * $target}]]
  expect {abs($routed - $target) <= 0.04} [format "routed utilization %.1f%% expected, within 4 points of %.0f%%" [expr {100 * $routed}] [expr {100 * $target}]]
}

# MACROS

set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  dict set boxes $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The edges that carry a macro's signal pins, from the placed pin shapes.
proc pin_sides {inst} {
  lassign [dict get $::boxes $inst] x0 y0 x1 y1
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == $x0} {
      dict incr sides west
    } elseif {[$pin xMax] == $x1} {
      dict incr sides east
    } elseif {[$pin yMin] == $y0} {
      dict incr sides south
    } elseif {[$pin yMax] == $y1} {
      dict incr sides north
    } else {
      dict incr sides inside
    }
  }
  return [dict keys $sides]
}

set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$blockage isSoft] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

set legal 1
set facing 1
set channels_kept 1
set reach [expr {round($channel * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  lassign [dict get $boxes $inst] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    fail "$name lies outside the core"
    set legal 0
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    fail "$name is off the manufacturing grid"
    set legal 0
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
    set legal 0
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [dict get $boxes $inst] [dict get $boxes $other]]} {
      fail "$name overlaps [$other getName]"
      set legal 0
    }
  }

  # Pins face a channel at least PIN_CHANNEL wide, free of macros and inside the core.
  set sides [pin_sides $inst]
  if {[llength $sides] != 1 || [lindex $sides 0] ni {west east}} {
    fail "$name has its pins on [join $sides {, }] ([$inst getOrient])"
    set facing 0
    continue
  }
  if {$sides eq "west"} {
    set front [list [expr {$x0 - $reach}] $y0 $x0 $y1]
  } else {
    set front [list $x1 $y0 [expr {$x1 + $reach}] $y1]
  }
  set blocked [expr {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]}]
  set neighbour ""
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    if {[overlaps $front [dict get $boxes $other]]} {
      set blocked 1
    }
    # A macro that faces its pins to this one within two channel widths shares the channel.
    lassign [dict get $boxes $other] other_x0 other_y0 other_x1 other_y1
    set other_sides [pin_sides $other]
    if {$other_y0 < $y1 && $y0 < $other_y1 &&
        (($sides eq "east" && $other_sides eq "west" && $other_x0 >= $x1 && $other_x0 - $x1 <= 2 * $reach) ||
         ($sides eq "west" && $other_sides eq "east" && $other_x1 <= $x0 && $x0 - $other_x1 <= 2 * $reach))} {
      set neighbour $other
    }
  }
  if {$blocked} {
    fail "$name faces its $sides pins to less than $channel um of free core"
    set facing 0
  }
  if {$neighbour ne ""} {
    set kept 0
    foreach blockage $blockages {
      lassign $blockage soft box
      if {$soft && [overlaps $box $front]} {
        set kept 1
      }
    }
    if {!$kept} {
      fail "no soft blockage keeps the channel between $name and [$neighbour getName]"
      set channels_kept 0
    }
  }
}
expect {$legal} "macros are inside the core, on grid, fixed and apart"
expect {$facing} "every macro faces its pins to a free channel"
expect {$channels_kept} "shared pin channels are kept by soft blockages"

proc macros_of {master} {
  return [lmap inst $::macros {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]
}

# The south band stands on the core's south edge, with the codeword buffers
# flanking the output window. The register files stand either side of the centre line.
set buffers [macros_of fakeram7_64x256]
set deinterleaver [macros_of fakeram_256x64]
set files [macros_of fakeregfile_64x64]
set south 1
foreach inst [concat $buffers $deinterleaver] {
  if {[lindex [dict get $boxes $inst] 1] != [$core yMin]} {
    set south 0
  }
}
expect {$south} "south band macros stand on the core's south edge"
if {[llength $buffers] == 2} {
  set edges [lsort -integer [concat [lmap inst $buffers {lindex [dict get $boxes $inst] 0}] [lmap inst $buffers {lindex [dict get $boxes $inst] 2}]]]
  set gap [microns [expr {[lindex $edges 2] - [lindex $edges 1]}]]
  expect {$gap >= 50 && [lindex $edges 1] < $center && [lindex $edges 2] > $center} [format "output window %.2f um wide, on the centre line" $gap]
} else {
  fail "expected 2 codeword buffer macros, found [llength $buffers]"
}
set west [llength [lmap inst $deinterleaver {expr {[lindex [dict get $boxes $inst] 2] <= $center ? $inst : [continue]}}]]
expect {$west == 4 && [llength $deinterleaver] == 8} "four deinterleaver macros each side of the window ($west of [llength $deinterleaver] west)"
set sides_kept 1
foreach inst $files {
  lassign [dict get $boxes $inst] x0 y0 x1 y1
  if {[string match u_lane0.* [$inst getName]] ? $x1 > $center : $x0 < $center} {
    set sides_kept 0
  }
}
expect {$sides_kept && [llength $files] == 4} "lane 0 register files west of the centre line, lane 1 east"

# KEEP-OUTS

set halo_dbu [expr {round($halo * $dbu)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach macro $macros {
    lassign [dict get $boxes $macro] x0 y0 x1 y1
    if {[overlaps $cell [list [expr {$x0 - $halo_dbu + 1}] [expr {$y0 - $halo_dbu + 1}] [expr {$x1 + $halo_dbu - 1}] [expr {$y1 + $halo_dbu - 1}]]]} {
      lappend intruders [$inst getName]
    }
  }
}
expect {[llength $intruders] == 0} "no cell inside a macro's $halo um halo ([llength $intruders] inside: [lrange $intruders 0 4])"

set hard [llength [lmap blockage $blockages {expr {[lindex $blockage 0] ? [continue] : 1}}]]
expect {$hard == 0} "placement blockages are soft ($hard hard)"

# PINS

proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {}
  }
  set box [[lindex $pins 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc edge_of {name} {
  set box [pin_box $name]
  if {$box eq ""} {
    return none
  }
  lassign $box x0 y0 x1 y1
  if {$y1 == [$::die yMax]} { return north }
  if {$y0 == [$::die yMin]} { return south }
  if {$x0 == [$::die xMin]} { return west }
  if {$x1 == [$::die xMax]} { return east }
  return inside
}

proc along {name} {
  lassign [pin_box $name] x0 y0 x1 y1
  return [expr {[edge_of $name] in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
}

proc ports_matching {pattern} {
  return [lmap bterm [$::block getBTerms] {expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}}]
}

proc ordered {names} {
  set previous ""
  foreach name $names {
    set here [along $name]
    if {$previous ne "" && $here <= $previous} {
      return 0
    }
    set previous $here
  }
  return 1
}

proc bits {name count} {
  return [lmap bit [lsearch -all [lrepeat $count x] x] {format "%s\[%d\]" $name $bit}]
}

set wrong {}
set rules {
  lane0_* north  lane1_* north  scan_clk north
  out_* south  core_clk south  core_rst_n south
  ring_in_* west  ring_clk west  ring_rst_n west  scan_in* west  scan_en west  test_mode west
  ring_out_* east  scan_out* east
}
foreach {pattern edge} $rules {
  foreach name [ports_matching $pattern] {
    if {[edge_of $name] ne $edge} {
      lappend wrong "$name ([edge_of $name])"
    }
  }
}
set missing [lmap bterm [$block getBTerms] {expr {[edge_of [$bterm getName]] ne "none" ? [continue] : [$bterm getName]}}]
expect {[llength $wrong] == 0} "ports on their edges ([llength $wrong] wrong: [lrange $wrong 0 4])"
expect {[llength $missing] == 0} "every port has a pin ([llength $missing] without: [lrange $missing 0 4])"

foreach lane {0 1} {
  set sequence {}
  foreach bit [lsearch -all [lrepeat 128 x] x] {
    lappend sequence "lane${lane}_hard\[$bit\]"
    foreach k {0 1 2} {
      lappend sequence [format "lane${lane}_rel\[%d\]" [expr {3 * $bit + $k}]]
    }
  }
  set positions [lsort -real [lmap name [ports_matching lane${lane}_*] {along $name}]]
  set rank [lsearch -real -exact $positions [along lane${lane}_clk]]
  set middle [expr {([llength $positions] - 1) / 2.0}]
  set halves [lsort -unique [lmap name [ports_matching lane${lane}_*] {expr {[along $name] < $center}}]]
  expect {[ordered $sequence]} "lane $lane bits run west to east from bit 0, each hard decision before its three reliabilities"
  expect {abs($rank - $middle) <= 2} "lane${lane}_clk in the middle of its lane's pins (rank $rank of [llength $positions])"
  expect {$halves eq [expr {$lane == 0 ? 1 : 0}]} "lane $lane pins on the [expr {$lane ? {east} : {west}}] half of the north edge"
}

set stream [concat out_valid out_ready out_first out_last [bits out_data 120] [bits out_status 12]]
set positions [lsort -real [lmap name [concat $stream core_clk core_rst_n] {along $name}]]
set middle [expr {([llength $positions] - 1) / 2.0}]
expect {[ordered $stream]} "output stream in order along the south edge"
expect {abs([lsearch -real -exact $positions [along core_clk]] - $middle) <= 2 && abs([lsearch -real -exact $positions [along core_rst_n]] - $middle) <= 2} "core_clk and core_rst_n in the middle of the stream"
expect {abs([along scan_clk] - $center) <= $reach} "scan_clk at the north centre"

# LAYERS AND SUPPLIES

set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND} ? $layer ne $max_layer : [level $layer] > [level $max_layer]} {
        lappend high "[$bterm getName] on $layer"
      }
    }
  }
}
expect {[llength $high] == 0} "signal pins at most $max_layer, supply pins on $max_layer ([lrange $high 0 4])"

set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [level [[$shape getTechLayer] getName]] > [level $max_layer]} {
        lappend above "[$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
expect {[llength $above] == 0} "power grid at most $max_layer ([lrange [lsort -unique $above] 0 4])"

set obstructing {}
foreach master [lsort -unique [lmap inst $macros {$inst getMaster}]] {
  foreach shape [$master getObstructions] {
    if {![$shape isVia] && [level [[$shape getTechLayer] getName]] > 4} {
      lappend obstructing [$master getName]
    }
  }
}
expect {[llength $obstructing] == 0} "macros obstruct M1 to M4 only ([lsort -unique $obstructing])"

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
expect {[llength $loose] == 0} "every supply pin is on its net ([llength $loose] loose: [lrange $loose 0 4])"
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} message]}]
  expect {$connected} "$net grid reaches every cell and macro"
}

set legalized [expr {![catch {check_placement} message]}]
expect {$legalized} "check_placement is clean"

# SCAN CHAINS

# A chain is followed from its scan_in port, through buffers and inverters,
# from each flop's QN to the next SI, until it reaches a scan_out port.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^u_(\w+)_clock_mux\.u_mux$} [$inst getName] -> domain]} {
      return $domain
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return none
}

set chain_count 16
# The functional SDC times each chain's ports on its domain's clock, in this
# order. CHAIN_DOMAINS replaces the table, to see the check fail.
set chain_domains {lane0 lane0 lane1 lane1 core core core core core core core core core core core ring}
if {[info exists ::env(CHAIN_DOMAINS)]} {
  set chain_domains $::env(CHAIN_DOMAINS)
}
set flops {}
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
    dict set flops $inst 1
  }
}
set on_chain {}
set broken {}
set mixed {}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$index\] drives nothing"
    continue
  }
  set chain {}
  set net [$port getNet]
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      lappend broken "chain $index splits or stops after [llength $chain] flops ([llength $next] next stages)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        lappend broken "chain $index ends at $item"
      }
      break
    }
    if {[dict exists $on_chain $item]} {
      lappend broken "chain $index reaches [$item getName] a second time"
      break
    }
    dict set on_chain $item $index
    lappend chain $item
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend broken "chain $index stops at [$item getName], whose QN is open"
      break
    }
  }
  set domains [lsort -unique [lmap flop $chain {clock_domain $flop}]]
  if {[llength $domains] != 1 || $domains eq "none" || $domains ne [lindex $chain_domains $index]} {
    lappend mixed "chain $index: [join $domains {, }], the SDC times its ports on [lindex $chain_domains $index]"
  }
  lappend chains $chain
}
expect {[llength $broken] == 0} "$chain_count chains from scan_in\[i\] to scan_out\[i\] ([lrange $broken 0 4])"
expect {[llength $mixed] == 0} "each chain within one clock domain, the domain that the SDC gives it ([lrange $mixed 0 4])"

set off_chain [lmap inst [dict keys $flops] {expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]}}]
expect {[llength $off_chain] == 0 && [dict size $flops] > 0} "every flop on a chain ([dict size $on_chain] of [dict size $flops], off: [lrange $off_chain 0 4])"

# A synchronizer's first stage is followed in its chain by its own second
# stage, so no chain ends on a first stage either.
set split {}
set first_stages 0
foreach chain $chains {
  for {set position 0} {$position < [llength $chain]} {incr position} {
    set name [string map {\\ {}} [[lindex $chain $position] getName]]
    if {![regexp {^(.*_sync)\.stage1(\[\d+\])?\$_DFF_P_$} $name -> sync bit]} {
      continue
    }
    incr first_stages
    set following [lindex $chain [expr {$position + 1}]]
    if {$following eq "" || [string map {\\ {}} [$following getName]] ne "$sync.q$bit\$_DFF_P_"} {
      lappend split $name
    }
  }
}
expect {[llength $split] == 0 && $first_stages > 0} "synchronizer stages consecutive, none last in a chain ($first_stages first stages, [llength $split] apart: [lrange $split 0 2])"

# LANE CLOCKS

set lane_span [setting LANE_CLOCK_SPAN]
set lane_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend lane_flops [clock_domain $inst] [microns [lindex [$inst getLocation] 0]]
  }
}
foreach lane {lane0 lane1} {
  if {![dict exists $lane_flops $lane]} {
    fail "no flops on ${lane}_clk"
    continue
  }
  set west [tcl::mathfunc::min {*}[dict get $lane_flops $lane]]
  set east [tcl::mathfunc::max {*}[dict get $lane_flops $lane]]
  expect {$east - $west <= $lane_span} [format "%s flops within %s um in x (%.1f um, from %.1f to %.1f)" ${lane}_clk $lane_span [expr {$east - $west}] $west $east]
}

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "floorplan checks passed"
