# Well taps and end caps
set_thread_count $::env(NUM_THREADS)
read_db $::env(FLOW_DIR)/2_floorplan.odb

# Rows within the halo around each macro are cut, so that no short row is
# left beside a macro without a tap.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 2.0 \
  -halo_width_y 2.0

write_db $::env(FLOW_DIR)/3_taps.odb
