# Hold ECO on the routed database
# The last hold misses after routing are a few picoseconds at FF on short
# paths, so each such endpoint gets one delay cell in front of its pin and
# only the touched nets are routed again.
source flow/load.tcl
load_design $::env(FLOW_DIR)/10_drt.odb
set ::clock_tree_built 1
read_constraints
set reports $::env(FLOW_DIR)/reports

# Timing on the parasitics extracted from this database by eco_extract.tcl,
# as the final stage and sign-off see it. Extraction drops the router's
# patches, so it runs in a session of its own.
set spef $::env(FLOW_DIR)/10_eco_before.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Release 3.0 first swaps the cells of its worst setup paths to SLVT
# (SETUP_ECO, with its margin in SETUP_ECO_MARGIN_PS); 1.0 to 2.1 leave it
# unset. The swaps go inside the incremental routing session, so that the
# nets of the swapped cells are routed again with the new delay cells' nets.
set setup_eco [expr {[info exists ::env(SETUP_ECO)] && $::env(SETUP_ECO) ne ""}]
if {$setup_eco} {
  global_route -start_incremental
  source $::env(SETUP_ECO)
}

# Endpoints within the margin at FF, and the setup slack they can give up.
# The margin covers the difference seen between this timing and sign-off's
# (u_equalizer.block[3][6] read +7.9 ps here and -0.3 ps there in final-b).
set hold_margin 8.0
if {[info exists ::env(HOLD_MARGIN_PS)] && $::env(HOLD_MARGIN_PS) ne ""} {
  set hold_margin $::env(HOLD_MARGIN_PS)
}
# A build may set its own margin in HOLD_MARGIN_PS and its own reserve in
# HOLD_SETUP_RESERVE_PS (the 28 GBd grade, whose multiply endpoints sit
# under +100 ps); releases 1.0 to 2.0 leave both unset.
set setup_reserve 100.0
if {[info exists ::env(HOLD_SETUP_RESERVE_PS)] && $::env(HOLD_SETUP_RESERVE_PS) ne ""} {
  set setup_reserve $::env(HOLD_SETUP_RESERVE_PS)
}
set delay_cell HB1xp67_ASAP7_75t_R
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Path objects do not outlive the next timing query, so the endpoints and
# their hold slack are taken first and their setup slack after.
set misses {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# Port delays count from a register at the mean clock arrival. Sign-off
# picks that register at each corner, and at FF its pick arrived 19 ps
# earlier than this session's (eco-1: scan_in[1] read +18.3 ps here and
# -0.3 ps there), so paths from input ports get that much more margin.
set port_margin [expr {$hold_margin + 20.0}]
foreach path [find_timing_paths -from [all_inputs] -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $port_margin] {
  set name [get_full_name [get_property $path endpoint]]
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

# Pins that get a delay cell each. A build may name a settings file
# (HOLD_ECO_SETTINGS) that sets hold_net_margin. Each delay cell's net is
# routed again, and its other loads can lose some picoseconds of hold with
# the new wire (run lowpower-1: 9.2 ps before the ECO, 5.5 after). Such a
# load gets a delay cell of its own when its hold slack is within that
# margin and its setup slack allows. A shared cell drove two loads over the
# slew limit (run lowpower-2).
set groups {}
foreach pin $endpoints {
  lappend groups [list $pin]
}
if {[info exists ::env(HOLD_ECO_SETTINGS)]} {
  source $::env(HOLD_ECO_SETTINGS)
  set taken {}
  foreach pin $endpoints {
    lappend taken [get_full_name $pin]
  }
  foreach pin $endpoints {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set name [get_full_name $load]
      if {[lsearch -exact $taken $name] < 0 && [get_property $load slack_min] < $hold_net_margin
          && [get_property $load slack_max] >= $setup_reserve} {
        lappend groups [list $load]
        lappend taken $name
        puts [format "delay cell at %s, beside %s: hold %.1f ps" $name [get_full_name $pin] [get_property $load slack_min]]
      }
    }
  }
}

# Edits inside an incremental routing session. The routed cells are locked
# while the new ones are legalized, so that no existing wire goes stale.
set block [ord::get_db_block]
set routed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend routed_cells $inst
    $inst setPlacementStatus LOCKED
  }
}
if {!$setup_eco} {
  global_route -start_incremental
}
set count 0
foreach group $groups {
  set db_pin [sta::sta_to_db_pin [lindex $group 0]]
  set old_net [$db_pin getNet]
  lassign [$db_pin getAvgXY] found x y
  incr count
  set names {}
  foreach pin $group {
    lappend names [get_full_name $pin]
  }
  insert_buffer -buffer_cell $delay_cell -load_pins $names \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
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

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
write_db $::env(FLOW_DIR)/10_eco.odb
