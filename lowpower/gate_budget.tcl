# Macro clock gate into one SRAM clock pin, timed from the kit's Liberty at SS, TT and FF
set corners {SS TT FF}
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir [expr {[info exists ::env(GATE_BUDGET_DIR)] ? $::env(GATE_BUDGET_DIR) : "build/lowpower/gate_budget"}]
set chosen [expr {[info exists ::env(GATE_BUDGET_CELL)] ? $::env(GATE_BUDGET_CELL) : "ICGx5_ASAP7_75t_SL"}]
set reference BUFx12_ASAP7_75t_SL

# Candidates: every ICG of the R, L and SL libraries, ICGx1 and ICGx2 each
# driving the tree's leaf buffer, and release 1.2's leaf buffer alone
set candidates [list $reference]
foreach vt {R L SL} {
  foreach size {x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC} {
    lappend candidates ICG${size}_ASAP7_75t_$vt
  }
}
foreach vt {R L SL} {
  foreach size {x1 x2} {
    lappend candidates ICG${size}_ASAP7_75t_$vt+$reference
  }
}

# Clock transition at the gate's CLK, in ps
# "leaf" is the worst register clock-pin slew in release 1.2's sign-off timing
# reports. "far" is the worst slew at the A pin of 1.2's SRAM leaf buffers,
# which hang on a register leaf's input net at the macro pin, as the gate will.
set input_slew(leaf,SS) 32.6
set input_slew(leaf,TT) 29.1
set input_slew(leaf,FF) 28.5
set input_slew(far,SS) 114.4
set input_slew(far,TT) 113.1
set input_slew(far,FF) 116.4

if {![info exists ::env(GATE_BUDGET_CORNER)]} {
  file mkdir $out_dir
  set rows {}
  foreach corner $corners {
    set ::env(GATE_BUDGET_CORNER) $corner
    set log_file $out_dir/sta_$corner.log
    if {[catch {exec sta -no_init -threads 1 -exit [info script] >& $log_file}]} {
      puts [exec tail -20 $log_file]
      puts "MISS gate_budget: the $corner session did not finish"
      exit 1
    }
    set found 0
    foreach line [split [read [set channel [open $log_file]]] "\n"] {
      if {[regexp {^ROW\t(.*)$} $line -> row]} {
        lappend rows [split $row "\t"]
        incr found
      }
    }
    close $channel
    if {$found != 2 * [llength $candidates]} {
      puts "MISS gate_budget: $found rows from the $corner session, [expr {2 * [llength $candidates]}] expected"
      exit 1
    }
  }
  unset ::env(GATE_BUDGET_CORNER)

  # Table of every row
  set columns {corner slew_case input_slew_ps candidate area_um2 clk_cap_ff gate_delay_ps leaf_delay_ps
    pin_arrival_ps pin_slew_ps driver_slew_ps energy_fj_per_edge electrical_violations}
  set table [open $out_dir/gate_budget.tsv w]
  puts $table [join $columns "\t"]
  foreach row $rows {
    puts $table [join $row "\t"]
    lassign $row corner case slew candidate
    set figure($corner,$case,$candidate) $row
  }
  close $table

  # Release 1.2 at the macro pins and registers of clk_dsp and clk_half, in ps
  # Arrivals from the 1.2 database with extracted parasitics and no derates,
  # as the project's skew check counts them: earliest and latest register
  # clock pin, earliest and latest macro clock pin.
  set release12(SS) {228.3 282.1 243.6 282.2}
  set release12(FF) {139.6 190.8 150.4 187.6}
  set skew_limit 80
  set insertion_limit 350

  # Clock-pin slew bar of the sign-off (ASAP7, at typical) held at every corner,
  # and the kit's own transition limit
  set slew_bar 60
  set max_transition 320

  # Budget
  # Every gated pin is taken to move by the candidate's delay against the
  # BUFx12 at the same input slew, which bounds both ends of the skew.
  set report [open $out_dir/gate_budget.txt w]
  set misses {}
  foreach candidate $candidates {
    set verdicts {}
    foreach case {leaf far} {
      foreach corner $corners {
        lassign $figure($corner,$case,$candidate) - - - - area cap gate leaf arrival slew driver energy violations
        if {$slew > $slew_bar || $slew > $max_transition} {
          lappend verdicts "$corner $case slew $slew ps"
        }
        if {$violations > 0} {
          lappend verdicts "$corner $case $violations electrical violations"
        }
        if {$corner eq "TT"} continue
        set shift [expr {$arrival - [lindex $figure($corner,$case,$reference) 8]}]
        lassign $release12($corner) register_early register_late macro_early macro_late
        set latest [expr {max($register_late, $macro_late + $shift)}]
        set earliest [expr {min($register_early, $macro_early + $shift)}]
        set skew [expr {$latest - $earliest}]
        if {$latest > $insertion_limit} {
          lappend verdicts [format "%s %s insertion %.1f ps" $corner $case $latest]
        }
        if {$skew > $skew_limit} {
          lappend verdicts [format "%s %s skew %.1f ps" $corner $case $skew]
        }
        set budget($candidate,$corner,$case) [format "%+.1f %.1f %.1f" $shift $latest $skew]
      }
    }
    set fits($candidate) [expr {[llength $verdicts] == 0}]
    puts $report [format "%-42s %s" $candidate [expr {$fits($candidate) ? "fits" : [join $verdicts {, }]}]]
    if {$candidate eq $chosen} {
      set misses $verdicts
    }
  }
  close $report

  if {![info exists fits($chosen)]} {
    puts "MISS gate_budget: $chosen is not among the candidates"
    exit 1
  }
  foreach corner $corners {
    foreach case {leaf far} {
      lassign $figure($corner,$case,$chosen) - - input - area cap gate leaf arrival slew driver energy
      set line [format "%s %s (input %s ps): delay %.1f ps, arrival at the pin %.1f ps, slew at the pin %.1f ps" \
        $corner $case $input $gate $arrival $slew]
      if {[info exists budget($chosen,$corner,$case)]} {
        lassign $budget($chosen,$corner,$case) shift latest skew
        append line ", $shift ps against $reference, insertion $latest ps, skew $skew ps"
      }
      puts $line
    }
  }
  set verdict [expr {[llength $misses] ? "MISS" : "PASS"}]
  puts "$verdict gate_budget: $chosen[expr {[llength $misses] ? ": [join $misses {, }]" : ""}] (clock-pin slew $slew_bar ps, insertion $insertion_limit ps, skew $skew_limit ps)"
  exit [expr {[llength $misses] > 0}]
}

