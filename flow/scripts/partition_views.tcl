set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
file mkdir $::env(VIEWS_DIR)

# one corner per session. With several corners loaded, every view takes the
# slow corner's clock-to-output and hides hold at the top.
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$source.odb
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if { [file exists $::env(RESULTS_DIR)/$source.spef] } {
  read_spef $::env(RESULTS_DIR)/$source.spef
} else {
  estimate_parasitics -placement
}

# propagated clocks from the tree stage on
if { [string index $source 0] >= 4 } {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
