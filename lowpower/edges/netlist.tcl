# Netlist of a final database for the edge-count simulation
read_db $::env(EDGES_ODB)

# Cells without signal pins (taps, fill, decap) have no model. They leave
# this session's copy only, and the database is not written.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "edges: $removed cells without signal pins left out"

write_verilog $::env(EDGES_NETLIST)