# One corner
set corner $::env(GATE_BUDGET_CORNER)
set work_dir $out_dir/$corner
file mkdir $work_dir
foreach {group date} {INVBUF 220122 SEQ 220123} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
set macro fakeram7_256x32
read_liberty $platform/lib/NLDM/$macro.lib

# Wires, from the platform's setRC.tcl
# The macro's clock pin is on M4, and a gate placed at the pin reaches it
# over a few um of M4, the more capacitive of M4 and M5.
set resistance_per_um 0.0203083
set capacitance_per_um 0.189434
set pin_wire_um 5.0
set leaf_wire_um 2.0

# Netlist and parasitics
# One chain per candidate and input slew, each from its own clock port to its
# own macro clock pin, so that no chain loads another.
set verilog [open $work_dir/gate_budget.v w]
set spef [open $work_dir/gate_budget.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"gate_budget\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"
*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"

proc wire {spef net from to length} {
  global resistance_per_um capacitance_per_um
  set segments 5
  set capacitance [expr {$capacitance_per_um * $length}]
  set resistance [expr {$resistance_per_um * $length / $segments}]
  set nodes [list $from]
  for {set node 1} {$node < $segments} {incr node} {
    lappend nodes $net:$node
  }
  lappend nodes $to
  puts $spef "*D_NET $net $capacitance\n*CONN\n*I $from O\n*I $to I\n*CAP"
  set index 0
  foreach node $nodes {
    set share [expr {$node eq $from || $node eq $to ? 0.5 : 1.0}]
    puts $spef "[incr index] $node [expr {$share * $capacitance / $segments}]"
  }
  puts $spef "*RES"
  for {set segment 0} {$segment < $segments} {incr segment} {
    puts $spef "[expr {$segment + 1}] [lindex $nodes $segment] [lindex $nodes $segment+1] $resistance"
  }
  puts $spef "*END\n"
}

set ports {enable test_enable}
set wires {}
set body {}
set chain 0
foreach case {leaf far} {
  foreach candidate $candidates {
    incr chain
    lassign [split $candidate +] first second
    lappend ports clock_$chain
    lappend wires pin_$chain
    set chain_case($chain) $case
    set chain_candidate($chain) $candidate
    set driven pin_$chain
    if {$second ne ""} {
      set driven gated_$chain
      lappend wires gated_$chain
    }
    if {[string match ICG* $first]} {
      append body "  $first gate_$chain (.CLK(clock_$chain), .ENA(enable), .SE(test_enable), .GCLK($driven));\n"
      set input_pin($chain) gate_$chain/CLK
      set gate_pin($chain) gate_$chain/GCLK
      set cells($chain) gate_$chain
      set driver gate_$chain/GCLK
    } else {
      append body "  $first leaf_$chain (.A(clock_$chain), .Y(pin_$chain));\n"
      set input_pin($chain) leaf_$chain/A
      set gate_pin($chain) leaf_$chain/Y
      set cells($chain) leaf_$chain
      set driver leaf_$chain/Y
    }
    if {$second ne ""} {
      append body "  $second leaf_$chain (.A(gated_$chain), .Y(pin_$chain));\n"
      wire $spef gated_$chain gate_$chain:GCLK leaf_$chain:A $leaf_wire_um
      lappend cells($chain) leaf_$chain
      set driver leaf_$chain/Y
    }
    set output_pin($chain) $driver
    append body "  $macro sram_$chain (.clk(pin_$chain));\n"
    wire $spef pin_$chain [string map {/ :} $driver] sram_$chain:clk $pin_wire_um
  }
}
puts $verilog "module gate_budget ([join $ports {, }]);\n  input [join $ports {, }];\n  wire [join $wires {, }];\n\n$body\nendmodule"
close $verilog
close $spef

read_verilog $work_dir/gate_budget.v
link_design gate_budget
read_spef $work_dir/gate_budget.spef

# Clocks
# One clock at the clk_dsp period, propagated through each chain from an
# ideal edge at its port. The enables are left free, as in the sign-off: held
# at 1 by case analysis, the timer turns off the kit ICG's one GCLK rise arc,
# since the GCLK fall arcs carry conditions.
set period 960.0
create_clock -name clock -period $period [get_ports clock_*]
set_propagated_clock [get_clocks clock]
foreach chain [array names chain_case] {
  set_input_transition $input_slew($chain_case($chain),$corner) [get_ports clock_$chain]
}

# A report's text, its errors kept
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Electrical violations by chain
set text [captured report_check_types -max_slew -max_capacitance -violators]
foreach chain [array names chain_case] {
  set violations($chain) 0
}
foreach line [split $text "\n"] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^\s*(gate|leaf|sram)_(\d+)/\S+\s} $line -> - chain]} {
    error "violation not read: $line"
  }
  incr violations($chain)
}

