source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_DB)

# Extraction runs in a session of its own that writes nothing but the parasitics, because it
# reorders the wires in the database, which then lost shapes when it was written again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_$::env(ECO_STAGE).spef
close [open $::env(RESULTS_DIR)/eco_$::env(ECO_STAGE).spef.done w]
