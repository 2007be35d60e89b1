set script_name cell_mix

proc fail_now {message} {
  puts "FAIL $::script_name: $message"
  exit 1
}

# SETTINGS

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  fail_now "environment variable ODB is not set"
}
set database $::env(ODB)
if {![file readable $database]} {
  fail_now "cannot read $database"
}

# A limit from the environment may tighten the specification's value, never loosen it.
set share_limit 32
if {[info exists ::env(SLVT_LIMIT_PCT)] && $::env(SLVT_LIMIT_PCT) ne ""} {
  set value $::env(SLVT_LIMIT_PCT)
  if {![string is double -strict $value] || $value < 0} {
    fail_now "SLVT_LIMIT_PCT = '$value' is not a number"
  }
  if {$value > $share_limit} {
    fail_now "SLVT_LIMIT_PCT = $value is looser than the specification's $share_limit"
  }
  set share_limit $value
}

if {[catch {

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}

# COUNT

# Every standard cell instance counts, ties and clock buffers too. Fill and decap (CORE
# SPACER), taps (CORE WELLTAP) and macros (BLOCK) are left out.
set counts [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
set excluded [dict create macros 0 "fill and decap" 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr excluded macros
    continue
  }
  if {$type eq "CORE_SPACER"} {
    dict incr excluded "fill and decap"
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    dict incr excluded taps
    continue
  }
  if {![string match CORE* $type]} {
    error "[$inst getName] is a $type cell ([$master getName]), which the count rule does not cover"
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> suffix]} {
    error "cannot tell the threshold flavour of [$master getName]"
  }
  dict incr counts [dict get {R RVT L LVT SL SLVT SRAM SRAM} $suffix]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "$database holds no standard cell"
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]

# REPORT

puts "Threshold flavours in [file tail $database]"
puts ""
puts [format "%-8s %10s %8s" flavour instances share]
dict for {flavour count} $counts {
  puts [format "%-8s %10d %7.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %10d" total $total]
puts ""
puts "Not counted: [join [lmap {name count} $excluded {format "%d %s" $count $name}] {, }]."
puts ""

if {$share > $share_limit} {
  fail_now [format "SLVT is %.1f%% of %d instances, over %s%%" $share $total $share_limit]
}
puts [format "PASS %s: SLVT is %.1f%% of %d instances, within %s%%" $script_name $share $total $share_limit]

} message]} {
  fail_now "[lindex [split $message \n] 0]"
}
