# The kit's scan_replace crashes on ASAP7, so every DFFHQN becomes the SDFH of
# the same drive and threshold here. swapMaster refuses masters with more pins,
# so each flop is destroyed and created again under its own name.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend flops $inst SDFHx${drive}_ASAP7_75t_$flavour
  }
}

foreach {inst scan_master} $flops {
  set master [[ord::get_db] findMaster $scan_master]
  if {$master eq "NULL"} {
    error "no $scan_master in the libraries"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

puts "scan flops: [expr {[llength $flops] / 2}] flops swapped to SDFH"
