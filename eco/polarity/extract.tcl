# Parasitics of a routed ECO database, in a session of its own, since
# extraction drops the router's patches
source flow/load.tcl
set eco $::env(ECO_DIR)
set stage $::env(ECO_STAGE)
load_design $eco/$stage.odb

# ASAP7 has one set of extraction rules, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/$stage.spef
