# clk_core alone, without a driving cell or latency, so that the timing model
# keeps its arcs from clk_core and adds nothing that the chip counts again
create_clock -name clk_core -period 1000 [get_ports clk_core]

# functional mode
# the views describe the functional clock paths behind the test clock muxes
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