# Gate outputs toggle with the clock
# The timer derives a gate's output activity from its state function, which
# holds the latch state unknown, so the open gate's clock is set by hand.
set_power_activity -pins [get_pins gate_*/GCLK] -activity 2 -duty 0.5 -clock clock

# Figures of each chain
foreach chain [lsort -integer [array names chain_case]] {
  set candidate $chain_candidate($chain)
  set first_cell [lindex [split $candidate +] 0]
  set area 0.0
  foreach cell [split $candidate +] {
    set area [expr {$area + [get_property [get_lib_cells */$cell] area]}]
  }
  set clk_cap [get_property [get_lib_pins */$first_cell/[expr {[string match ICG* $first_cell] ? "CLK" : "A"}]] capacitance]
  set input_arrival [get_property [get_pins $input_pin($chain)] arrival_max_rise]
  set gate_arrival [get_property [get_pins $gate_pin($chain)] arrival_max_rise]
  set driver_arrival [get_property [get_pins $output_pin($chain)] arrival_max_rise]
  set pin [get_pins sram_$chain/clk]
  set pin_arrival [get_property $pin arrival_max_rise]
  set pin_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set driver_slew [expr {max([get_property [get_pins $output_pin($chain)] slew_max_rise], \
    [get_property [get_pins $output_pin($chain)] slew_max_fall])}]
  if {[string match *+* $candidate]} {
    set leaf_delay [expr {$driver_arrival - [get_property [get_pins leaf_$chain/A] arrival_max_rise]}]
  } else {
    set leaf_delay 0.0
  }

  # Energy per clock edge of the chain's cells, internal and switching, the
  # macro's own charge for its pin aside
  set text [captured report_power -instances [get_cells $cells($chain)] -digits 9]
  set watts 0.0
  set matched 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(gate|leaf)_(\d+)\s*$} $line -> total - number] && $number == $chain} {
      set watts [expr {$watts + $total}]
      incr matched
    }
  }
  if {$matched != [llength $cells($chain)]} {
    puts $text
    error "power of chain $chain not read"
  }
  set energy [expr {$watts * $period * 1e-12 / 2 * 1e15}]

  puts [join [list ROW $corner $chain_case($chain) $input_slew($chain_case($chain),$corner) $candidate \
    [format %.4f $area] [format %.3f $clk_cap] [format %.1f [expr {$gate_arrival - $input_arrival}]] \
    [format %.1f $leaf_delay] [format %.1f [expr {$pin_arrival - $input_arrival}]] [format %.1f $pin_slew] \
    [format %.1f $driver_slew] [format %.2f $energy] $violations($chain)] "\t"]
}
