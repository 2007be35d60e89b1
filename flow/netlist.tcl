read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

read_verilog $::env(BUILD)/synth.v
link_design $::env(DESIGN)

write_db $::env(STAGE_OUTPUT)
