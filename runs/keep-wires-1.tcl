# Experiment (F6): ECO route that keeps the existing wires of each touched net.
# Each pin of a touched net is disconnected and connected again inside the
# incremental session, so that the global router sees the net changed, but
# neither the net nor its wire is destroyed.
source flow/load.tcl
set eco $::env(ECO_DIR)
set out $::env(F6_DIR)
load_design $eco/2_spares.odb
set block [ord::get_db_block]
set names [split [string trim [read [open $eco/records/eco_nets.txt]]] "\n"]
global_route -start_incremental
set kept 0
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { incr kept }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set dt [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $dt
  }
}
puts "nets touched: [llength $names], $kept with wires kept"
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1
write_db $out/3_route.odb
write_def $out/3_route.def
