source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# scan shift, with clk_core in place of clk_d4, every clk_d2 and clk_ring behind the test clock muxes
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# lane clock
# The partition views carry clk_d2_out as a register output, which stops clk_core there, so the
# shift clock that each partition's test clock mux passes is restated on the four pins.
create_generated_clock -name clk_d2 -source [get_ports clk_core] -divide_by 1 \
  [get_pins {u_sc0/clk_d2_out u_sc1/clk_d2_out u_sc2/clk_d2_out u_sc3/clk_d2_out}]
set_clock_uncertainty -setup 30 [get_clocks clk_d2]
set_clock_uncertainty -hold 10 [get_clocks clk_d2]

# asynchronous resets
# Both resets assert asynchronously and are released through reset synchronizers, so their paths are
# bounded to one functional core period and have no hold check. rst_ring_n reaches only the ring's
# reset synchronizer, and the ring node's registers take its output through one more two-stage
# register.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM model is typical only, so it carries a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# scan ports
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# functional ports, all on clk_core while shifting
set data_inputs [get_ports {div_sync sample_valid sample_data[*] pilot_valid pilot_data[*] ring_in_*}]
set_input_delay {*}$core_outside -max 4000 $data_inputs
set_input_delay {*}$core_outside -min 0 $data_inputs
set data_outputs [get_ports {lane*_valid lane*_data[*] ring_out_*}]
set_output_delay {*}$core_outside -max 4000 $data_outputs
set_output_delay {*}$core_outside -min 0 $data_outputs
