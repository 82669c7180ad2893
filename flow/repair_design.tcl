# Port buffers and slew, capacitance and fanout repair
source flow/load.tcl
load_design $::env(FLOW_DIR)/6_2_stitch.odb
read_constraints
check_constraints
estimate_parasitics -placement

buffer_ports
repair_design
connect_supplies

report_design_area
report_worst_slack -max
write_db $::env(FLOW_DIR)/6_place.odb
