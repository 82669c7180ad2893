# Setup ECO on the routed database: threshold-voltage swaps only
#
# Cells on the worst setup paths at SS take the SLVT flavour of the same
# cell. The flavours share their outline and pins, but the router must find
# the pins' access again, so the swapped cells' nets are routed again. Flops
# are left alone: swapping them as well gained 2.5 ps in run h58-2, whose
# ECO routing then stopped on a pin without an access point (DRT-1231), as
# it did without them until the delay cells were padded. Clock gates, the
# clock tree, delay cells and spares are left alone too. The hold ECO that
# follows sees the faster cells.
set setup_eco_margin $::env(SETUP_ECO_MARGIN_PS)
set setup_eco_passes 6
set setup_eco_swapped 0

proc slvt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|HB|TIE|BUFx12|DECAP|FILL|TAP)} $master_name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

for {set pass 1} {$pass <= $setup_eco_passes} {incr pass} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 \
      -slack_max $setup_eco_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin ne ""} {
        dict set candidates [$inst getName] [list $inst $twin]
      }
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name entry} $candidates {
    lassign $entry inst twin
    $inst swapMaster $twin
    incr setup_eco_swapped
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] >= 0 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set worst [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0] slack]
  puts [format "setup ECO pass %d: %d cells to SLVT, worst setup now %.1f ps" $pass [dict size $candidates] $worst]
}
puts "setup ECO: $setup_eco_swapped cells to SLVT"

# Slew and clock-leaf repair on the routed database
# Run h58-2's sign-off found one long net at 0.326 ns at SS (limit 0.32 ns)
# and one clk_dsp leaf of 11 sinks over 77 um at 62.7 ps of clock slew at TT
# (limit 60 ps). Electrical repair runs again here with a margin, and each
# leaf net longer than the bound gets a second leaf buffer, a sibling of
# its own on the same input net, for the sinks on its far side. The new and
# resized cells are legalized with every other cell locked, and the changed
# nets are routed again in this session.
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

repair_design -slew_margin 12

set leaf_bound_um 60.0
set units [$block getDbUnitsPerMicron]
set leaf_split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y [$iterm getInst] $iterm]
    }
  }
  if {[llength $sinks] < 4} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  if {$span <= $leaf_bound_um} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set sinks [lsort -real -index 0 $sinks]
  set half [expr {[llength $sinks] / 2}]
  set west [lrange $sinks 0 [expr {$half - 1}]]
  set east [lrange $sinks $half end]
  set west_x [expr {[tcl::mathop::+ {*}[lmap sink $west {lindex $sink 0}]] / [llength $west]}]
  set east_x [expr {[tcl::mathop::+ {*}[lmap sink $east {lindex $sink 0}]] / [llength $east]}]
  set far [expr {abs($east_x - $driver_x) > abs($west_x - $driver_x) ? $east : $west}]
  set far_x [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 0}]] / [llength $far]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / [llength $far]}]
  incr leaf_split
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_eco_leaf_$leaf_split]
  $buffer setLocation [expr {int($far_x)}] [expr {int($far_y)}]
  $buffer setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block clknet_eco_leaf_$leaf_split]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$buffer findITerm Y] connect $far_net
  foreach sink $far {
    [lindex $sink 3] connect $far_net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts [format "leaf %s: %d sinks over %.1f um, %d of them on %s" [$net getName] [llength $sinks] $span \
    [llength $far] [$buffer getName]]
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] >= 0 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_connect
puts "slew and leaf repair: [llength $changed] cells new or resized, $leaf_split leaves split"
