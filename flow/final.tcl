read_db $::env(BUILD)/6_eco.odb

# FILL

# Every gap in every row gets fill, and the taps stay where they are.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# OUTPUTS

set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_def $::env(BUILD)/final.def.tmp
write_verilog -remove_cells [lsort -unique $physical] $::env(BUILD)/final.v.tmp
write_db $::env(STAGE_OUTPUT)
