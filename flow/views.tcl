# Hand-off views of the routed block at one corner
# Each corner has a session of its own: with both loaded, the fast view got
# the slow corner's clock-to-output.
source flow/load.tcl
set corner $::env(VIEW_CORNER)
set library_corner [dict get {slow SS fast FF} $corner]
set views $::env(FLOW_DIR)/views
file mkdir $views
set_thread_count $::env(NUM_THREADS)

# Libraries and database
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -corner $corner $::env(FLOW_DIR)/lib/asap7sc7p5t_${group}_${vt}_${library_corner}.lib
  }
}
foreach macro $macros {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_DIR)/final.odb
source $platform/setRC.tcl

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$::env(TOP)_$corner.spef
read_spef $views/$::env(TOP)_$corner.spef

# Constraints
# The driving cell on the ports is left out, since the model would otherwise
# count it into every arc and the top level adds its own driver.
set sdc_lines [split [read [open constraints/func.sdc]] "\n"]
set sdc_file $views/$::env(TOP)_func_model.sdc
set out [open $sdc_file w]
puts $out [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell}] "\n"]
close $out
set ::clock_tree_built 1
read_sdc $sdc_file

# Timing model
# The model carries the tree's latency in its arcs, not as source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib

# Abstract, netlist and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
  write_verilog -remove_cells [get_lib_cells {*/FILLER_* */FILLERxp5_*}] $views/$::env(TOP).v
  file copy -force constraints/func.sdc $views/$::env(TOP)_func.sdc
  file copy -force constraints/shift.sdc $views/$::env(TOP)_shift.sdc
}
