# Worst slack of every port path, on the flat routed block (openroad) or on its timing model (sta)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set output $::env(PORT_TIMING)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
file mkdir [file dirname $output]

# The macros' Liberty is read in both sessions, so that the constraints find
# the SRAM cells that they derate. It comes after a library in ps, since the
# first library read sets the units of the constraints.
proc read_macro_libraries {} {
  global platform macros
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

if {[info exists ::env(PORT_TIMING_MODEL)]} {
  # Timing models behind a wrapper with the same ports
  # The model for the longest paths, and its early twin for the shortest
  set model $::env(PORT_TIMING_MODEL)
  read_liberty -max $model
  read_liberty -min $::env(PORT_TIMING_MODEL_MIN)
  read_macro_libraries
  set buses {}
  set bus_directions {}
  set scalars {}
  # Both models have the same pins, so each is listed once.
  set seen {}
  foreach pin [get_lib_pins */$top/*] {
    if {[$pin is_bus]} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set direction [get_property $pin direction]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus index]} {
      dict set bus_directions $bus $direction
      dict lappend buses $bus $index
    } else {
      lappend scalars $name $direction
    }
  }
  set ports {}
  set declarations {}
  set connections {}
  foreach {name direction} $scalars {
    lappend ports $name
    lappend declarations "  $direction $name;"
    lappend connections ".$name\($name\)"
  }
  dict for {bus indices} $buses {
    set indices [lsort -integer $indices]
    lappend ports $bus
    lappend declarations "  [dict get $bus_directions $bus] \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
    lappend connections ".$bus\($bus\)"
  }
  set wrapper $output.v
  set channel [open $wrapper w]
  puts $channel "module ${top}_model ([join $ports {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $top u_model ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top}_model
} else {
  # Flat routed block on the hand-off parasitics
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty $::env(FLOW_DIR)/lib/asap7sc7p5t_${group}_${vt}_$corner.lib
    }
  }
  read_macro_libraries
  read_db $::env(FLOW_DIR)/final.odb
  read_spef $views/${top}_$corner.spef
}

# Constraints as the model was written from them. The port budgets are read
# before the clocks are propagated, so that they count from the clock port
# in both sessions: their reference pin is a register inside the block,
# which the model does not have.
set mode_sdc constraints/$mode.sdc
if {$mode eq "func" && [info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set mode_sdc $::env(FUNC_SDC)
}
set channel [open $mode_sdc]
set lines [split [read $channel] "\n"]
close $channel
set sdc $output.sdc
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $channel
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Worst path of each group from every input and to every output. A path
# from an unclocked input (a reset) ends at a bound that ignores the clock.
# Inside the block it is listed by its port alone, and to an output by the
# output's clock, since the model reaches the outputs through delay arcs.
# Each endpoint gives one path, so the worst endpoint inside the block is
# among the first paths that outnumber the outputs.
proc write_port_timing {file} {
  set channel [open $file w]
  puts $channel [join {port direction side from_clock to_clock slack_ps arrival_ps} "\t"]
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set endpoint_count [expr {[llength [all_outputs]] + 1}]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set worst {}
      set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1]
      if {$direction eq "input" && [llength $paths] > 0
          && [get_property [lindex $paths 0] startpoint_clock] in {"" NULL}} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count $endpoint_count -endpoint_path_count 1]
      }
      foreach path $paths {
        lassign [lmap clock [list [get_property $path startpoint_clock] [get_property $path endpoint_clock]] {
          expr {$clock in {"" NULL} ? "-" : [get_name $clock]}
        }] from to
        set output [llength [get_ports -quiet [get_full_name [get_property $path endpoint]]]]
        set key [list $from [expr {$from eq "-" && !$output ? "-" : $to}]]
        set slack [get_property $path slack]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack $arrival]
        }
      }
      dict for {key values} $worst {
        puts $channel [join [list $name $direction $side {*}$key {*}[lmap value $values {format %.3f $value}]] "\t"]
      }
    }
  }
  close $channel
}

# With the constraints' derates, then without them. Through the model the
# derates reach only its delay arcs, as at a top level, and its input checks
# already carry the block's own.
write_port_timing ${output}_ocv.tsv
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
  set_timing_derate -$side 1.0 -cell_delay [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
}
write_port_timing ${output}_nominal.tsv
