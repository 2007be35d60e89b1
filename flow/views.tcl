read_db $::env(BUILD)/final.odb
set views $::env(VIEWS)
set block [ord::get_db_block]

# ABSTRACT

# Each layer in use is obstructed over the whole outline, so that the chip
# routes over the block on M8 and M9 only. By default the abstract lists every
# shape, 135,000 rectangles on M1 to M7, and leaves the gaps between them open.
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef

# NETLIST

set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $views/$::env(DESIGN).v
