# Parasitics of the routed database for the hold ECO
source flow/load.tcl
load_design $::env(FLOW_DIR)/10_drt.odb

# ASAP7 has one set of extraction rules, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/10_eco_before.spef
