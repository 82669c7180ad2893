# Hold and setup repair of the whole block after the ECO route
# The router also moves neighbouring nets and clock trunks, so every
# endpoint of the block is timed on the extracted parasitics, not only the
# new paths. Each hold miss gets one delay cell in front of its pin, as the
# 1.0 hold ECO did, and only the touched nets are routed again.
source flow/load.tcl
set eco $::env(ECO_DIR)
load_design $eco/4_route.odb
set ::clock_tree_built 1
read_constraints
set reports $eco/reports

set spef $eco/4_route.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Margins as in the 1.0 hold ECO: 8 ps at FF for the difference between this
# timing and sign-off's, and 20 ps more on paths from input ports, whose
# reference register sign-off picks at each corner.
set hold_margin 8.0
set port_margin [expr {$hold_margin + 20.0}]
set setup_reserve 100.0
set delay_cell HB1xp67_ASAP7_75t_R
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

tee -file $reports/eco_repair_before.txt {report_worst_slack -max -digits 1}
tee -append -file $reports/eco_repair_before.txt {report_worst_slack -min -digits 1}
set setup [sta::worst_slack_cmd max]
if {$setup < 0} {
  report_checks -corner slow -path_delay max -group_path_count 5 -digits 1
  error "setup misses after the ECO route ([format %.1f [expr {$setup * 1e12}]] ps), which this stage does not repair"
}

set misses {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
# An endpoint that the 1.0 hold ECO already gave its delay cell for the port
# margin was signed off with it, so it takes a second one only below the
# plain margin, which the loop above covers.
foreach path [find_timing_paths -from [all_inputs] -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $port_margin] {
  set name [get_full_name [get_property $path endpoint]]
  set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match eco_hold_* [[$driver getInst] getName]]} {
    continue
  }
  if {[lsearch -exact -index 0 $misses $name] < 0} {
    lappend misses [list $name [get_property $path slack]]
  }
}
set endpoints {}
foreach miss $misses {
  lassign $miss name hold
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {$setup < $setup_reserve} {
    puts [format "skipped %s: hold %.1f ps, setup %.1f ps" $name $hold $setup]
    continue
  }
  lappend endpoints $pin
  puts [format "delay cell at %s: hold %.1f ps, setup %.1f ps" $name $hold $setup]
}

# Edits inside an incremental routing session, every placed cell locked
set block [ord::get_db_block]
set routed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend routed_cells $inst
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set count 0
foreach pin $endpoints {
  set db_pin [sta::sta_to_db_pin $pin]
  set old_net [$db_pin getNet]
  lassign [$db_pin getAvgXY] found x y
  incr count
  insert_buffer -buffer_cell $delay_cell -load_pins [list [get_full_name $pin]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_polarity_hold_$count -net_name eco_polarity_hold_net_$count
  if {[$old_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$old_net getWire]
  }
}
puts "delay cells inserted: $count"
detailed_placement
foreach inst $routed_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies
global_route -end_incremental

if {$count > 0} {
  detailed_route -output_drc $reports/eco_repair_drc.rpt -verbose 1
}
write_db $eco/5_repair.odb
