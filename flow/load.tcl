# Database, both corners and constraints for the timing stages
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc load_design {odb} {
  global platform macros dont_use
  set_thread_count $::env(NUM_THREADS)

  source $platform/liberty_suppressions.tcl

  # Slow and fast corners, the macros with their typical view in both
  define_corners slow fast
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner slow $::env(FLOW_DIR)/lib/asap7sc7p5t_${group}_${vt}_SS.lib
      read_liberty -corner fast $::env(FLOW_DIR)/lib/asap7sc7p5t_${group}_${vt}_FF.lib
    }
  }
  foreach macro $macros {
    read_liberty -corner slow $platform/lib/NLDM/$macro.lib
    read_liberty -corner fast $platform/lib/NLDM/$macro.lib
  }
  read_db $odb

  set_dont_use $dont_use

  # Release 3.0 lets repair size the scan flops (RESIZE_SCAN_FLOPS), since a
  # launch flop behind a wide fanout is otherwise stuck at the size that scan
  # insertion gave it. The other flops and the clock gates stay barred.
  if {[info exists ::env(RESIZE_SCAN_FLOPS)] && $::env(RESIZE_SCAN_FLOPS) eq "1"} {
    unset_dont_use [get_lib_cells SDFH*]
  }
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# The functional constraints: constraints/func.sdc, or the file that a build
# names in FUNC_SDC (the 28 GBd grade). Releases 1.0 to 2.0 leave it unset.
proc func_sdc {} {
  if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
    return $::env(FUNC_SDC)
  }
  return constraints/func.sdc
}

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc [func_sdc]
  }
  # Any warning while the constraints are read fails the run, so that a
  # constraint that matches nothing is seen.
  tee -variable log [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $log]
  if {[llength $warnings] > 0} {
    error "constraints: [join $warnings "\n"]"
  }

  # scan_en stays free in the flow, so that shift paths get hold repair too.
  # It changes only between shift and capture, so it is bounded like the
  # other scan inputs at 40% of the 10 ns shift period. Each sign-off mode
  # fixes it by case analysis.
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk_dsp [get_ports scan_en]
  set_max_delay 4000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

proc check_constraints {} {
  tee -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -loops}

  # Spare flops have their clock tied low, so they are unclocked on purpose.
  # Their pins are dropped from the list, and the warning with them if they
  # are all that it names.
  set spares [regexp -all -line -inline {^\s*spare_\d+_\d+_flop\d+/CLK$} $log]
  regsub -all -line {^\s*spare_\d+_\d+_flop\d+/CLK\n?} $log {} log
  regsub -line "^Warning: There are [llength $spares] unclocked register/latch pins\\.\n?" $log {} log
  if {[string trim $log] ne ""} {
    error "constraints: $log"
  }
}

# Every supply pin on its net, cells added by the repairs included
proc connect_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}
