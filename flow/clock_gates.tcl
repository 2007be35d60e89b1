# Halves a list of {iterm x y} at the median of its wider side until each
# part holds at most SIZE sinks within DIAMETER um.
proc clock_gate_split {sinks size diameter} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width <= $diameter && $height <= $diameter} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [clock_gate_split [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
    [clock_gate_split [lrange $sorted $half end] $size $diameter]]
}

# Gives every clock gate the master CELL and a clone for each part of its
# flops, placed at the part's centroid. The clones share the gate's inputs.
# Returns a line for each gate that was cloned.
proc clone_clock_gates {size diameter cell} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set report {}
  set added 0
  foreach gate $gates {
    $gate swapMaster $master
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set parts [clock_gate_split $sinks $size $diameter]

    set index 0
    foreach part $parts {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
      if {$index == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_clone$index"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach sink $part {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr added
      }
      $inst setLocation [expr {round($x * $scale - [$master getWidth] / 2.0)}] [expr {round($y * $scale)}]
      $inst setPlacementStatus PLACED
      incr index
    }
    if {[llength $parts] > 1} {
      lappend report [format "%-60s %5d flops %3d gates" [$gate getName] [llength $sinks] [llength $parts]]
    }
  }
  puts "clock gates: [llength $gates] in the netlist, $added clones"
  return $report
}
