# Global route, then repair with its parasitics
source flow/load.tcl
source flow/report.tcl
load_design $::env(FLOW_DIR)/8_cts.odb
set ::clock_tree_built 1
read_constraints
set reports $::env(FLOW_DIR)/reports

# Settings
set layer_adjustment 0.25
set setup_margin 10
if {[info exists ::env(SETUP_MARGIN_PS)] && $::env(SETUP_MARGIN_PS) ne ""} {
  set setup_margin $::env(SETUP_MARGIN_PS)
}
set hold_margin 8

set_global_routing_layer_adjustment M2-M7 $layer_adjustment
pin_access
global_route \
  -congestion_report_file $reports/grt_congestion.rpt \
  -verbose
estimate_parasitics -global_routing

# Repair
# Cells that the repair adds or moves are routed again incrementally.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
global_route -start_incremental
if {[info exists ::env(REPAIR_SLEW_MARGIN_PCT)] && $::env(REPAIR_SLEW_MARGIN_PCT) ne ""} {
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT)
} else {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement -max_displacement 20
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose
connect_supplies
estimate_parasitics -global_routing

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless
# the kit changes.
if {[check_antennas -report_file $reports/grt_antennas.txt] > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
}

# Reports
report_slack_by_group $reports/grt_slack_by_group.txt
report_hold_area $reports/grt_hold_area.txt
tee -file $reports/grt_area.txt {report_design_area}

write_db $::env(FLOW_DIR)/9_grt.odb
