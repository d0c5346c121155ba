add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: rails in the top's own rows, M5 straps to lift them, M6 and M7 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The straps are wide and dense because the partitions, the SRAMs and the top's own cells draw
# about 90 mW through this grid. M5 runs every 2.7 um so that the cells in the narrow rows of the
# SRAM pin channel reach a strap over a short length of rail.
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 array breaks the via spacing rule, so the cuts are spread
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions: their M5 supply pins meet the M6 straps
define_pdn_grid -name partitions -macro -cells jc_subcarrier -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs: M5 straps across their M4 supply pins, joined to the M6 straps
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
# dense M5 across the SRAMs' M4 supply pins, which otherwise set the worst drop
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
