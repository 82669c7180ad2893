# Global placement, timing and routability driven
source flow/load.tcl
load_design $::env(FLOW_DIR)/5_scan.odb
read_constraints

# Settings
set density 0.65

global_placement \
  -timing_driven \
  -routability_driven \
  -density $density

write_db $::env(FLOW_DIR)/6_1_global.odb
