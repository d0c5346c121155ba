add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: rails in the top's own rows, M5 straps to lift them, M6 and M7 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The straps are wide and dense because the partitions, the SRAMs and the top's own cells draw
# about 90 mW through this grid. With 0.12 um M5, 0.288 um M6 and M7 every 10.8 um, sign-off read
# 7.6% of drop on VDD and 11.2% on VSS.
# The rows of the SRAM pin channel are 8 um wide, and with M5 every 5.4 um its cells reached one
# strap pair over up to 4.3 um of M1 and M2 rail (1.74% on VDD, 2.06% on VSS). M5 every 2.7 um
# at about half the width keeps the metal and halves that run.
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
# The SRAMs' M4 supply pins run across them every 0.77 um. With 0.12 um straps every 2.16 um,
# a routed trial read 1.47% of drop at the SRAMs' own pins; at twice the density and nearly
# twice the width it read 1.27%, at the channel's cells again.
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
