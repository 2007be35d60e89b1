# UNITS

# Times are in ps and capacitances in fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# CLOCKS

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Sign-off holds every register clock pin to 60 ps at TT. Slow-corner slews
# of the clock buffers run about 1.37 times the typical ones, so 65 ps at SS
# leaves TT near 48 ps.
set_max_transition 65 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# MODE

# In shift mode every clock mux passes scan_clk and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN CHAINS

set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS

# The tester drives and strobes every other port on scan_clk, with the scan
# ports' budget. The resets are held released while the chains shift.
set held_inputs [get_ports {lane*_hard[*] lane*_rel[*] lane*_valid lane*_marker lane*_rst_n core_rst_n out_ready ring_rst_n ring_in_*}]
set_input_delay {*}$outside -max 2000 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set strobed_outputs [get_ports {out_data[*] out_valid out_first out_last out_status[*] ring_out_*}]
set_output_delay {*}$outside -max 2000 $strobed_outputs
set_output_delay {*}$outside -min 0 $strobed_outputs
