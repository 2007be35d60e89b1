read_db $::env(BUILD)/6_5_eco.odb

# FILL

# Every gap in every row gets fill, and the taps stay where they are.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# NAMES

# Verilog gives instances and nets one name space, and sign-off found no
# parasitics on 108 nets of run r09 that shared their driver's name (the
# clock runs, H-trees and leaves of the tree stage). Such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed"

# OUTPUTS

set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_def $::env(BUILD)/final.def.tmp
write_verilog -remove_cells [lsort -unique $physical] $::env(BUILD)/final.v.tmp
write_db $::env(STAGE_OUTPUT)
