eco-2: hold ECO with port paths, SIGNOFF PASS
=============================================

eco-1 left one hold miss of 0.33 ps at FF, from the port ``scan_in[1]`` to
the scan input of ``u_equalizer.block[3][6]``. The flow read that path at
+18.3 ps. The difference is the reference register of the port delay: port
delays count from a register at the mean clock arrival, and at FF sign-off
picked ``u_ifft.u_pipeline.u_pair0_twiddle.partial_im[30]`` (arrival
145.8 ps) where the flow's two-corner session picked
``u_equalizer.coefficients_5[62]`` (164.4 ps). The hold ECO therefore gives
paths from input ports 20 ps more margin than the 8 ps of the others.

The ECO stage ran again from the routed database, so it holds eco-1's cells
and the new ones: 74 delay cells in all, detailed routing to 0 violations in
374 s, then fill and GDS. The pending rows of the hold miss were removed, and
the whole sign-off command ran with ``--record``::

  SIGNOFF PASS txdsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ==================================
figure                                  value
======================================  ==================================
setup slack, func, SS                   +34.5 ps
hold slack, func, FF / SS               +8.0 ps / +11.8 ps
hold slack, worst of both modes         +7.8 ps
setup slack, shift, SS                  +5.08 ns
placed cells (taps and fill aside)      51,205
standard-cell area                      7,013.2 um2
utilization                             56.8%
static IR drop VDD / VSS                2.91% / 2.21% (limit 3)
clock skew / latency (command's own)    48.3 ps / 247 ps
DRC violations                          0
power at the workload                   138.4 mW
======================================  ==================================

Not applicable, as the command reports: antenna (the kit has no antenna
rules), frozen, rebuilt, levels and faults (nothing configured for them) and
record (figures written, not compared). The SRAMs are LEF-only black boxes
with typical-only timing views, so their paths and power are estimates.

The project's own checks (``make checks``) on the same database all passed:
scan shift through the 8 chains, the four-state reset simulation, skew of
clk_dsp with clk_half of 54 ps at SS and 51 ps at FF with insertion at most
282 ps, 52.4% utilization at the floorplan, 18.4% SLVT, no signal wire on M1
outside cell pins, and 1,007 hold cells (the flow's 933 and the ECO's 74) at
1.42% of the standard-cell area. By clock pair, split into paths that start
or end at an SRAM pin (macro) and the rest (flop):

======================  ===============  ===============  ==================
launch to capture       macro paths      flop paths       share of cell area
======================  ===============  ===============  ==================
clk_dsp to clk_dsp      359, 36.6 um2    432, 42.2 um2    1.12%
clk_half to clk_dsp     0                4, 0.2 um2       0.00%
clk_half to clk_half    90, 9.2 um2      51, 4.2 um2      0.19%
clk_rx to clk_rx        33, 3.4 um2      35, 3.5 um2      0.10%
clk_apb to clk_apb      0                3, 0.3 um2       0.00%
======================  ===============  ===============  ==================

376 of the 1,007 cells sit on paths that end at a scan input.
