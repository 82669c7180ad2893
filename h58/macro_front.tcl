# Cells on an SRAM's signal pins that lie behind it, moved to its pin side
#
# 2.1's step for fan-out buffers runs first. In the lower strip, global
# placement also left the coefficient registers and write-data buffers of
# equalizer bank 1 behind their macro (floorplan check on run h58-1: 43 of
# the macro's cells behind it, 40 in front), each with a wire around the
# macro to a pin on its far side. Each such cell goes to the pin edge, beyond
# the halo, at its own height, and detailed placement legalizes it.
source grade28/macro_buffers.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set margin [expr {int(($halo + 0.5) * $units)}]
set moved_front 0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_east [expr {[$macro getOrient] eq "MY"}]
  set cells [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $macro || [[$cell getMaster] isBlock] || [$cell isFixed] || [$cell isDoNotTouch]} {
        continue
      }
      dict set cells [$cell getName] $cell
    }
  }

  dict for {name cell} $cells {
    set cell_box [$cell getBBox]
    set middle [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    if {$pins_east ? $middle >= [$box xMin] : $middle <= [$box xMax]} {
      continue
    }
    lassign [$cell getLocation] old_x y
    if {$pins_east} {
      set x [expr {[$box xMax] + $margin}]
    } else {
      set x [expr {[$box xMin] - $margin - [[$cell getMaster] getWidth]}]
    }
    $cell setLocation $x $y
    incr moved_front
    puts [format "%s (%s) to the pin side of %s, %.1f um" $name [[$cell getMaster] getName] [$macro getName] \
      [expr {abs($x - $old_x) / double($units)}]]
  }
}
puts "cells moved to an SRAM's pin side: $moved_front"
