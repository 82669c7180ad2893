# Clock-gating setup and hold at the enable of every clock gate
set corners {SS TT FF}
set modes {func shift}

# Table of all sessions and the verdict
if {![info exists ::env(GATE_CORNER)]} {
  set gate_dir $::env(GATE_DIR)
  set odb $::env(GATE_ODB)
  set misses {}
  set gates {}
  set parasitics {}
  foreach mode $modes {
    foreach corner $corners {
      set file $gate_dir/${mode}_$corner.tsv
      if {![file exists $file]} {
        puts "MISS clock_gates: no table from the $mode $corner session ($file)"
        exit 1
      }
      set stream [open $file]
      set header [gets $stream]
      if {![regexp {^# odb (\S+) spef (\S+) sdc (\S+)$} $header -> session_odb spef sdc] || $session_odb ne $odb} {
        puts "MISS clock_gates: $file is not a table of $odb"
        exit 1
      }
      lappend parasitics "$corner [file normalize $spef]"
      set names {}
      while {[gets $stream line] >= 0} {
        if {[string index $line 0] eq "#"} {
          continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != 9} {
          puts "MISS clock_gates: line not understood in $file: $line"
          exit 1
        }
        lassign $fields gate kind row_mode row_corner setup hold setup_start hold_start rising
        if {$row_mode ne $mode || $row_corner ne $corner} {
          puts "MISS clock_gates: a $row_mode $row_corner row in $file"
          exit 1
        }
        set row($gate,$mode,$corner) [list $setup $hold $setup_start $hold_start $rising]
        set kind_of($gate) $kind
        lappend names $gate
      }
      close $stream
      set names [lsort $names]
      if {[llength $names] == 0} {
        puts "MISS clock_gates: the $mode $corner session found no clock gate"
        exit 1
      }
      if {$gates eq ""} {
        set gates $names
      } elseif {$names ne $gates} {
        puts "MISS clock_gates: the $mode $corner session found other gates than the first session"
        exit 1
      }
    }
  }

  # One row per gate, mode and corner, then the gate's worst
  proc slack_text {value} {
    if {$value eq "none"} {
      return "no check"
    }
    return [format "%+.1f" $value]
  }

  set width [tcl::mathfunc::max {*}[lmap gate $gates {string length $gate}]]
  set format "%-${width}s  %-5s  %-5s  %-6s  %10s  %10s"
  set lines [list [format $format gate kind mode corner "setup ps" "hold ps"]]
  set worst_setup {}
  set worst_hold {}
  set open_in_shift 0
  foreach gate $gates {
    set gate_setup {}
    set gate_hold {}
    foreach mode $modes {
      foreach corner $corners {
        lassign $row($gate,$mode,$corner) setup hold setup_start hold_start rising
        lappend lines [format $format $gate $kind_of($gate) $mode $corner [slack_text $setup] [slack_text $hold]]
        foreach {check value start} [list setup $setup $setup_start hold $hold $hold_start] {
          if {$value eq "none"} {
            lappend misses "$gate $mode $corner: no $check check found at ENA"
            continue
          }
          if {$value < 0} {
            lappend misses [format "%s %s %s: %s slack %+.1f ps from %s" $gate $mode $corner $check $value $start]
          }
          set place "$gate ($mode $corner)"
          if {$check eq "setup"} {
            lappend gate_setup $value
            if {$worst_setup eq "" || $value < [lindex $worst_setup 0]} {
              set worst_setup [list $value $place]
            }
          } else {
            lappend gate_hold $value
            if {$worst_hold eq "" || $value < [lindex $worst_hold 0]} {
              set worst_hold [list $value $place]
            }
          }
        }

        # A gate whose GCLK carries no rising edge leaves its registers
        # untimed. In func that is a fault. In shift it is what OpenSTA does
        # with SE held at 1, and is counted.
        if {$rising eq "no"} {
          if {$mode eq "func"} {
            lappend misses "$gate $mode $corner: no rising clock edge at GCLK, so its registers are untimed"
          } else {
            incr open_in_shift
          }
        }
      }
    }
    set setup_text [slack_text [expr {[llength $gate_setup] ? [tcl::mathfunc::min {*}$gate_setup] : "none"}]]
    set hold_text [slack_text [expr {[llength $gate_hold] ? [tcl::mathfunc::min {*}$gate_hold] : "none"}]]
    lappend lines [format $format $gate $kind_of($gate) worst all $setup_text $hold_text]
  }

  # Counts by kind
  set sram [llength [lmap gate $gates {expr {$kind_of($gate) eq "SRAM" ? $gate : [continue]}}]]
  set unit [expr {[llength $gates] - $sram}]
  set sessions [expr {[llength $modes] * [llength $corners]}]

  set report $gate_dir/clock_gates.txt
  set out [open $report w]
  puts $out [join $lines "\n"]
  puts $out ""
  puts $out "Parasitics: [join [lsort -unique $parasitics] {, }]"
  puts $out "In shift mode scan_en is held at 1 by case analysis, so every gate is open whatever ENA does. The"
  puts $out "ENA checks that OpenSTA still reports there are timed against the 10 ns shift clock and bind"
  puts $out "nothing while the chains shift. OpenSTA passes no rising edge through a gate whose SE is held"
  puts $out "at 1, so the registers and macros behind the gates are untimed in a shift session of OpenSTA"
  puts $out "($open_in_shift of [expr {[llength $gates] * [llength $corners]}] shift rows have no rising edge at GCLK)."
  foreach miss $misses {
    puts $out "MISS $miss"
  }
  close $out
  # Line by line, since OpenROAD repeats parts of one long write
  foreach line [split [string trimright [exec cat $report] "\n"] "\n"] {
    puts $line
  }

  set worst_text {}
  foreach {check worst} [list setup $worst_setup hold $worst_hold] {
    if {$worst eq ""} {
      lappend worst_text "no $check check"
    } else {
      lappend worst_text [format "worst %s %+.1f ps at %s" $check {*}$worst]
    }
  }
  set verdict [expr {[llength $misses] ? "MISS" : "PASS"}]
  puts [format "%s clock_gates: %d gates (%d SRAM, %d unit) in %d sessions, %s, %d misses, %s" \
    $verdict [llength $gates] $sram $unit $sessions [join $worst_text ", "] [llength $misses] $report]
  exit [expr {$verdict eq "MISS"}]
}

# One corner and one mode
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set corner $::env(GATE_CORNER)
set mode $::env(GATE_MODE)
set odb $::env(GATE_ODB)
set spef $::env(GATE_SPEF)
set sdc $::env(GATE_SDC)
set table $::env(GATE_TABLE)

foreach {what file} [list database $odb parasitics $spef constraints $sdc] {
  if {![file isfile $file]} {
    puts "MISS clock_gates: the $what file $file does not exist"
    exit 1
  }
}
if {[file mtime $spef] < [file mtime $odb]} {
  puts "MISS clock_gates: $spef is older than $odb"
  exit 1
}

source $platform/liberty_suppressions.tcl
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

# A warning from the constraints or the parasitics fails the session, since
# parasitics of another database are read with warnings only.
foreach command [list [list read_sdc $sdc] [list read_spef $spef]] {
  tee -variable log $command
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $log]
  if {[llength $warnings] > 0} {
    puts "MISS clock_gates: [lindex $command 0] gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
    exit 1
  }
}

# An SRAM gate reaches a macro clock pin, straight or through buffers.
proc reaches_macro {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [reaches_macro [$output getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Worst slack of one kind of check at a pin, with its start point, or none
# when no setup or hold check ends there
proc worst_check {pin delay role} {
  set worst none
  set start -
  foreach path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {![$path is_check] || ![string match *$role* [$path check_role]]} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
    }
  }
  return [list $worst $start]
}

set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  set gate [get_full_name $cell]
  set enable [get_pins -of_objects $cell -filter "lib_pin_name==ENA"]
  set output [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]
  set kind [expr {[reaches_macro [[$inst findITerm GCLK] getNet] 0] ? "SRAM" : "unit"}]
  lassign [worst_check $enable max setup] setup setup_start
  lassign [worst_check $enable min hold] hold hold_start
  set rising [expr {[get_property $output arrival_max_rise] eq "-INF" ? "no" : "yes"}]
  lappend rows [join [list $gate $kind $mode $corner $setup $hold $setup_start $hold_start $rising] "\t"]
}

set out [open $table.next w]
puts $out "# odb $odb spef $spef sdc $sdc"
puts $out "# gate\tkind\tmode\tcorner\tsetup_ps\thold_ps\tsetup_start\thold_start\tgclk_rising"
puts $out [join $rows "\n"]
close $out
file rename -force $table.next $table
puts "clock_gates: [llength $rows] gates at $corner in $mode, $table"
