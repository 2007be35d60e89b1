add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# Rails on M1 and M2, straps on M5 and M6, and M7 straps that are the block's
# supply pins. The chip's M8 straps feed them where they cross.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing 0.096 -pitch $::env(PDN_M7_PITCH) \
  -offset [expr {$::env(PDN_M7_PITCH) / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart and the deck wants 45, so the cut pitch is
# set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MACROS

# The macros' supply pins are M4 bars under the M5 straps.
set masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
define_pdn_grid -name macros -macro -cells $masters -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
