# Timing, clock and area reports shared by the stages after placement

# Worst and total negative slack by path group, setup at the slow corner
# and hold at both
proc report_slack_by_group {file} {
  set groups {clk_dsp clk_half clk_rx clk_apb asynchronous {path delay} {gated clock}}
  set out [open $file w]
  puts $out [format "%-14s %-5s %-4s %10s %12s %8s" group corner type "worst ps" "total ps" failing]
  foreach check {{slow max} {fast min} {slow min}} {
    lassign $check corner type
    foreach group $groups {
      # A search frees the paths of the one before, so each is read at once.
      set worst [find_timing_paths -path_group [list $group] -scenes $corner -path_delay $type -group_path_count 1]
      if {[llength $worst] == 0} {
        continue
      }
      set worst_slack [get_property [lindex $worst 0] slack]
      set total 0
      set failing [find_timing_paths -path_group [list $group] -scenes $corner -path_delay $type \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      puts $out [format "%-14s %-5s %-4s %10.1f %12.1f %8d" $group $corner $type $worst_slack $total [llength $failing]]
    }
  }
  close $out
  puts [exec cat $file]
}

# Arrival of each clock at its register and SRAM clock pins, by corner
proc report_clock_arrivals {file} {
  set out [open $file w]
  puts $out [format "%-9s %-5s %8s %8s %8s %8s" clock corner "min ps" "mean ps" "max ps" sinks]
  foreach corner {slow fast} {
    set all_times {}
    foreach clock {clk_dsp clk_half clk_rx clk_apb} {
      set times {}
      foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock [get_clocks $clock]] -filter "is_clock==1"] {
        # A two-clock SRAM lists both its clock pins under each clock.
        set pin_clocks [get_property [get_pins $pin] clocks]
        if {[lsearch -exact [get_property $pin_clocks full_name] $clock] < 0} {
          continue
        }
        set side [expr {$corner eq "slow" ? "max" : "min"}]
        set arrival [get_property $pin arrival_${side}_rise]
        if {$arrival ne ""} {
          lappend times $arrival
        }
      }
      set times [lsort -real $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%-9s %-5s %8.1f %8.1f %8.1f %8d" $clock $corner [lindex $times 0] $mean [lindex $times end] [llength $times]]
      if {$clock in {clk_dsp clk_half}} {
        lappend all_times {*}$times
      }
    }
    set all_times [lsort -real $all_times]
    puts $out [format "%-9s %-5s %8.1f %8s %8.1f %8s  spread %.1f" "dsp+half" $corner [lindex $all_times 0] "" \
      [lindex $all_times end] [llength $all_times] [expr {[lindex $all_times end] - [lindex $all_times 0]}]]
  }
  close $out
  puts [exec cat $file]
}

# Hold buffers against the standard-cell area, fillers left out
proc report_hold_area {file} {
  set hold_area 0
  set hold_count 0
  set cell_area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match eco_hold_* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set out [open $file w]
  puts $out [format "hold cells %d, %.1f um2 of %.1f um2 standard-cell area (%.2f%%)" \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
  close $out
  puts [exec cat $file]
}
