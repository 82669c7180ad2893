# Fan-out buffers and inverters behind an SRAM that drive only its pins,
# moved to the side that its pins face
#
# Repair places a fan-out buffer next to its driver, so the write-mask
# buffers of reorder bank 0 landed behind the macro and each of their wires
# crossed it (floorplan check on run grade28-2: 120 of the macro's cells
# behind it, 116 in front). Each such cell goes to the pin edge, beyond the
# halo, at the mean height of its loads, when it drives at least four of
# them. Detailed placement legalizes it.
set block [ord::get_db_block]
set halo 2.0
set fanout 4
set moved 0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set drivers [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]] || [$cell isFixed] || [$cell isDoNotTouch]} {
      continue
    }
    dict set drivers [$cell getName] $cell
  }

  dict for {name cell} $drivers {
    set heights {}
    set only_macro 1
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[$iterm getInst] ne $macro} {
        set only_macro 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend heights $y
    }
    if {!$only_macro || [llength $heights] == 0} {
      continue
    }
    set y [expr {int([tcl::mathop::+ {*}$heights] / [llength $heights])}]
    set margin [expr {int(($halo + 0.5) * [$block getDbUnitsPerMicron])}]
    if {$orient eq "MY"} {
      set x [expr {[$box xMax] + $margin}]
    } else {
      set x [expr {[$box xMin] - $margin - [[$cell getMaster] getWidth]}]
    }
    lassign [$cell getLocation] old_x old_y
    set behind [expr {$orient eq "MY" ? $old_x < [$box xMin] : $old_x > [$box xMax]}]
    if {!$behind || [llength $heights] < $fanout} {
      continue
    }
    $cell setLocation $x $y
    incr moved
    puts [format "%s (%s) to the pin side of %s, %.1f um" $name [[$cell getMaster] getName] [$macro getName] \
      [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]]
  }
}
puts "macro buffers moved: $moved"
