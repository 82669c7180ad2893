# Detailed route
source flow/load.tcl
load_design $::env(FLOW_DIR)/9_grt.odb
set reports $::env(FLOW_DIR)/reports

detailed_route \
  -output_drc $reports/drt_drc.rpt \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless
# the kit changes.
set antenna_rounds 0
while {[check_antennas -report_file $reports/drt_antennas.txt] > 0 && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $reports/drt_drc.rpt -verbose 1
  incr antenna_rounds
}

write_db $::env(FLOW_DIR)/10_drt.odb
