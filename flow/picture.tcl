read_db $::env(BUILD)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS

# Highlight group, name and instance patterns of each unit. The GUI gives
# each of its eight highlight groups a fixed colour.
set units {
  0 {lane 0} {u_lane0.*}
  2 {lane 1} {u_lane1.*}
  7 {deskew and deinterleaver} {u_core.u_deskew.* u_core.u_deinterleaver.* u_core.u_gearbox.*}
  6 {syndromes} {u_core.u_syndrome.*}
  4 {key equation} {u_core.u_key_equation.*}
  3 {Chien and Forney} {u_core.u_chien.* u_core.u_forney.*}
  5 {codeword buffer} {u_core.u_buffer.*}
  1 {ring} {u_ring.*}
}
set patterns {}
foreach {group name unit_patterns} $units {
  foreach pattern $unit_patterns {
    lappend patterns $pattern $group
  }
}

set unit_of {}
set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first . $name] < 0} {
    continue
  }
  foreach {pattern group} $patterns {
    if {[string match $pattern $name]} {
      dict set unit_of $name $group
      lappend frontier $inst
      break
    }
  }
}

# Synthesis kept hierarchical names on flops and macros only; the logic
# between them is named _123_. Each such cell joins the unit of the nearest
# named cell, across nets of at most 32 pins so that resets and enables do not
# carry a unit over the block.
set crossed {}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    set group [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $crossed [$net getName]]} {
        continue
      }
      dict set crossed [$net getName] 1
      set pins [$net getITerms]
      if {[llength $pins] > 32} {
        continue
      }
      foreach pin $pins {
        set neighbour [$pin getInst]
        set name [$neighbour getName]
        if {![dict exists $unit_of $name] && [regexp {^_\d+_$} $name]} {
          dict set unit_of $name $group
          lappend next $neighbour
        }
      }
    }
  }
  set frontier $next
}

# MACROS

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_deinterleaver\.g_macro\[(\d+)\]} $name -> index]} {
    set label "dil $index"
  } elseif {[regexp {u_core\.u_buffer\.u_ram(\d+)} $name -> index]} {
    set label "buf $index"
  } elseif {[regexp {u_lane(\d+)\.u_buffer\.u_(\w+)\.} $name -> lane half]} {
    set label "L$lane [string range $half 0 1]"
  } else {
    set label $name
  }
  lappend macros $inst $label
}

# CLOCK TREES

# Nets and cells reached from a clock port through buffers, inverters, the
# clock muxes and the clock gates, and the flop and macro pins they end at.
proc clock_tree {block port} {
  set nets {}
  set cells {}
  set sinks {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      set pin [[$load getMTerm] getName]
      if {[string match *_clock_mux.u_mux [$inst getName]]
          || ([regexp {^(BUF|INV|CKINV)} $master] && $pin eq "A")
          || ([string match ICG* $master] && $pin eq "CLK")} {
        dict set cells [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        dict set sinks [$inst getName] $inst
      }
    }
  }
  return [dict create nets $nets cells $cells sinks $sinks]
}

set clocks {lane0_clk lane1_clk core_clk ring_clk scan_clk}
set trees {}
foreach clock $clocks {
  dict set trees $clock [clock_tree $block $clock]
}

# scan_clk runs through the muxes into every functional tree; what comes
# before the muxes is its own.
set scan_nets [dict get $trees scan_clk nets]
foreach clock [lrange $clocks 0 end-1] {
  foreach name [dict keys [dict get $trees $clock nets]] {
    dict unset scan_nets $name
  }
}

# PICTURES

# Colour names of the highlight groups, and the colours as they show over the
# cells in final.png, which the legends use.
set colour_names {0 green 1 yellow 2 cyan 3 magenta 4 red 5 {dark green} 6 purple 7 blue}
set drawn {0 #1ded1e 1 #e2e22a 2 #2ae5e6 3 #e925ea 4 #e72829 5 #29872a 6 #882889 7 #4646ca}

# Legend line under the die, each text in its colour; it replaces the last.
set caption_labels {}
proc caption {items} {
  foreach label $::caption_labels {
    gui::delete_label $label
  }
  set ::caption_labels {}
  set x 6
  foreach {text colour} $items {
    lappend ::caption_labels [add_label -position [list $x -7] -anchor "left center" -color $colour -size 16 $text]
    set x [expr {$x + 3.2 * [string length $text] + 10}]
  }
}

# The highlight and label commands work only in a running GUI, so the
# pictures are drawn by the start-up script of a GUI that closes when done.
gui::show {
  set resolution 0.25
  set die [$block getDieArea]
  set area [list -4 -14 [expr {[$die xMax] / $dbu + 4}] [expr {[$die yMax] / $dbu + 4}]]

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  foreach {inst label} $macros {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -color white -size 14 $label
  }

  # Units
  dict for {name group} $unit_of {
    gui::highlight_inst $name $group
  }
  puts [format "%-26s %-6s %-11s %-8s %s" unit group colour drawn cells]
  set items {}
  foreach {group name patterns} $units {
    set count [llength [lsearch -all -exact [dict values $unit_of] $group]]
    puts [format "%-26s %-6s %-11s %-8s %d" $name $group [dict get $colour_names $group] [dict get $drawn $group] $count]
    lappend items $name [dict get $drawn $group]
  }
  caption $items
  save_image -area $area -resolution $resolution $::env(REPORTS)/final.png
  gui::clear_highlights -1

  # Clock trees
  # The GUI draws the highlight groups in order, so the clock cells take a
  # later group than the nets; otherwise the wires hide them.
  gui::set_display_controls "Instances/StdCells/*" visible false
  lassign {5 1 2 4} sink_group net_group scan_group cell_group
  foreach clock $clocks {
    set nets [dict get $trees $clock nets]
    set cells [dict get $trees $clock cells]
    set sinks [dict get $trees $clock sinks]
    foreach name [dict keys $sinks] {
      gui::highlight_inst $name $sink_group
    }
    foreach name [dict keys $nets] {
      gui::highlight_net $name [expr {[dict exists $scan_nets $name] ? $scan_group : $net_group}]
    }
    foreach name [dict keys $cells] {
      gui::highlight_inst $name $cell_group
    }
    set items [list $clock white]
    if {$clock eq "scan_clk"} {
      lappend items "[dict size $scan_nets] nets to the clock muxes" [dict get $drawn $scan_group]
      lappend items "[expr {[dict size $nets] - [dict size $scan_nets]}] nets of the functional trees" [dict get $drawn $net_group]
    } else {
      lappend items "[dict size $nets] nets" [dict get $drawn $net_group]
    }
    lappend items "[dict size $cells] buffers, inverters, muxes and clock gates" [dict get $drawn $cell_group]
    lappend items "[dict size $sinks] flops and macros" [dict get $drawn $sink_group]
    caption $items
    puts [format "%-10s %5d nets %5d cells %6d sinks" $clock [dict size $nets] [dict size $cells] [dict size $sinks]]
    save_image -area $area -resolution $resolution $::env(REPORTS)/clock_$clock.png
    gui::clear_highlights -1
  }
} false
