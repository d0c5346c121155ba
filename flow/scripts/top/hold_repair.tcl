source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

# one corner and one mode, each read afresh
# Parasitics come first, because the constraints' port budgets count from the mean register
# arrival that they measure. Read before them, the shift constraints took a later reference
# register than sign-off, and a scan input missed hold by 82 ps at SS.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# With scan_en held at 1, OpenSTA passes no rising edge through a clock gate, which would leave
# the registers behind the gates without hold repair in shift. Those ports are left free here.
if { [env_var_exists_and_non_empty FREE_PORTS] } {
  unset_case_analysis [get_ports $::env(FREE_PORTS)]
}

# The kit's HB4xp67 delay cell is allowed here, although the platform's list bars it with every
# other xp cell, because it repairs hold with far fewer cells than buffers do.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
repair_timing_helper -hold
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

set stage 4_cts_$::env(HOLD_STAGE)
source $::env(TOP_SCRIPTS)/slack_report.tcl
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
close [open $::env(RESULTS_DIR)/4_cts_$::env(HOLD_STAGE).done w]
