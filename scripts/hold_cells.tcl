# Hold-fixing cells against the standard-cell area, by clock pair and path kind
set limit 0.10
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set odb $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF_DIR)/FF.spef
set report $::env(CHECK_REPORT)

if {![file exists $odb]} {
  puts "MISS hold_cells: $odb does not exist"
  exit 1
}

foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_${date}.lib*]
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

# scan_en is left free, as in the flow's hold repair, so that the shift
# paths through hold cells are found as well.
unset_case_analysis [get_ports scan_en]

if {[file exists $spef] && [file mtime $spef] > [file mtime $odb]} {
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

# Spare cells: dont_touch, every input on a tie cell's net, no output used
proc is_tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match CORE_TIE* [[[$iterm getInst] getMaster] getType]]} {
      return 1
    }
  }
  return 0
}

proc is_spare {inst} {
  if {![$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ![is_tied $net]} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

# A tie cell that feeds nothing but spares belongs to their group.
proc is_spare_tie {inst spares} {
  if {![string match CORE_TIE* [[$inst getMaster] getType]]} {
    return 0
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        if {![dict exists $spares [[$load getInst] getName]]} {
          return 0
        }
        incr loads
      }
    }
  }
  return [expr {$loads > 0}]
}

# Used spares of a metal-only ECO, one per line with its reason, count as
# logic. Each must be wired in: no input tied or open, and a load on its output.
proc use_fault {inst} {
  set driven 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [is_tied $net])} {
      return "its [[$iterm getMTerm] getName] pin is tied or on no net"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        set driven 1
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set driven 1
        }
      }
    }
  }
  return [expr {$driven ? "" : "its output drives nothing"}]
}

set used_spares [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set used_list $::env(USED_SPARES)
  if {![file isfile $used_list]} {
    puts "MISS hold_cells: the list of used spares $used_list does not exist"
    exit 1
  }
  set stream [open $used_list]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(spare_\S+)\s+(.*[A-Za-z]{2}.*)$} $line -> name reason] || [dict exists $used_spares $name]} {
      puts "MISS hold_cells: line $number of $used_list is not a new spare's name followed by its reason"
      exit 1
    }
    dict set used_spares $name $reason
  }
  close $stream
}
foreach name [dict keys $used_spares] {
  set inst [[ord::get_db_block] findInst $name]
  set fault [expr {$inst eq "NULL" ? "the block has no such cell" : [use_fault $inst]}]
  if {$fault ne ""} {
    puts "MISS hold_cells: $name is listed as a used spare, but $fault"
    exit 1
  }
}

set spares [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $used_spares [$inst getName]] && [is_spare $inst]} {
    dict set spares [$inst getName] 1
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_spare_tie $inst $spares]} {
    dict set spares [$inst getName] 1
  }
}

# Hold cells are the buffers that repair_timing -hold inserts, which it names
# hold followed by a number, and the delay cells of the hold ECO, named
# eco_hold_ and a number, or eco_polarity_hold_ and a number in the repair
# of release 1.1. Taps, fill and decap cells are not counted as
# standard-cell area. Spare cells and their tie cells are left out of it as
# well, so that spares never dilute the hold share.
set cell_area 0
set spare_area 0
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch -exact {CORE_WELLTAP CORE_SPACER} [$master getType]] >= 0} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[dict exists $spares [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(hold\d+|eco_hold_\d+|eco_polarity_hold_\d+)$} [$inst getName]]} {
    lappend hold_cells [list [$inst getName] $area]
  }
}
if {$cell_area == 0} {
  puts "MISS hold_cells: the database has no standard cells"
  exit 1
}

# Each cell counts once, on the worst hold path through it at the fast
# corner. A cell on no timed path is listed under none, with the flop paths.
proc is_macro {point} {
  set cell [get_cells -quiet -of_objects [get_pins -quiet [get_full_name $point]]]
  return [expr {$cell ne "" && [string match fake* [get_property $cell ref_name]]}]
}

set hold_area 0
set scan_cells 0
set table [dict create]
foreach entry $hold_cells {
  lassign $entry name area
  set hold_area [expr {$hold_area + $area}]
  set path [lindex [find_timing_paths -through [get_pins -of_objects [get_cells $name] -filter "direction==output"] \
    -path_delay min -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    set key none
    set kind flop
  } else {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key "[get_name [get_property $path startpoint_clock]] -> [get_name [get_property $path endpoint_clock]]"
    set kind [expr {[is_macro $start] || [is_macro $end] ? "macro" : "flop"}]
    if {[string match */SI [get_full_name $end]]} {
      incr scan_cells
    }
  }
  if {![dict exists $table $key]} {
    dict set table $key {macro_count 0 macro_area 0 flop_count 0 flop_area 0}
  }
  dict with table $key {
    incr ${kind}_count
    set ${kind}_area [expr {[set ${kind}_area] + $area}]
  }
}

# Report
set out [open $report w]
puts $out [format "%-22s %7s %10s %7s %10s %9s" "launch -> capture" "macro" "macro um2" "flop" "flop um2" "share %"]
foreach key [lsort [dict keys $table]] {
  dict with table $key {
    puts $out [format "%-22s %7d %10.2f %7d %10.2f %9.2f" $key $macro_count $macro_area $flop_count $flop_area \
      [expr {100 * ($macro_area + $flop_area) / $cell_area}]]
  }
}
set spare_text ""
if {[dict size $spares] > 0} {
  set spare_text [format ", %d spare cells of %.1f um2 counted apart" [dict size $spares] $spare_area]
}
if {[dict size $used_spares] > 0} {
  append spare_text [format ", %d used spares counted as logic" [dict size $used_spares]]
}
puts $out [format "%d hold cells, %d of them on paths that end at a scan input, standard-cell area %.1f um2%s, %s" \
  [llength $hold_cells] $scan_cells $cell_area $spare_text $parasitics]
close $out
puts [exec cat $report]

set share [expr {$hold_area / $cell_area}]
set verdict [expr {$share < $limit ? "PASS" : "MISS"}]
puts [format "%s hold_cells: %d cells, %.1f um2, %.2f%% of the standard-cell area (limit under %.0f%%)%s, %s" \
  $verdict [llength $hold_cells] $hold_area [expr {100 * $share}] [expr {100 * $limit}] $spare_text $report]
exit [expr {$verdict eq "MISS"}]
