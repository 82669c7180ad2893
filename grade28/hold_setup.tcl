# Hold cells on paths with little setup slack at SS, with the hold path that
# each one serves
source flow/load.tcl
load_design $::env(HOLD_SETUP_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set spef_dir $::env(HOLD_SETUP_SPEF_DIR)
set report $::env(HOLD_SETUP_REPORT)
set setup_bound 30.0

foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $spef_dir/$file]} {
    puts "MISS hold_setup: $spef_dir/$file does not exist"
    exit 1
  }
  read_spef -corner $corner $spef_dir/$file
}

set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(hold\d+|eco_hold_\d+)$} [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
if {[llength $hold_cells] == 0} {
  puts "MISS hold_setup: no hold cells in $::env(HOLD_SETUP_ODB)"
  exit 1
}

# Path objects do not outlive the next search, so each is read at once.
proc worst_path {pin type corner} {
  set path [lindex [find_timing_paths -through $pin -path_delay $type -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return {}
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set listed 0
set out [open $report w]
puts $out [format "%-14s %9s %9s  %s" cell "setup ps" "hold ps" "setup path / hold path it delays"]
foreach name [lsort -dictionary $hold_cells] {
  set pin [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  set setup [worst_path $pin max slow]
  if {$setup eq "" || [lindex $setup 0] >= $setup_bound} {
    continue
  }
  set hold [worst_path $pin min fast]
  if {$hold eq ""} {
    puts "MISS hold_setup: $name is on a setup path but on no hold path"
    exit 1
  }
  incr listed
  puts $out [format "%-14s %9.1f %9.1f  %s -> %s" $name [lindex $setup 0] [lindex $hold 0] [lindex $setup 1] [lindex $setup 2]]
  puts $out [format "%-14s %9s %9s  %s -> %s" "" "" "" [lindex $hold 1] [lindex $hold 2]]
}
puts $out [format "%d of %d hold cells lie on a setup path under +%.0f ps at SS" $listed [llength $hold_cells] $setup_bound]
close $out
puts [exec cat $report]
puts [format "hold_setup: %d of %d hold cells listed in %s" $listed [llength $hold_cells] $report]
