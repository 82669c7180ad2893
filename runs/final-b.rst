final-b: the whole sign-off run on the rebuilt design
=====================================================

The design was rebuilt from synthesis with every fix of route-2 and final-a:
register arrays synthesized one flop per element, the narrow-SRAM power grid
and SRAM clock pins hung only on ungated leaves. ``make gds`` took about 35
minutes at 8 threads. The whole sign-off command ran with ``--record``.

Verdict: SIGNOFF FAIL, with 27 checks passed and one failed::

  FAIL  slack        40 of 42 items passed
        fail hold/func/FF: -0.003664 ns (at least 0), u_assembly.half_phase$_SDFF_PP0_/QN to u_assembly.phase_sample$_DFF_P_/D; 2 of 12926 endpoints miss, by 0.00399 ns in all
        fail hold/shift/FF: -0.003664 ns (at least 0), u_assembly.half_phase$_SDFF_PP0_/QN to u_assembly.phase_sample$_DFF_P_/D; 2 of 12925 endpoints miss, by 0.00399 ns in all

The failing path is the clk_half phase flop sampled on clk_dsp, a
single-cycle crossing with the same launch and capture edge for hold. The
flow's own timing after fill showed it too (-3.7 ps at FF, one endpoint), so
the flow's hold repair before routing left it within its 8 ps margin and
routing took the rest.

Figures of the run
------------------

======================================  ==================================
figure                                  value
======================================  ==================================
setup slack, func, SS                   +34.6 ps
hold slack, func, SS / FF               +10.1 ps / -3.7 ps
setup slack, shift, SS                  +5.08 ns
placed cells (taps and fill aside)      51,131
standard-cell area                      7,008.9 um2
utilization                             56.8%
clock skew / latency (command's own)    48.3 ps / 247 ps
clock slew                              29.1 ps
static IR drop VDD / VSS                2.91% / 2.21% (limit 3)
DRC violations, router violations       0, 0
power at the workload                   138.4 mW
crossings                               518, all with a listed scheme
mutants                                 28 of 30, 20 of 20 in control
coverage                                100% of lines and branches
======================================  ==================================

The drop at the 32x46 register files fell from 24.2 mV (route-2) to 20.4 mV
with four straps a rail over them, which brought VDD under 3%.

The project's own checks (``make checks``) on the same database all passed:
scan shift through the 8 chains (1095, 1095, 1096, 1095, 1096, 381, 96 and
123 flops), the four-state reset simulation, skew of clk_dsp with clk_half of
54 ps at SS and 51 ps at FF with insertion at most 282 ps, 52.4% utilization
at the floorplan, 933 hold cells at 1.36% of the standard-cell area, 18.4%
SLVT and no signal wire on M1 outside cell pins.

Hold cells by clock pair, split into paths that start or end at an SRAM pin
(macro) and the rest (flop), from ``build/checks/hold_cells/by_clock_pair.txt``:

======================  ===============  ===============  ==================
launch to capture       macro paths      flop paths       share of cell area
======================  ===============  ===============  ==================
clk_dsp to clk_dsp      357, 36.4 um2    389, 39.7 um2    1.09%
clk_half to clk_half    90, 9.2 um2      29, 3.0 um2      0.17%
clk_rx to clk_rx        33, 3.4 um2      33, 3.4 um2      0.10%
clk_apb to clk_apb      0                2, 0.2 um2       0.00%
======================  ===============  ===============  ==================

338 of the 933 cells sit on paths that end at a scan input. No hold cell sits
on a path between clk_half and clk_dsp.
