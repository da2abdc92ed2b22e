# Aweigh-DBF revision B, scan shift mode
# View of run r121be, written by make views (flow/write_view_sdc.tcl) from constraints/dbf_eco_shift.sdc

# clk at the 50 MHz shift rate
set period 20.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shifting holds scan_mode high, so every clock gate passes the clock and the reset synchroniser
# is bypassed. scan_en is left free and timed as a scan port below, because its tree to every scan
# flop switches between shift and capture at the shift rate.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# Port delays count from the tree's mean arrival at the registers.
# Run r121be's register nearest that mean at every corner
set outside [list -clock clk -reference_pin [get_pins {u_lane_0.drain[31]$_DFFE_PP_/CLK}]]

# Element input, west edge, 3.57 ns in revision B
set elem_in [get_ports {elem_valid elem_cfg elem_data[*]}]
set_input_delay {*}$outside -max 3.57 $elem_in
set_input_delay {*}$outside -min 0.0 $elem_in
set_output_delay {*}$outside -max 3.57 [get_ports elem_ready]
set_output_delay {*}$outside -min 0.0 [get_ports elem_ready]

# Beam output, north edge between C0 and C1, 3.93 ns in revision B
set beam_out [get_ports {beam_valid beam_data[*] beam_index[*] beam_status[*]}]
set_output_delay {*}$outside -max 3.93 $beam_out
set_output_delay {*}$outside -min 0.0 $beam_out
set_input_delay {*}$outside -max 3.93 [get_ports beam_ready]
set_input_delay {*}$outside -min 0.0 [get_ports beam_ready]

# DAC bus, dac_in east and dac_out west
set_input_delay {*}$outside -max 3.57 [get_ports {dac_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {dac_in[*]}]
set_output_delay {*}$outside -max 3.57 [get_ports {dac_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dac_out[*]}]

# Scan ports, south edge, at 40% of the period
set scan_budget [expr {0.4 * $period}]
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous and, with the synchroniser bypassed, reaches every register's clear. It
# carries the port budget, but it is held high while shifting, so its release is only bounded to
# one period and has no hold check.
set_input_delay {*}$outside -max 2.86 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
