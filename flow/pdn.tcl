# Power grid, with the block's supply pins on M9
source flow/load.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(FLOW_DIR)/3_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run along the strip, so M7 straps across them join the
# two. Stacked vias from M5 to M8 left M6 pads taller than the deck allows
# (M6.W.2). The deck wants V6 to V8 cuts further apart than pdngen's
# default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply bars
# Each SRAM's 3 mW reaches the M6 straps along these, so they are wide. At
# 0.12 um the drop along them was 60 mV at the small SRAMs.
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.504 -spacing 0.192 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The 32x46 register files are 6.08 um wide, so the grid above crosses them
# with only two straps a rail, and the drop at them was 24 mV against under
# 10 mV everywhere else. At a pitch of 1.44 um four straps a rail cross
# them, which halves the current in each.
define_pdn_grid -name sram_narrow -macro -cells {fakeregfile_32x46} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_narrow -layer M5 -width 0.504 -spacing 0.192 -pitch 1.44 -offset 1.0
add_pdn_connect -grid sram_narrow -layers {M4 M5}
add_pdn_connect -grid sram_narrow -layers {M5 M6}


# A build may name a script that adds to these grids (PDN_HOOK, the 28 GBd
# grade's straps over the narrow register files); releases 1.0 to 2.0 leave
# it unset.
if {[info exists ::env(PDN_HOOK)] && $::env(PDN_HOOK) ne ""} {
  source $::env(PDN_HOOK)
}
pdngen

# The kit gives M8 and M9 no resistance, which the drop analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Every supply pin on its net, and both nets joined from their pins
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_DIR)/4_pdn.odb
