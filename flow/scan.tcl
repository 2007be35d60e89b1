set stage_input $::env(BUILD)/3_place.odb
source flow/open.tcl

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set port_buffer $::env(SCAN_BUFFER)

# DOMAINS

# Each flop's clock is followed back through clock gates and buffers to the
# clock mux of its domain (u_core_clock_mux.u_mux gives core).
proc domain_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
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
  error "[$flop getName] has no clock mux behind its clock pin"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [string map {\\ {}} [$inst getName]] $inst
  }
}

# A synchronizer's two stages shift as one unit, first stage then second, so
# no chain can end on a first stage.
set units {}
set paired {}
dict for {name flop} $flops {
  if {[regexp {^(.*_sync)\.stage1(\[\d+\])?\$_DFF_P_$} $name -> sync bit]} {
    set second "$sync.q$bit\$_DFF_P_"
    if {![dict exists $flops $second]} {
      error "no second stage $second for $name"
    }
    dict lappend units [domain_of $flop] [list $flop [dict get $flops $second]]
    dict set paired $name 1
    dict set paired $second 1
  }
}
dict for {name flop} $flops {
  if {![dict exists $paired $name]} {
    dict lappend units [domain_of $flop] [list $flop]
  }
}

# Chains per domain in proportion to its flops, at least one each. Each further
# chain goes to the domain whose chains are longest, which keeps the longest short.
set domains [lsort [dict keys $units]]
set chains_of {}
foreach domain $domains {
  dict set chains_of $domain 1
  dict set size_of $domain [llength [concat {*}[dict get $units $domain]]]
}
for {set assigned [llength $domains]} {$assigned < $chain_count} {incr assigned} {
  set longest [lindex [lsort -real -decreasing -index 1 [lmap domain $domains {
    list $domain [expr {double([dict get $size_of $domain]) / [dict get $chains_of $domain]}]
  }]] 0 0]
  dict incr chains_of $longest
}

# ORDER

proc position {unit} {
  lassign [[lindex $unit 0] getLocation] x y
  return [list $x $y]
}

# Units are cut into stripes of equal count from west to east, one for each
# chain, and each stripe is walked in a serpentine over bands of four rows
# (or four row heights along x when the stripe is taller than wide). Flops of
# one clock net stay together, in the order of their mean place on the walk, so
# that few hops cross between clock gates, whose skew would need hold buffers.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
foreach domain {lane0 lane1 core ring} {
  if {![dict exists $units $domain]} {
    error "no flops in the $domain domain"
  }
  set sorted [lsort -integer -index 0 [lmap unit [dict get $units $domain] {list {*}[position $unit] $unit}]]
  set count [dict get $chains_of $domain]
  set size [llength $sorted]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set members [lrange $sorted [expr {$stripe * $size / $count}] [expr {($stripe + 1) * $size / $count - 1}]]
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set across [expr {$wide ? 1 : 0}]
    set along [expr {$wide ? 0 : 1}]
    set keyed {}
    foreach member $members {
      set lane [expr {[lindex $member $across] / $band}]
      set step [lindex $member $along]
      lappend keyed [list $lane [expr {$lane % 2 ? -$step : $step}] [lindex $member 2]]
    }
    # lsort is stable, so sorting by step and then by band gives the serpentine
    set walk [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set groups {}
    set ranks {}
    set rank 0
    foreach entry $walk {
      set unit [lindex $entry 2]
      set clock [[[lindex $unit 0] findITerm CLK] getNet]
      dict lappend groups $clock $unit
      dict lappend ranks $clock [incr rank]
    }
    set order {}
    dict for {clock ranked} $ranks {
      lappend order [list [expr {[tcl::mathop::+ {*}$ranked] / double([llength $ranked])}] $clock]
    }
    set chain {}
    foreach entry [lsort -real -index 0 $order] {
      foreach unit [dict get $groups [lindex $entry 1]] {
        lappend chain {*}$unit
      }
    }
    lappend chains [list $domain $chain]
  }
}

# STITCHING

# scan_out is tied low in the RTL. The ports leave their tie nets, a tie cell
# left without a load goes, and a net that still carries other constant
# loads loses the port's name.
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tie [$bterm getNet]
  if {$tie eq "NULL"} {
    continue
  }
  $bterm disconnect
  set loads [lmap iterm [$tie getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {![llength $loads] && ![llength [$tie getBTerms]]} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  } elseif {[string match scan_out* [$tie getName]]} {
    $tie rename scan_zero_$index
  }
}

proc port_buffer {name x y input output} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %-6s %6s  %-s" chain domain flops "first and last flop"]
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  set in_net [odb::dbNet_create $block "scan_in_buffered_$index"]
  lassign [pin_location $in_port] x y
  port_buffer scan_in_buffer_$index [$core xMin] $y [$in_port getNet] $in_net

  set previous $in_net
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[string map {\\ {}} [$flop getName]]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $out_port connect $out_net
  lassign [pin_location $out_port] x y
  port_buffer scan_out_buffer_$index [expr {[$core xMax] - 2000}] $y $previous $out_net

  puts $report [format "%-6d %-6s %6d  %s  %s" $index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report

# REPAIR AND LEGALIZATION

# The chains' port nets and long hops are buffered like any other net.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db $::env(STAGE_OUTPUT)
