# Whole-block timing and electrical checks of a routed database on its own
# extraction, and the swap loop through the flag's set, before and after
package require json
source flow/load.tcl
set eco $::env(ECO_DIR)
set odb_file $::env(TIMING_ODB)
set spef $::env(TIMING_SPEF)
set label $::env(TIMING_LABEL)
load_design $odb_file
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $spef
read_spef -corner fast $spef
set reports $eco/reports
file mkdir $reports

# The set's base nets, from the plan
set channel [open $eco/records/plan.json]
set plan [json::json2dict [read $channel]]
close $channel
set set_nets {}
dict for {flop anchor} [dict get $plan anchors] {
  set entry [lindex [dict get $plan variables] [dict get $anchor set]]
  foreach name [dict get $entry nets] {
    lappend set_nets [get_nets $name]
  }
}

set out $reports/timing_$label.txt
tee -file $out {report_worst_slack -max -digits 1}
tee -append -file $out {report_worst_slack -min -digits 1}
tee -append -file $out {report_tns -digits 1}
tee -append -file $out {report_check_types -max_slew -max_capacitance -violators -digits 1}
foreach net $set_nets {
  tee -append -file $out [list report_checks -corner slow -path_delay max -through $net -format full -digits 1]
}
