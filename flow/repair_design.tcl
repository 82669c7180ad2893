# Port buffers and slew, capacitance and fanout repair
source flow/load.tcl
load_design $::env(FLOW_DIR)/6_2_stitch.odb
read_constraints
check_constraints
estimate_parasitics -placement

buffer_ports
repair_design

# A build may name a script that moves cells after repair (PLACE_HOOK, the
# 28 GBd grade's macro buffers); releases 1.0 to 2.0 leave it unset.
if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} {
  source $::env(PLACE_HOOK)
}
connect_supplies

report_design_area
report_worst_slack -max
write_db $::env(FLOW_DIR)/6_place.odb
