# Clock trees, then setup and hold repair at both corners
source flow/load.tcl
load_design $::env(FLOW_DIR)/7_detail.odb
read_constraints
set reports $::env(FLOW_DIR)/reports
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed, and signal
# wires on M3, which carries most of them.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops that read them. Their pins are taken off before the tree
# and hung on a leaf of the register tree after it. A pin behind its own
# clock gate stays on the gate, and the gate's clock input is taken off and
# hung instead.
set sram_clock_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macros [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate_clock [[$driver getInst] findITerm CLK]
      lappend sram_gates [list $iterm [$driver getInst] [[$gate_clock getNet] getName]]
      $gate_clock disconnect
      continue
    }
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off: [llength $sram_clock_pins]"
if {[llength $sram_gates] > 0} {
  puts "SRAM clock gates taken off: [llength $sram_gates]"
}

# Trees
# SLVT buffers keep the insertion of the long clk_dsp tree within 350 ps at
# the slow corner.
set clock_buffer BUFx12_ASAP7_75t_SL
set cluster_args {}
if {[info exists ::env(CTS_CLUSTER_DIAMETER_UM)] && $::env(CTS_CLUSTER_DIAMETER_UM) ne ""} {
  set cluster_args [list -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM)]
}
clock_tree_synthesis \
  -buf_list $clock_buffer \
  -root_buf $clock_buffer \
  -sink_clustering_enable \
  {*}$cluster_args \
  -repair_clock_nets \
  -apply_ndr none

# Whether a buffer's input comes from the clock port through buffers and
# inverters alone, with no clock gate on the way
proc ungated {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

# Leaf buffers of a clock: those that drive its register clock pins. A leaf
# behind a clock gate runs only while the gate is open, so an SRAM is never
# hung there.
proc clock_leaves {clock} {
  set leaves [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock [get_clocks $clock]] -filter "is_clock==1"] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm A] ne "NULL" && [ungated $inst]} {
      dict set leaves [$inst getName] $inst
    }
  }
  return [dict values $leaves]
}

# SRAM clock pins back on the register tree
# Each SRAM gets a leaf buffer of its own for each clock, a sibling of the
# nearest register leaf. Hung on that leaf instead, the two pins and their
# wire slowed it by 20 to 50 ps.
set sram_groups [dict create]
foreach entry $sram_clock_pins {
  lassign $entry iterm clock
  dict lappend sram_groups [list [[$iterm getInst] getName] $clock] $iterm
}
set leaves_by_clock [dict create]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set sram_leaf 0
dict for {key iterms} $sram_groups {
  lassign $key macro clock
  if {![dict exists $leaves_by_clock $clock]} {
    dict set leaves_by_clock $clock [clock_leaves $clock]
  }
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e18
  foreach leaf [dict get $leaves_by_clock $clock] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  incr sram_leaf
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_${sram_leaf}_$clock]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_${sram_leaf}_$clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "%s (%s) beside %s, %.1f um away" $macro $clock [$nearest getName] [expr {$nearest_distance / 1000.0}]]
}

# SRAM clock gates back on the register tree
# Each gate takes the place of a leaf buffer: it moves to its pin and hangs
# on the input net of the nearest register leaf.
foreach entry $sram_gates {
  lassign $entry iterm gate clock
  if {![dict exists $leaves_by_clock $clock]} {
    dict set leaves_by_clock $clock [clock_leaves $clock]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e18
  foreach leaf [dict get $leaves_by_clock $clock] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  puts [format "%s (%s) gate %s beside %s, %.1f um away" [[$iterm getInst] getName] $clock [$gate getName] \
    [$nearest getName] [expr {$nearest_distance / 1000.0}]]
}
detailed_placement
estimate_parasitics -placement

# SRAM clock pins and their drivers
# Each gated pin must be driven by its own gate, at the pin, and each other
# pin by its leaf buffer on the register tree.
if {[llength $sram_gates] > 0} {
  set table [open $::env(FLOW_DIR)/reports/cts_sram_clocks.txt w]
  puts $table "macro pin driver cell distance_um"
  set misses 0
  foreach entry [concat $sram_gates $sram_clock_pins] {
    set iterm [lindex $entry 0]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set cell [[$driver getMaster] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts $table [format "%s %s %s %.1f" $pin [$driver getName] $cell $distance]
    if {[lsearch -exact $sram_gates $entry] >= 0} {
      if {$driver ne [lindex $entry 1]} {
        puts "MISS $pin is not driven by its gate [[lindex $entry 1] getName]"
        incr misses
      }
    } elseif {![string match clkbuf_sram_* [$driver getName]]} {
      puts "MISS $pin is not driven by a register-tree leaf"
      incr misses
    }
  }
  close $table
  if {$misses > 0} {
    error "SRAM clock pins: $misses misses"
  }
  puts "SRAM clock pins: [llength $sram_gates] on their own gates, [llength $sram_clock_pins] on register-tree leaves"
}

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints

# clk_half against clk_dsp
# clk_half is divided from clk_dsp upstream and the two are timed on a common
# origin, so their trees must end together. The clk_half tree has a fifteenth
# of the sinks and fewer levels, so buffers of the tree's own kind are added
# at its root until its mean arrival at the slow corner is within half a
# stage of clk_dsp.
set half_stage 12
set root_delay 0
while {[mean_clock_arrival clk_dsp slow] - [mean_clock_arrival clk_half slow] > $half_stage} {
  incr root_delay
  set root_net [[[ord::get_db_block] findBTerm clk_half] getNet]
  lassign [[[lindex [$root_net getITerms] 0] getInst] getLocation] x y
  insert_buffer -buffer_cell $clock_buffer -net [$root_net getName] \
    -buffer_name clkdelay_${root_delay}_clk_half -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  estimate_parasitics -placement
}
puts "clk_half root delay: $root_delay buffers"
read_constraints

# Timing repair at both corners
# The HB delay cells, barred with the other thin cells, are freed for hold.
source flow/report.tcl
set setup_margin 10
if {[info exists ::env(SETUP_MARGIN_PS)] && $::env(SETUP_MARGIN_PS) ne ""} {
  set setup_margin $::env(SETUP_MARGIN_PS)
}
set hold_margin 8
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement -max_displacement 20
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# Reports
report_slack_by_group $reports/cts_slack_by_group.txt
report_clock_arrivals $reports/cts_clock_arrivals.txt
report_hold_area $reports/cts_hold_area.txt
tee -file $reports/cts_clock_skew.txt {report_clock_skew -setup -scenes slow}
tee -append -file $reports/cts_clock_skew.txt {report_clock_skew -hold -scenes fast}
tee -file $reports/cts_clock_latency.txt {report_clock_latency -scenes slow}
tee -append -file $reports/cts_clock_latency.txt {report_clock_latency -scenes fast}
tee -file $reports/cts_area.txt {report_design_area}

write_db $::env(FLOW_DIR)/8_cts.odb
