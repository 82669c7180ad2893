# Detailed placement and setup repair at both corners, then the reports
source flow/load.tcl
load_design $::env(FLOW_DIR)/6_place.odb
read_constraints
check_constraints
set reports $::env(FLOW_DIR)/reports

# Settings
set setup_margin 20
if {[info exists ::env(SETUP_MARGIN_PS)] && $::env(SETUP_MARGIN_PS) ne ""} {
  set setup_margin [expr {$::env(SETUP_MARGIN_PS) + 10}]
}
set max_displacement 20

detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# Hold is left to the stage after the clock tree, since ideal clocks show
# none of the skew that it has to cover.
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# Worst and total negative slack by path group, setup at the slow corner
# and hold at both
set groups {clk_dsp clk_half clk_rx clk_apb asynchronous {path delay} {gated clock}}

# A search frees the paths of the one before, so each is read at once.
proc group_slack {group corner type} {
  set worst [find_timing_paths -path_group [list $group] -scenes $corner -path_delay $type -group_path_count 1]
  if {[llength $worst] == 0} {
    return ""
  }
  set worst_slack [get_property [lindex $worst 0] slack]
  set total 0
  set failing [find_timing_paths -path_group [list $group] -scenes $corner -path_delay $type \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format "%-14s %-5s %-4s %10.1f %12.1f %8d" $group $corner $type $worst_slack $total [llength $failing]]
}

set file [open $reports/slack_by_group.txt w]
puts $file [format "%-14s %-5s %-4s %10s %12s %8s" group corner type "worst ps" "total ps" failing]
foreach check {{slow max} {fast min} {slow min}} {
  foreach group $groups {
    set line [group_slack $group {*}$check]
    if {$line ne ""} {
      puts $file $line
    }
  }
}
close $file
puts [exec cat $reports/slack_by_group.txt]

tee -file $reports/worst_paths_setup.txt {report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -file $reports/worst_paths_hold.txt {report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1}
tee -file $reports/area.txt {report_design_area}
tee -file $reports/cell_usage.txt {report_cell_usage -verbose}

write_db $::env(FLOW_DIR)/7_detail.odb
write_def $::env(FLOW_DIR)/7_detail.def

# Congestion estimate from a global route that is not kept
set_global_routing_layer_adjustment M2-M7 0.25
tee -file $reports/global_route.txt {global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose}
