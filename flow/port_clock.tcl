# Port registers' clock arrivals. Sign-off holds the registers on port paths
# of each clock to within 5% of the period of the clock's mean arrival at its
# registers, at every corner. In runs r10 and r13 one core_clk register, the
# end of a scan chain that drives scan_out, sat 68.2 and 54.6 ps behind the
# mean at SS, its clock gate behind a leaf buffer that a clock-slew buffer of
# the functional round drives. A late port register's clock gate (or the
# register itself, where no gate drives it) takes its clock from the input of
# the buffer that drives it, one level up the tree.

# Whether INST ends a combinational trace: a flop, a latch, a clock gate or a
# macro.
proc port_clock_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

proc port_clock_is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# The registers that a data input (other than those in SKIP) reaches, or that
# reach an output, through combinational cells only. Returns a dict from the
# register's timing name (without the database's escapes) to in or out.
proc port_registers {block skip} {
  set registers {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] ni $skip && [$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[port_clock_stop $inst]} {
        if {[port_clock_is_register $inst]} {
          dict set registers [string map {\\ {}} [$inst getName]] in
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[port_clock_stop $inst]} {
      if {[port_clock_is_register $inst]} {
        dict set registers [string map {\\ {}} [$inst getName]] out
      }
      continue
    }
    foreach input [$inst getITerms] {
      set in_net [$input getNet]
      if {[$input getIoType] eq "INPUT" && $in_net ne "NULL" && [$in_net getSigType] eq "SIGNAL"} {
        lappend queue $in_net
      }
    }
  }
  return $registers
}

# Each clock's port registers against its mean arrival (the late rising
# arrival at the clock pins, in the corner that reads latest). Returns a list
# of {clock register arrival mean}, one for each port register of each clock.
proc port_clock_arrivals {registers} {
  set rows {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "port_clock: no arrival at [get_full_name $pin]"
      }
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
    }
    if {![dict size $arrivals]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    dict for {register arrival} $arrivals {
      if {[dict exists $registers $register]} {
        lappend rows [list $clock_name $register $arrival $mean]
      }
    }
  }
  return $rows
}

proc report_port_clocks {rows limit} {
  set count 0
  set worst 0.0
  foreach row $rows {
    lassign $row clock register arrival mean
    set off [expr {$arrival - $mean}]
    set worst [expr {max($worst, abs($off))}]
    if {abs($off) > $limit} {
      puts [format "port_clock: %s %s %.1f ps, %+.1f ps from the mean of %.1f" $clock $register $arrival $off $mean]
      incr count
    }
  }
  puts [format "port_clock: %d port registers, %d more than %.1f ps from their clock's mean, worst %.1f ps" \
    [llength $rows] $count $limit $worst]
}

# Moves the clock input of each port register later than the mean by more
# than LIMIT ps (or of the clock gate that drives it) one buffer up the tree.
# Returns the clock nets whose loads changed.
proc advance_port_clocks {limit} {
  set block [ord::get_db_block]
  set rows [port_clock_arrivals [port_registers $block {scan_en test_mode}]]
  report_port_clocks $rows $limit
  set changed {}
  set moved {}
  foreach row $rows {
    lassign $row clock register arrival mean
    if {$arrival - $mean <= $limit} {
      continue
    }
    set pin [sta::find_pin "$register/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "port_clock: no clock pin on $register"
    }
    set target [sta::sta_to_db_pin $pin]
    set gate [[[$target getNet] getFirstOutput] getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set target [$gate findITerm CLK]
    }
    set name "[[$target getInst] getName]/[[$target getMTerm] getName]"
    if {$name in $moved} {
      continue
    }
    set net [$target getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "port_clock: $name is driven by no buffer; left as it is"
      continue
    }
    set up [[[$driver getInst] findITerm A] getNet]
    puts "port_clock: $name from [$net getName] to [$up getName], ahead of [[$driver getInst] getName]"
    $target disconnect
    $target connect $up
    lappend moved $name
    lappend changed $net $up
  }
  if {[llength $moved]} {
    report_port_clocks [port_clock_arrivals [port_registers $block {scan_en test_mode}]] $limit
  }
  return [lsort -unique $changed]
}
