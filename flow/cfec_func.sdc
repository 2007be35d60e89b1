# UNITS

# Times are in ps and capacitances in fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# CLOCKS

create_clock -name lane0_clk -period 2258 [get_ports lane0_clk]
create_clock -name lane1_clk -period 2258 [get_ports lane1_clk]
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 68 [get_clocks {lane0_clk lane1_clk}]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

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

# In functional mode every clock mux passes its own clock and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# LANE 0

set lane0_inputs [get_ports {lane0_hard[*] lane0_rel[*] lane0_valid lane0_marker}]
set outside [at_mean_arrival lane0_clk]
set_input_delay {*}$outside -max 900 $lane0_inputs
set_input_delay {*}$outside -min 40 $lane0_inputs

# LANE 1

set lane1_inputs [get_ports {lane1_hard[*] lane1_rel[*] lane1_valid lane1_marker}]
set outside [at_mean_arrival lane1_clk]
set_input_delay {*}$outside -max 900 $lane1_inputs
set_input_delay {*}$outside -min 40 $lane1_inputs

# OUTPUT STREAM

set stream_outputs [get_ports {out_data[*] out_valid out_first out_last out_status[*]}]
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 450 $stream_outputs
set_output_delay {*}$outside -min -30 $stream_outputs
set_input_delay {*}$outside -max 450 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# RING

set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 2000 [get_ports {ring_in_data[*] ring_in_start}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_data[*] ring_in_start}]
set_output_delay {*}$outside -max 2000 [get_ports {ring_out_data[*] ring_out_start}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_data[*] ring_out_start}]

# SCAN PORTS

# In functional mode scan_in reaches only SI pins, which scan_en deselects,
# and scan_out follows the last flop of its chain, which nobody samples. Each
# port is timed on the clock of its chain's domain with the output stream's
# budget, so that its hold is checked and no port path crosses domains. The
# stitching stage (flow/scan.tcl) builds the chains domain by domain in the
# order lane0, lane1, core, ring: two for each lane, eleven for the core and
# one for the ring, and the floorplan check holds each chain to this table.
foreach {clock first last} {lane0_clk 0 1  lane1_clk 2 3  core_clk 4 14  ring_clk 15 15} {
  set outside [at_mean_arrival $clock]
  for {set index $first} {$index <= $last} {incr index} {
    set_input_delay {*}$outside -max 450 [get_ports "scan_in\[$index\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$index\]"]
    set_output_delay {*}$outside -max 450 [get_ports "scan_out\[$index\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$index\]"]
  }
}

# RESETS

# Reset ports are asynchronous and reach only their domain's two-flop
# synchronizer. The bound keeps the first stage within one core cycle, and the
# hold check has no meaning against an asynchronous edge.
set resets [get_ports {lane0_rst_n lane1_rst_n core_rst_n ring_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS

# The four clocks are asynchronous. Every crossing passes a two-flop
# synchronizer or is qualified by one, so each is bounded to 800 ps, which
# keeps the Gray pointer and handshake bits within one capture cycle, and its
# hold check, which has no meaning between unrelated edges, is dropped.
foreach {launch capture} {
  lane0_clk core_clk  core_clk lane0_clk
  lane1_clk core_clk  core_clk lane1_clk
  ring_clk lane0_clk  lane0_clk ring_clk
  ring_clk lane1_clk  lane1_clk ring_clk
  ring_clk core_clk   core_clk ring_clk
} {
  set_max_delay 800 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
