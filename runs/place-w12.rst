place-w12: the full design through detailed placement
======================================================

``make place`` at 8 threads in 9.7 minutes: floorplan, taps, power grid, scan
swap (6,077 flops to SDFH), global placement, chain stitching by location,
repair_design and detailed placement. Core 291.60 x 64.80 um, die 295.92 x
69.12 um, 52.1% utilization at the floorplan and 55% after placement.

Slack by path group (``build/flow/reports/slack_by_group.txt``):

==========  ======  ==========  ==============================
group       corner  worst (ps)  total (ps), failing endpoints
==========  ======  ==========  ==============================
clk_dsp     SS max  46.1        0
clk_half    SS max  296.3       0
clk_rx      SS max  477.7       0
clk_apb     SS max  3,040.7     0
max delay   SS max  448.5       0
clk_dsp     FF min  -11.3       -683.8, 136
clk_half    FF min  -9.5        -260.6, 62
clk_rx      FF min  -8.8        -81.5, 21
clk_apb     FF min  15.5        0
==========  ======  ==========  ==============================

The worst setup paths are in the equalizer's byte products
(``u_equalizer.sample`` to ``u_equalizer.low_6``, +46.1 ps, and
``high_byte_6`` to ``high_7``, +47.7 ps), so the split of each 16-bit
coefficient into two byte products carries the clock with little to spare.
The worst paths of the other groups are port paths with large slack.

Hold was not repaired at this stage, because ideal clocks show none of the
skew that it has to cover. The misses are small (about 10 ps) and sit on
short register-to-register and SRAM input paths.

Global routing as an estimate gave 0 overflow at 15.3% of the resources.
SLVT is 16.5% of the cells. 1,859 repair buffers were added (186 um2).

Placed cells: 52,628, of which 3,460 are taps and 14 are macros, so 49,168
by the sign-off command's count.
