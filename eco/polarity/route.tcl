# ECO route of the nets that the netlist, spare and placement stages changed
source flow/load.tcl
set eco $::env(ECO_DIR)
load_design $eco/3_place.odb
set reports $eco/reports
file mkdir $reports
set block [ord::get_db_block]

proc read_names {file} {
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
      lappend names [lindex $line 0]
    }
  }
  close $channel
  return $names
}

# Recorded nets, and every signal net of a new cell
set nets [dict create]
foreach name [read_names $eco/records/eco_nets.txt] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
foreach record {eco_cells.txt spare_cells.txt} {
  foreach name [read_names $eco/records/$record] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] >= 0} {
        dict set nets [$net getName] $net
      }
    }
  }
}

# The incremental router sees only changes made inside its session, and a
# net that had no wire when the session began is routed only if it is made
# in the session. So each net loses its wire and is made again under its
# name with the same pins and type. A spare is dont_touch, which is lifted
# for that moment only.
proc hold_off {iterms} {
  set held [dict create]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![dict exists $held [$inst getName]]} {
      dict set held [$inst getName] [$inst isDoNotTouch]
    }
    $inst setDoNotTouch 0
  }
  return $held
}

proc restore {block held} {
  dict for {inst_name done} $held {
    [$block findInst $inst_name] setDoNotTouch $done
  }
}

global_route -start_incremental
dict for {name net} $nets {
  set iterms [$net getITerms]
  set held [hold_off $iterms]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set type [$net getSigType]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  restore $block $held
}
puts "nets routed again: [dict size $nets]"

set loose 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    incr loose
  }
}
if {$loose > 0} {
  error "$loose spare cells lost dont_touch"
}
global_route -end_incremental

detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
write_db $eco/4_route.odb
