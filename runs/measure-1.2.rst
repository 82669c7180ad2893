measure-1.2: duty of every SRAM port and the power of release 1.2
==================================================================

Release 2.0 gates each idle SRAM clock pin, and its power is judged against
two figures taken from 1.2 before any RTL changes: the duty of each SRAM
port over the workload and the ideal power that follows from it. We
counted both on the 1.2 RTL with the locked bench and read the power from
the 1.2 sign-off.

Commands, from the checkout's root::

  make lowpower-measure MEASURE_SIGNOFF=<release-1.2 build>/signoff/txdsp-swapdone
  make edges-netlist ODB=<release-1.2 build>/eco/swapdone/final.odb

``<release-1.2 build>`` is the ``build/`` folder of the release-1.2 run. In
this checkout, ``build/signoff/txdsp-swapdone`` (``power/instances.tsv``,
``power/macro*.lib``) and ``build/eco/swapdone/final.odb`` have the same
checksums, and ``measure.py`` gives the same tables from either. The first
target builds the 1.2 patched RTL (``build/eco/swapdone/src``) with
Verilator 5.046 under the bench ``txdsp_tb``, one simulation thread,
``--x-initial unique --x-assign unique``, and runs it as the sign-off's
activity run does::

  bench +verilator+seed+1 +test=workload +cases=build/eco/swapdone/src/tests/cases +period_ns=0.96

