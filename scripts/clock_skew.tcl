# Skew over the clk_dsp and clk_half sinks together, and each clock's insertion delay
set skew_limit 80
set insertion_limit 350
set corners {SS FF TT}
set clocks {clk_dsp clk_half}
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set odb $::env(CHECK_ODB)
set spef_dir $::env(CHECK_SPEF_DIR)

# Each corner is timed in a session of its own, so that no corner's
# libraries mix with another's, and this session only judges.
if {![info exists ::env(CHECK_CORNER)]} {
  if {![file exists $odb]} {
    puts "MISS clock_skew: $odb does not exist"
    exit 1
  }
  set misses {}
  set figures {}
  foreach corner $corners {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec openroad -no_init -threads 4 -exit [info script] 2>@1} log]
        || ![regexp -line {^FIGURES (\S+) (\S+) (\S+) (.+)$} $log -> skew dsp half parasitics]} {
      puts [string range $log end-2000 end]
      puts "MISS clock_skew: the $corner session did not finish"
      exit 1
    }
    foreach line [split $log "\n"] {
      if {[regexp {^(clk_|earliest)} $line]} {
        puts "$corner $line"
      }
    }
    lappend figures "$corner skew $skew, insertion $dsp and $half"
    if {$skew > $skew_limit} {
      lappend misses "$corner skew $skew"
    }
    if {$dsp > $insertion_limit || $half > $insertion_limit} {
      lappend misses "$corner insertion $dsp and $half"
    }
  }
  set verdict [expr {[llength $misses] ? "MISS" : "PASS"}]
  puts "$verdict clock_skew: [join $figures {; }] ps (limits $skew_limit and $insertion_limit, $parasitics)"
  exit [llength $misses]
}

# One corner
set corner $::env(CHECK_CORNER)
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $odb
set ::clock_tree_built 1
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  read_sdc $::env(FUNC_SDC)
} else {
  read_sdc constraints/func.sdc
}

# The tree alone is measured, without the derates for on-chip variation.
unset_timing_derate

# Parasitics: the sign-off run's extraction when it is newer than the database
set spef $spef_dir/$corner.spef
if {[file exists $spef] && [file mtime $spef] > [file mtime $odb]} {
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  # Clock wires are estimated on M5, in the middle of the clock's layers
  # M4 to M7. The kit's default for clock wires is more resistive than M2.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

# Sinks: the clock pins of flops and macros that the clock reaches. A
# two-port macro is listed once under each of its clocks, and all_registers
# -clock_pins gives only one of its pins, so each pin's own clocks decide.
proc sinks {clock} {
  set found {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock [get_clocks $clock]] -filter "is_clock==1"] {
    if {[lsearch -exact [get_property [get_property $pin clocks] full_name] $clock] >= 0} {
      lappend found $pin
    }
  }
  return $found
}

# Arrivals counted from the edge at the port, so the BUFx4 that drives each
# clock port is included
set earliest 1e9
set latest -1e9
foreach clock $clocks {
  set insertion($clock) 0
  set clock_sinks [sinks $clock]
  foreach pin $clock_sinks {
    set arrival [get_property $pin arrival_max_rise]
    set insertion($clock) [expr {max($insertion($clock), $arrival)}]
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  puts [format "%s: %d sinks, insertion %.1f ps" $clock [llength $clock_sinks] $insertion($clock)]
}
puts [format "earliest %.1f ps at %s, latest %.1f ps at %s" $earliest $earliest_pin $latest $latest_pin]
set skew [expr {$latest - $earliest}]
puts [format "FIGURES %.0f %.0f %.0f %s" $skew $insertion(clk_dsp) $insertion(clk_half) $parasitics]
