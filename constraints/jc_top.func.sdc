source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# functional mode, with the divided and ring clocks through their test clock muxes and scan idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# estimator clock
# The divide-by-4 flop is high for one core cycle in four, so the clock is defined on the output of its
# test clock mux with that waveform. A clock on the flop's own output crashes the tree builder.
create_generated_clock -name clk_d4 -source [get_ports clk_core] -edges {1 3 9} \
  [get_pins u_divider.u_clk_d4_mux.u_mux/Y]
set_clock_uncertainty -setup 30 [get_clocks clk_d4]
set_clock_uncertainty -hold 10 [get_clocks clk_d4]

# lane clock
# Each partition divides its own clk_core by two and returns it on clk_d2_out. The four outputs carry one
# clock because their dividers change phase in the same core cycle.
create_generated_clock -name clk_d2 -source [get_ports clk_core] -divide_by 2 \
  [get_pins {u_sc0/clk_d2_out u_sc1/clk_d2_out u_sc2/clk_d2_out u_sc3/clk_d2_out}]
set_clock_uncertainty -setup 30 [get_clocks clk_d2]
set_clock_uncertainty -hold 10 [get_clocks clk_d2]

# ring clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 200 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# ring crossings
# clk_ring is asynchronous to the core clocks. Configuration and status cross as held data under a
# four-phase handshake, and its flags and the ring node's reset through two-stage synchronizers, so
# each crossing is bounded to one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# asynchronous resets
# Both resets assert asynchronously and are released through reset synchronizers, so their paths are
# bounded to one core period and have no hold check. rst_ring_n reaches only the ring's reset
# synchronizer, and the ring node's registers take its output through one more two-stage register.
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

# sample, pilot and sync inputs
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {sample_valid sample_data[*] pilot_valid pilot_data[*]}]
set_input_delay {*}$core_outside -max 450 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 500 [get_ports div_sync]
set_input_delay {*}$core_outside -min 0 [get_ports div_sync]

# equalizer lanes
set lane_outside [at_mean_arrival clk_d2]
set lane_outputs [get_ports {lane*_valid lane*_data[*]}]
set_output_delay {*}$lane_outside -max 900 $lane_outputs
set_output_delay {*}$lane_outside -min 0 $lane_outputs

# register ring
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan ports
# scan_in and scan_out stand still in functional mode and meet chains of every clock domain, so
# they are bounded like asynchronous ports and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
