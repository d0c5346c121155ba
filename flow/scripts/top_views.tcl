source [file dirname [info script]]/../../scripts/asap7_libraries.tcl
set corner $::env(VIEW_CORNER)
file mkdir $::env(VIEWS_DIR)

# one corner per session, with the partition's and the SRAM's views of the same corner
set kit_corner [dict get {slow SS fast FF} $corner]
foreach library [asap7_libraries $kit_corner] {
  read_liberty $library
}
read_liberty $::env(PARTITION_LIB)
read_db $::env(VIEW_DB)
read_sdc $::env(VIEWS_SDC)

# the parasitics that sign-off extracted for this corner
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name jc_top_$corner -cell_name jc_top $::env(VIEWS_DIR)/jc_top_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/jc_top.lef
