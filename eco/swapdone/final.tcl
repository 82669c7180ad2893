# The final database and its timing on extracted parasitics. The 1.1 fill
# stays as it is, so no filler is placed or removed.
source flow/load.tcl
source flow/report.tcl
set eco $::env(ECO_DIR)
load_design $eco/3_route.odb
set ::clock_tree_built 1
read_constraints
set reports $eco/reports

check_placement -verbose
check_antennas -report_file $reports/final_antennas.txt
tee -file $reports/final_area.txt {report_design_area}
tee -append -file $reports/final_area.txt {report_cell_usage}

# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db $eco/final.odb
write_def $eco/final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final.spef
read_spef -corner slow $eco/final.spef
read_spef -corner fast $eco/final.spef

report_slack_by_group $reports/final_slack_by_group.txt
report_clock_arrivals $reports/final_clock_arrivals.txt
report_hold_area $reports/final_hold_area.txt
tee -file $reports/final_clock_skew.txt {report_clock_skew -setup -scenes slow}
tee -append -file $reports/final_clock_skew.txt {report_clock_skew -hold -scenes fast}
tee -file $reports/final_worst_setup.txt {report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1}
tee -file $reports/final_worst_hold.txt {report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1}
tee -file $reports/final_drv.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
