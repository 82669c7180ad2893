# ECO route of the nets that the spare stage rewired
source flow/load.tcl
set eco $::env(ECO_DIR)
load_design $eco/2_spares.odb
set reports $eco/reports
file mkdir $reports
set block [ord::get_db_block]

set nets [dict create]
set channel [open $eco/records/eco_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the spare stage is not in the database"
  }
  dict set nets $name $net
}
close $channel

# The incremental router sees only changes made inside its session, so each
# net loses its wire and is made again under its name with the same pins
# and type. The spares are dont_touch, which is lifted for that moment only.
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

global_route -start_incremental
set wired 0
dict for {name net} $nets {
  set iterms [$net getITerms]
  set held [hold_off $iterms]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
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
  dict for {inst_name done} $held {
    [$block findInst $inst_name] setDoNotTouch $done
  }
}
puts "nets routed again: [dict size $nets], $wired of them with wires"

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
write_db $eco/3_route.odb
