# Routing of an ECO round on a routed database, shared by flow/eco.tcl,
# flow/eco_timing.tcl and flow/eco_hold.tcl.
#
# The clock nets that a round does not change keep the routing of the route
# stage, and every signal net is routed again. The slew and arrival of a
# clock pin then stay those that the routed trees were built and read for; a
# round that routes the trees again moves them (doc/flow.rst, Routing of a
# round). Signal nets do not keep their wires: with them kept, the router's
# first pass stopped on DRT-1231 at flops' scan pins that cross a boundary of
# its worker tiles.
#
# The incremental global route ends before the round's pin access: with
# pin_access between -start_incremental and -end_incremental, the
# incremental route takes the detailed wires of every net, clock nets
# included.
#
#   eco_start_global_route
#     before the round's first edit: the start of the incremental route. The
#     routed database holds every routed net's guides, which the nets that
#     the round does not change keep. With a full global route before it,
#     the functional round's repair_timing stopped on GRT-0703 ("No segment
#     was found in the routing that connects to the pin position").
#   eco_net_pins BLOCK
#     each signal and clock net's pins and their cells' places, to find the
#     nets that the round changes
#   eco_drop_changed_wires BLOCK BEFORE
#     drops the wires of the nets whose pins changed since BEFORE; returns
#     their names
#   eco_end_global_route REPORT
#     ends the incremental global route
#   eco_drop_signal_wires TAG CHANGED
#     drops the wires of every signal net and stops the round if a clock net
#     that is not in CHANGED has no wires

proc eco_start_global_route {} {
  global_route -start_incremental
}

proc eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}

proc eco_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set pins [$net getName] [eco_pins $net]
    }
  }
  return $pins
}

proc eco_drop_changed_wires {block before} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  return $changed
}

proc eco_end_global_route {report} {
  global_route -end_incremental -congestion_report_file $report
}

proc eco_drop_signal_wires {tag changed} {
  set block [ord::get_db_block]
  set names {}
  foreach name $changed {
    dict set names $name 1
  }
  set changed_clocks 0
  set kept 0
  set lost {}
  set dropped 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "SIGNAL"} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    } elseif {$type eq "CLOCK" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      if {[dict exists $names [$net getName]]} {
        incr changed_clocks
      } elseif {[$net getWire] ne "NULL"} {
        incr kept
      } else {
        lappend lost [$net getName]
      }
    }
  }
  puts "$tag: $kept clock nets keep their wires, $changed_clocks changed clock nets and $dropped signal nets are routed again"
  if {[llength $lost]} {
    error "$tag: [llength $lost] unchanged clock nets have no wires, among them [lrange $lost 0 4]"
  }
}
