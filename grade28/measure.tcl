# Setup and hold of one database in one mode and corner, endpoint by endpoint
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set odb $::env(MEASURE_ODB)
set spef $::env(MEASURE_SPEF)
set sdc $::env(MEASURE_SDC)
set corner $::env(MEASURE_CORNER)
set out $::env(MEASURE_DIR)
set path_limit $::env(MEASURE_PATH_LIMIT)
set seq_dir $::env(MEASURE_SEQ_DIR)

# Parasitics: a SPEF file, or "placement" for wires estimated from the
# placement as the flow's tree and repair steps estimate them
foreach {what file} [list database $odb parasitics $spef constraints $sdc] {
  if {$what eq "parasitics" && $file eq "placement"} {
    continue
  }
  if {![file isfile $file]} {
    puts "MISS measure: the $what file $file does not exist"
    exit 1
  }
}
foreach vt {LVT RVT SLVT} {
  if {![file isfile $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}.lib]} {
    puts "MISS measure: no sequential library $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}.lib"
    exit 1
  }
}
if {[lsearch -exact {SS TT FF} $corner] < 0} {
  puts "MISS measure: corner $corner is not SS, TT or FF"
  exit 1
}
if {![string is double -strict $path_limit]} {
  puts "MISS measure: path limit $path_limit is not a number of ps"
  exit 1
}
file mkdir $out

# Libraries of the corner, the SRAMs by their typical view. The sequential
# cells come from a copy in which the ICG's CLK to GCLK fall arcs have no
# condition: with SE held at 1 in shift mode, OpenSTA otherwise passes no
# rising edge through a clock gate, and the registers and SRAMs behind the
# gates would be untimed.
source $platform/liberty_suppressions.tcl
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
foreach vt {LVT RVT SLVT} {
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}.lib
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $odb

# A database from before the tree is timed with ideal clocks.
set ::clock_tree_built [expr {![info exists ::env(MEASURE_IDEAL_CLOCKS)] || $::env(MEASURE_IDEAL_CLOCKS) ne "1"}]

# A warning from the constraints or the parasitics fails the session, so that
# a damaged SDC or a SPEF of another database is never timed. The parasitics
# are read before the constraints as well, so that each port budget counts
# from the register that the sign-off takes as the mean arrival, and again
# after them, since set_load is not timed until they are read again.
if {$spef eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
  set parasitics [list estimate_parasitics -placement]
} else {
  set parasitics [list read_spef $spef]
}
foreach command [list $parasitics [list read_sdc $sdc] $parasitics] {
  tee -variable log $command
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $log]
  if {[llength $warnings] > 0} {
    puts "MISS measure: [lindex $command 0] gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
    exit 1
  }
}

# Worst slack by path group. Warnings of the first timing update are kept
# for the report, since the grade's periods have no common multiple with
# clk_rx and clk_apb.
tee -variable log {report_tns -digits 4}
if {![regexp -line {^tns max (\S+)$} $log -> report_tns]} {
  puts "MISS measure: report_tns gave no figure: $log"
  exit 1
}
set timing_warnings {}
set groups {}
foreach side {max min} {
  tee -variable log [list report_checks -path_delay $side -format slack_only -digits 3]
  lappend timing_warnings {*}[regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $log]
  foreach {line group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?[0-9.]+)$} $log] {
    lappend groups [list $side $group $slack]
  }
}
if {[llength $groups] == 0} {
  puts "MISS measure: no path group was reported"
  exit 1
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {[string match fake* $master] ? "SRAM" : $master}]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# Worst path to every endpoint, on each side. A path end is used before the
# next search, which frees it.
set stream [open $out/endpoints.tsv.next w]
puts $stream "# odb $odb spef $spef sdc $sdc corner $corner"
puts $stream "# side\tendpoint\tslack_ps\tstartpoint\tlaunch_clock\tcapture_clock\tcheck\tstart_kind\tend_kind"
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $stream [join [list $side [get_full_name $end] [format %.3f $slack] [get_full_name $start] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
      [$path check_role] [pin_kind $start] [pin_kind $end]] "\t"]
  }
}
close $stream
file rename -force $out/endpoints.tsv.next $out/endpoints.tsv