The SRAM models are replaced by ``lowpower/edges/*.sv``. These have the same
function as ``macros/*.sv``, and the build compares the two texts. They also
count, for each clock pin, its rising edges, the rising edges of each bench
clock (``txdsp_tb.clk_dsp``, ``clk_half``, ``clk_rx``) on which the port's
enable pin is high, and the toggles of the port's other inputs. A toggle
counts towards the reference edge that takes it in. The bench printed
``BENCH PASS`` and stopped at 6,496.21 ns, the sign-off's ``workload_ns``
(6,767 clk_dsp edges). Build and run took 96 s.
``lowpower/edges/measure.py`` then wrote the tables quoted below into
``build/lowpower/edges/measure-1.2.rst``.

Energy in the SRAM views
------------------------

All five views (``power/macro0.lib`` to ``macro4.lib``) give 1.345 pJ as
``rise_power`` and as ``fall_power`` on every clock pin (``clk``, ``wclk``,
``rclk``), so a clock cycle costs 2.69 pJ at each pin, with or without an
access. They give 0.013 pJ for each rise and each fall on every input pin
and bus. The plan's 1.345 pJ per edge is confirmed.

The plan's 0.013 pJ per input transition needs a correction. The sign-off's
power figure charges it only on the single-bit pins (``ce_in``, ``we_in``,
``wen_in``, ``ren_in``). We checked this by rebuilding each SRAM's internal
power from our counts: 2 x 1.345 pJ for each pin edge plus 0.013 pJ for each
transition on a single-bit pin. Every instance matches to within 0.43 uW.
That is one falling edge fewer per clock pin in the sign-off's count
(1.345 pJ / 6,496 ns = 0.21 uW). The bus pins' transitions would have added
0.8 to 415 uW per instance (1.96 mW in all), and none of that is in the
figures:

==================================================================  =============  ==========================  ===============  ======================  ==================
instance                                                            internal (mW)  edges and single-bit (mW)   difference (uW)  bus-pin transitions     at 0.013 pJ (uW)
==================================================================  =============  ==========================  ===============  ======================  ==================
u_assembly.u_buffer_x.u_macro                                              4.2075                      4.2079            -0.43                   23944                47.9
u_equalizer.g_bank[0].u_coefficients.u_macro                               2.8029                      2.8032            -0.21                   12269                24.6
u_equalizer.g_bank[1].u_coefficients.u_macro                               2.8019                      2.8021            -0.21                    4141                 8.3
u_feedback.u_fifo.u_messages.u_macro                                       4.9041                      4.9043            -0.21                    7229                14.5
u_ifft.u_pipeline.u_pair0_first.u_line.g_macro.g_64.u_ram.u_macro          5.6038                      5.6043            -0.43                  107516               215.2
u_mapper.u_pilot_ram.u_macro                                               1.4014                      1.4016            -0.21                     414                 0.8
u_output_stage.u_ram_x.u_macro                                             5.6122                      5.6126            -0.43                   89738               179.6
u_reorder.g_macro[0].u_bins.u_macro                                        5.6202                      5.6207            -0.43                  207540               415.3
==================================================================  =============  ==========================  ===============  ======================  ==================

The other six instances look the same (the full table is in the generated
file). The same check also shows that the RTL counts reproduce the
netlist activity that the sign-off used.

Duty
----

==================================================================  ====  ========  =====  ========  ========  ==============================
instance                                                            pin   clock     edges  accesses  duty (%)  clock power of idle edges (mW)
==================================================================  ====  ========  =====  ========  ========  ==============================
u_mapper.u_pilot_ram.u_macro                                        clk   clk_half   3384       169       5.0                           1.331
u_assembly.u_buffer_x.u_macro                                       wclk  clk_half   3384      1024      30.3                           0.977
u_assembly.u_buffer_x.u_macro                                       rclk  clk_dsp    6767      1024      15.1                           2.378
u_assembly.u_buffer_y.u_macro                                       wclk  clk_half   3384      1024      30.3                           0.977
u_assembly.u_buffer_y.u_macro                                       rclk  clk_dsp    6767      1024      15.1                           2.378
u_fft.u_pipeline.u_pair0_first.u_line.g_macro.g_64.u_ram.u_macro    wclk  clk_dsp    6767      6767     100.0                           0.000
u_fft.u_pipeline.u_pair0_first.u_line.g_macro.g_64.u_ram.u_macro    rclk  clk_dsp    6767      6767     100.0                           0.000
u_fft.u_pipeline.u_pair0_second.u_line.g_macro.g_32.u_ram.u_macro   wclk  clk_dsp    6767      6767     100.0                           0.000
u_fft.u_pipeline.u_pair0_second.u_line.g_macro.g_32.u_ram.u_macro   rclk  clk_dsp    6767      6767     100.0                           0.000
u_reorder.g_macro[0].u_bins.u_macro                                 wclk  clk_dsp    6767      2048      30.3                           1.954
u_reorder.g_macro[0].u_bins.u_macro                                 rclk  clk_dsp    6767      2048      30.3                           1.954
u_reorder.g_macro[1].u_bins.u_macro                                 wclk  clk_dsp    6767      2048      30.3                           1.954
u_reorder.g_macro[1].u_bins.u_macro                                 rclk  clk_dsp    6767      2048      30.3                           1.954
u_equalizer.g_bank[0].u_coefficients.u_macro                        clk   clk_dsp    6767      4224      62.4                           1.053
u_equalizer.g_bank[1].u_coefficients.u_macro                        clk   clk_dsp    6767         0       0.0                           2.802
u_feedback.u_fifo.u_messages.u_macro                                wclk  clk_rx     5075       512      10.1                           1.889
u_feedback.u_fifo.u_messages.u_macro                                rclk  clk_dsp    6767       512       7.6                           2.590
u_ifft.u_pipeline.u_pair0_first.u_line.g_macro.g_64.u_ram.u_macro   wclk  clk_dsp    6767      6767     100.0                           0.000
u_ifft.u_pipeline.u_pair0_first.u_line.g_macro.g_64.u_ram.u_macro   rclk  clk_dsp    6767      6767     100.0                           0.000
u_ifft.u_pipeline.u_pair0_second.u_line.g_macro.g_32.u_ram.u_macro  wclk  clk_dsp    6767      6767     100.0                           0.000
u_ifft.u_pipeline.u_pair0_second.u_line.g_macro.g_32.u_ram.u_macro  rclk  clk_dsp    6767      6767     100.0                           0.000
u_output_stage.u_ram_x.u_macro                                      wclk  clk_dsp    6767      2048      30.3                           1.954
u_output_stage.u_ram_x.u_macro                                      rclk  clk_dsp    6767      1760      26.0                           2.073
u_output_stage.u_ram_y.u_macro                                      wclk  clk_dsp    6767      2048      30.3                           1.954
u_output_stage.u_ram_y.u_macro                                      rclk  clk_dsp    6767      1760      26.0                           2.073
total                                                                                                                                  32.248
==================================================================  ====  ========  =====  ========  ========  ==============================

Edges are the rising edges of the pin's own clock over the run, and an
access is such an edge with the port's enable pin high. The counts confirm
the clock of every pin: each pin has exactly as many edges as the clock
listed, all of them on that clock's edges. The 17 pins that 2.0 gates see
25,321 accesses in 103,198 edges (24.5%). The shadow coefficient bank is
never accessed in this workload, and the pilot RAM only on 5% of its
clk_half edges. The delay lines access on every edge.

Power by group and by SRAM
--------------------------

============================  ================  =========  ==================  =====================
group                         report.json (mW)  instances  instances.tsv (mW)  of which leakage (mW)
============================  ================  =========  ==================  =====================
SRAM, the views' power                                 14              67.082                  1.805
SRAM, power.macro_mw                                   14              42.000
SRAM, together                         109.082                        109.082
clock network                            7.811        973               7.809                  0.023
registers                               10.477       6150              10.477                  0.016
logic                                   11.080     266926              11.082                  0.097
total                                  138.449     274063             138.449                  1.941
============================  ================  =========  ==================  =====================

The instances in ``instances.tsv`` add up to 96.449 mW. The 42.000 mW that
is missing is the specification's ``power.macro_mw`` of 3.0 mW per SRAM,
which the sign-off adds to each instance. The limits file introduces it as
the drop analysis's figure, but it is also part of ``macro_power_mw`` and
``power_mw``. So the 109.1 mW that the plan gives for the SRAMs is 67.1 mW of
view power plus this 42.0 mW. No change of activity moves the 42.0 mW. Of the
67.1 mW, the clock pins take 65.15 mW, the single-bit inputs 0.06 mW, the
outputs' switching 0.07 mW and leakage 1.80 mW. Clock network, registers and
logic are told apart by cell and instance name. That reproduces the
sign-off's registers exactly and puts 2 uW of the clock network under logic.

==================================================================  ==================  =============  ==============  ============  ==========  =====================
instance                                                            view                internal (mW)  switching (mW)  leakage (mW)  view (mW)   with macro_mw (mW)
==================================================================  ==================  =============  ==============  ============  ==========  =====================
u_assembly.u_buffer_x.u_macro                                       fakeregfile_128x64          4.207           0.005         0.129       4.341                  7.341
u_assembly.u_buffer_y.u_macro                                       fakeregfile_128x64          4.207           0.003         0.129       4.339                  7.339
u_equalizer.g_bank[0].u_coefficients.u_macro                        fakeram7_128x64             2.803           0.012         0.129       2.944                  5.944
u_equalizer.g_bank[1].u_coefficients.u_macro                        fakeram7_128x64             2.802           0.000         0.129       2.931                  5.931
u_feedback.u_fifo.u_messages.u_macro                                fakeregfile_32x46           4.904           0.008         0.129       5.041                  8.041
u_fft.u_pipeline.u_pair0_first.u_line.g_macro.g_64.u_ram.u_macro    fakeregfile_64x64           5.604           0.001         0.129       5.734                  8.734
u_fft.u_pipeline.u_pair0_second.u_line.g_macro.g_32.u_ram.u_macro   fakeregfile_32x46           5.604           0.002         0.129       5.735                  8.735
u_ifft.u_pipeline.u_pair0_first.u_line.g_macro.g_64.u_ram.u_macro   fakeregfile_64x64           5.604           0.007         0.129       5.740                  8.740
u_ifft.u_pipeline.u_pair0_second.u_line.g_macro.g_32.u_ram.u_macro  fakeregfile_32x46           5.604           0.007         0.129       5.740                  8.740
u_mapper.u_pilot_ram.u_macro                                        fakeram7_256x32             1.401           0.000         0.129       1.531                  4.531
u_output_stage.u_ram_x.u_macro                                      fakeregfile_128x64          5.612           0.002         0.129       5.743                  8.743
u_output_stage.u_ram_y.u_macro                                      fakeregfile_128x64          5.612           0.002         0.129       5.743                  8.743
u_reorder.g_macro[0].u_bins.u_macro                                 fakeregfile_128x64          5.620           0.016         0.129       5.765                  8.765
u_reorder.g_macro[1].u_bins.u_macro                                 fakeregfile_128x64          5.620           0.007         0.129       5.756                  8.756
total                                                                                                                                    67.082                109.082
==================================================================  ==================  =============  ==============  ============  ==========  =====================

Ideal
-----

Taking out the clock energy of every SRAM edge on which that port has no
access (both edges of each such cycle) gives:

=============================================  =======
figure                                              mW
=============================================  =======
1.2 at the workload                            138.449
clock power of SRAM edges without an access     32.248
ideal                                          106.202
ideal plus 3 mW                                109.202
=============================================  =======

The plan bounds 2.0 at 120 mW and within 3 mW of the ideal. With the
measured duties, the second bound is the tighter one: 109.2 mW. It leaves
3 mW for the 17 gates, their enables, and whatever the new tree costs beyond
1.2's.

Quiet inputs (plan step 3)
--------------------------

At the 17 gated ports, 346,105 of the 666,771 input toggles (address, data,
mask and ``we_in``) fall on cycles without an access. Priced at the view's
0.013 pJ they would be 0.69 mW. As shown above, though, the sign-off charges
no internal energy on the bus pins, so none of that is in the 1.2 figure.
What the sign-off does charge is the switching of the nets, which lands on
their drivers in registers and logic. At ½ C V² with 0.7 V and each net's
extracted capacitance from ``parasitics/TT.spef`` plus the SRAM pin's 5 fF,
that comes to 0.096 mW. Most of it is at four write ports:

===================================  ====  =======  =====  =====  ============  =============  ==================
instance                             port  address   data   mask  idle toggles  mean net (fF)  net switching (uW)
===================================  ====  =======  =====  =====  ============  =============  ==================
u_reorder.g_macro[1].u_bins.u_macro  wclk     4960  49076  98304        152340            6.9                39.4
u_reorder.g_macro[0].u_bins.u_macro  wclk        2  48870     48         48920            9.0                16.7
u_output_stage.u_ram_y.u_macro       wclk     6646  54258      0         60904            6.8                15.6
u_output_stage.u_ram_x.u_macro       wclk     2584  54600      0         57184            7.2                15.4
all 17 gated ports                                                      346105                               95.7
===================================  ====  =======  =====  =====  ============  =============  ==================

The reorder's write mask swaps halves between entries, and X and Y share the
mask and data nets, so the Y port sees every mask change on its idle
cycles. 21 nets reach more than one SRAM port and count at each, and other
loads on a net are left out. The drivers' own internal energy for these
toggles is not separated in ``instances.tsv``. Step 3 therefore has about
0.1 mW of net switching to gain in the sign-off's figure, plus an unknown
part of its drivers' internal power.

Register clock gating (plan step 4)
-----------------------------------

Registers by the first component of the instance name (flops only;
internal power includes each flop's clock-pin energy, which
``instances.tsv`` does not give apart):

===================  =====  =============  ==============  ==========
unit                 flops  internal (mW)  switching (mW)  total (mW)
===================  =====  =============  ==============  ==========
u_ifft                1489          2.703           0.530       3.238
u_fft                 1501          2.378           0.320       2.702
u_equalizer           1318          2.240           0.358       2.602
u_output_stage         429          0.625           0.041       0.667
u_reorder              263          0.431           0.044       0.475
u_feedback             305          0.298           0.004       0.302
u_mapper               344          0.210           0.005       0.216
u_assembly             184          0.149           0.010       0.160
u_regs_dsp              72          0.049           0.000       0.050
u_regs_half             36          0.023           0.000       0.023
u_regs_rx               21          0.021           0.000       0.021
reset synchronizers     14          0.012           0.000       0.012
u_regs                 123          0.008           0.000       0.008
spare flops             51          0.001           0.000       0.001
total                 6150                                     10.477
===================  =====  =============  ==============  ==========

The clock network (7.809 mW in 973 cells) is mostly the tree, whose names
carry a clock but no unit: the register leaves take 5.568 mW on clk_dsp and
0.234 mW on clk_half, the levels above them 1.254 mW, the tree's load cells
0.298 mW and the 17 SRAM leaf buffers 0.422 mW. Only the five unit clock
gates and the trees behind them carry a unit in their names (0.032 mW in
all). So ``instances.tsv`` cannot split the leaf buffers, which hold most of
the clock power, between units. Splitting them would take each leaf's sinks
from the database. The 11.08 mW of logic cannot be split either, since
synthesized gates are numbered (``_46078_``) and the flow's buffers are named
by stage (``place``, ``hold``, ``rebuffer``).

What rests on the kit's SRAM views
----------------------------------

The views charge 1.345 pJ on each clock-pin edge whether or not the port is
enabled, so an idle edge costs as much as an access. The 32.2 mW of the
ideal's saving is the views' figure. A real memory's deselected edge costs
less, so on silicon the saving would be smaller. The views are
typical-corner only (0.7 V, 25 C) and every SRAM figure here is an
estimate. The 42.0 mW of ``power.macro_mw`` is a fixed allowance per
instance and does not depend on activity.

Edge-count check on 1.2
-----------------------

The edge-count check (``mk/edges.mk``, ``lowpower/edges/check.py``) judges
each pin against ``lowpower/macro_clocks.tsv``, the 2.0 list of gated and
ungated pins. On 1.2 it has to fail, because no SRAM clock is gated there.
We ran it on the netlist that ``write_verilog`` gives from the 1.2 final
database (51,950 cells, with taps and fill left out), with the kit's cells
modelled by ``scripts/cell_models.py``. The build took 8 min with
``-j 4``, and the run 24 s. It exited 1 with::

  MISS u_mapper.u_pilot_ram.u_macro/clk clk_half gated: 3384 edges, 170 accesses of 3384 clock edges, 3214 extra, 0 missing
  MISS u_assembly.u_buffer_x.u_macro/rclk clk_dsp gated: 6767 edges, 1026 accesses of 6767 clock edges, 5741 extra, 0 missing
  PASS u_fft.u_pipeline.u_pair0_first.u_line.g_macro.g_64.u_ram.u_macro/wclk clk_dsp ungated: 6767 edges, 6767 of 6767 clock edges matched
  MISS u_equalizer.g_bank[1].u_coefficients.u_macro/clk clk_dsp gated: 6767 edges, 2 accesses of 6767 clock edges, 6765 extra, 0 missing
  MISS u_feedback.u_fifo.u_messages.u_macro/wclk clk_rx gated: 5075 edges, 512 accesses of 5075 clock edges, 4563 extra, 0 missing
  ...
  edges: 25 pins, 8 passed, 17 missed (build/lowpower/edges/netlist-eco-swapdone/run.log)

Every gated pin misses with extra edges, and the eight delay-line pins pass
as ungated. The 1.2 RTL gives the same verdicts. On the netlist, each port
shows one or two more accesses than on the RTL (for example 170 against 169
for the pilot RAM). These come from the first cycles, before reset, when the
netlist's flops start from random values.

Not checked
-----------

- The counts are per reference-clock cycle. An input that changed twice
  within one cycle would count as no toggle. In this design every SRAM input
  comes from a register on the port's own clock. Glitches are left out, as
  the sign-off leaves them out.
- Net switching counts the SRAM pin and the net's extracted capacitance.
  Other loads on the net and the drivers' internal energy are left out.
- Falling clock edges were not counted. They were taken as equal to the
  rising edges, which is one edge per pin more than the sign-off counts.
- The register and clock split by unit goes only as far as instance names
  allow. No database query was made for it.
