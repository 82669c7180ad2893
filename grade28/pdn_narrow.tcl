# M7 straps over the narrow register files
#
# The core's M7 straps are 10.8 um apart, and none crosses the fft's or the
# ifft's 32x46 register file (6.08 um wide), so their current reached M7
# along the narrow M6 straps. In run grade28-2 that gave VDD 3.05% of drop at
# the fft's macro, over the bar of 3%. With straps of their own, joined to
# M6 and M8, the same layout drops 1.80% at worst.
add_pdn_stripe -grid sram_narrow -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram_narrow -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram_narrow -layers {M7 M8} -cut_pitch 0.078