# Full reports: every setup path under the limit, one per endpoint, and the
# worst hold paths
report_checks -path_delay max -slack_max $path_limit -group_path_count 100000000 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2 > $out/hold_paths.rpt

# Worst setup slack into and out of each register of those paths, which
# bounds the skew that a stage can borrow from its neighbours
set registers [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $path_limit -group_path_count 100000000 -endpoint_path_count 1] {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      dict set registers [get_full_name $cell] $cell
    }
  }
}
proc worst_slack {pins} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "INF" || $slack < $worst)} {
      set worst [format %.3f $slack]
    }
  }
  return $worst
}
set stream [open $out/registers.tsv.next w]
puts $stream "# register\tslack_in_ps\tslack_out_ps"
dict for {name cell} $registers {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {![get_property $pin is_register_clock]} {
      lappend inputs $pin
    }
  }
  puts $stream "$name\t[worst_slack $inputs]\t[worst_slack $outputs]"
}
close $stream
file rename -force $out/registers.tsv.next $out/registers.tsv

# Clock arrival at every register clock pin, early and late
set stream [open $out/clock_pins.tsv.next w]
puts $stream "# pin\tearly_ps\tlate_ps"
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e20 && abs($late) < 1e20} {
    puts $stream "[get_full_name $pin]\t[format %.3f $early]\t[format %.3f $late]"
  }
}
close $stream
file rename -force $out/clock_pins.tsv.next $out/clock_pins.tsv

# The leaf wire of every register clock pin: its arrival less the arrival
# at the output that drives its net, early and late
set stream [open $out/leaf_wires.tsv.next w]
puts $stream "# pin\tdriver\tearly_ps\tlate_ps"
foreach pin [all_registers -clock_pins] {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set driver [lindex $drivers 0]
  set values {}
  foreach property {arrival_min_rise arrival_max_rise} {
    set at_pin [get_property $pin $property]
    set at_driver [get_property $driver $property]
    if {[string is double -strict $at_pin] && [string is double -strict $at_driver] && abs($at_pin) < 1e20 && abs($at_driver) < 1e20} {
      lappend values [format %.3f [expr {$at_pin - $at_driver}]]
    }
  }
  if {[llength $values] == 2} {
    puts $stream "[get_full_name $pin]\t[get_full_name $driver]\t[join $values \t]"
  }
}
close $stream
file rename -force $out/leaf_wires.tsv.next $out/leaf_wires.tsv

# Worst setup path of each kind that the classification names, whatever its
# slack, one per path group
set stream [open $out/kinds.rpt w]
close $stream
set non_clock_inputs [all_inputs -no_clocks]
foreach {kind arguments} [list \
  "SRAM access" [list -from [get_cells -filter "ref_name =~ fake*" *]] \
  "input port" [list -from $non_clock_inputs] \
  "output port" [list -to [all_outputs]] \
  "crossing clk_half to clk_dsp" [list -from [get_clocks clk_half] -to [get_clocks clk_dsp]] \
  "crossing clk_dsp to clk_half" [list -from [get_clocks clk_dsp] -to [get_clocks clk_half]] \
  "crossing bounded by set_max_delay" [list -path_group [list {path delay}]]] {
  set stream [open $out/kinds.rpt a]
  puts $stream "# kind $kind"
  close $stream
  report_checks -path_delay max {*}$arguments -format full_clock_expanded -fields {slew cap input_pins fanout} \
    -digits 2 >> $out/kinds.rpt
}

# Figures
set stream [open $out/figures.tsv.next w]
puts $stream "# odb $odb spef $spef sdc $sdc corner $corner"
puts $stream "report_tns_ps\t$report_tns"
foreach clock [all_clocks] {
  puts $stream "mean_arrival_[get_name $clock]_ps\t[format %.2f [mean_clock_arrival [get_name $clock]]]"
}
foreach group $groups {
  puts $stream "group_[lindex $group 0]\t[lindex $group 1]\t[lindex $group 2]"
}
puts $stream "timing_warnings\t[llength [lsort -unique $timing_warnings]]"
foreach warning [lsort -unique $timing_warnings] {
  puts $stream "timing_warning\t[string trim $warning]"
}
close $stream
file rename -force $out/figures.tsv.next $out/figures.tsv
puts "measure: $corner [file tail $sdc], $out"
