read_db $::env(BUILD)/final.odb
set views $::env(BUILD)/views
set block [ord::get_db_block]

# ABSTRACT AND NETLIST

write_abstract_lef $views/$::env(DESIGN).lef

set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $views/$::env(DESIGN).v

# PARASITICS

# ASAP7 has one set of extraction rules, so both corners get the same parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $views/$::env(DESIGN)_$corner.spef
}
