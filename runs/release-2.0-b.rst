release-2.0-b: four sign-offs pass, and the run exits 2 on a make race
======================================================================

This run was first recorded under the name release-2.0 (commit ef2c0a8). It
took the suffix -b when the complete release run, made later from a clone at
ef2c0a8, took that name.

Main was cloned at commit 3e98f30 into a new folder whose ``build/`` linked
to an empty folder, and one command ran there, with no pull and no other
command in between::

  make -j4 release NUM_THREADS=8 SIGNOFF_JOBS=4

from 06:40:47 to 08:22:48 UTC (1 h 42 min). The patched sources of 1.1, 1.2 and 2.0 were
made first. The 1.0 flow (8 threads) and the 2.0 flow (7 threads, as
``make lowpower-flow`` pins it) then ran side by side. After the 1.0 flow,
three chains followed as in release-1.2: the 1.0 views and sign-off; the 1.1
ECO, its views and sign-off, then ``eco-checks-faults`` and
``eco-views-check-faults``; and the 1.2 ECO with its views and sign-off,
then ``swapdone-checks-faults`` and ``swapdone-views-check-faults``. Once
the 1.2 database existed, which its ``frozen`` table reads, the 2.0 views and
sign-off ran, with the floorplan check, the own checks, the read-back, the
query of the SRAM clock pins, the edge counts on the RTL and the final
netlist and the two reports, then ``lowpower-checks-faults``,
``lowpower-views-check-faults`` and ``lowpower-own-faults``. Every sign-off
ran with ``--release``. The command exited 2 in the last 2.0 step,
``lowpower-own-faults`` (see What failed).

Two earlier starts did not finish. One at 1f9ec2f was stopped by hand
during the detailed routes, before any sign-off: CI at that commit had
failed the 2.0 placement check on a fresh clone, since
``flow/check_floorplan.py`` read the synthesized units of ``build/flow``
(1.0's) rather than 2.0's. 8d31543 gives the 2.0 floorplan checks their own
``FLOW_DIR``. The run at 8d31543 (release-2.0-a) gave SIGNOFF PASS for all
four configurations but exited 2, because under ``make -j4`` 2.0's reports
started beside its sign-off command, before the parasitics that they read
existed. 3e98f30 runs every release's own checks after its sign-off command,
and this run started afresh from a new clone with an empty ``build/``.

Verdicts
--------

The four sign-off commands, at the release bars::

  SIGNOFF PASS txdsp: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS txdsp-polarity: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS txdsp-swapdone: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS txdsp-lowpower: 32 passed; not applicable: antenna, levels

For txdsp-lowpower: ``frozen`` 4 of 4 (ports, pins, pin order and outline
against the 1.2 database, 0 changes each), ``goals`` 5 of 5 (``power_mw``
104.15, at most 120), ``rebuilt`` 7 of 7, ``record`` 18 of 18, ``faults`` 3
of 3 (the pilot RAM's clock pin off its gate makes the SRAM pin query miss,
and the pilot RAM's gate enable tied high and the assembly's unit gate held
open make the edge counts miss), ``equiv`` 6 of 6, ``rtl`` 7 of 7, ``bench``
18 of 18, ``coverage`` 5 of 5, ``mutants`` 2 of 2 (26 of 30 and 20 of 20
caught), ``slack`` 42 of 42, ``electrical`` 13 of 13, ``clocks`` 28 of 28,
``drc`` 3 of 3 and ``lvs`` 7 of 7. For 1.0, 1.1 and 1.2 ``record`` was 18 of
18 and ``rebuilt`` 7 of 7 in each, so the options that 2.0 added to the
shared scripts left their builds as released; ``faults`` was 8 of 8, 1 of 1
and 2 of 2, and ``frozen`` 7 of 7 and 11 of 11 for 1.1 and 1.2.

The project's own steps passed for every release: the floorplan check "0
misses", ``make checks`` "checks: 7 passed, 0 missed" and the read-back
"views-check: 8 passed, 0 missed" for each, and on the 1.1, 1.2 and 2.0
databases "checks-faults: every check missed on its damaged input" and
"views-check-faults: every read-back missed on its damaged view". For 2.0
also the query of the SRAM clock pins ("PASS macro_clocks: 25 pins, 17 to be on their own gates and 8 on
register-tree leaves, 0 misses"), the edge counts on the
RTL and the final netlist ("edges: 25 pins, 25 passed, 0 missed" and "gate edges: 22 gates, 22
passed, 0 missed" on each), the two reports ("PASS clock_gates: 22 gates (17 SRAM, 5 unit) in 6 sessions" and
"PASS setup_compare: 80 of 138 endpoints under +100 ps lost more than
10 ps") and
the damaged inputs of 2.0's own checks, where the gate count missed on the
unit gate held open and on nothing else and both reports missed on every
damaged input.

What failed. ``lowpower-own-faults`` started its four damaged-input runs
with ``make -k``, so under the release's ``-j4`` they ran side by side. Two
of them remade the shared source stamps of the 1.1 copy at once::

  mv: cannot stat 'build/eco/polarity/src/sources.sha256.next': No such file or directory
  make[3]: *** [mk/eco.mk:39: build/eco/polarity/src/sources.sha256] Error 1
  make[2]: *** [mk/edges.mk:93: edges-faults] Error 1
  make[2]: *** [mk/edges.mk:135: edges-faults-test-enable] Error 1

So the SRAM edge count was not run on its two damaged RTLs in this run (it
was, by hand, on the build of release-2.0-a, and missed on each as it must).
Every sign-off and every other step passed. The target now runs the four
one after another. After that fix, ``make -j4 lowpower-own-faults`` on the
development build (the 2.0 database of run lowpower-3, which the release
runs repeated) exited 0, with each edge count missing on its fault and on
nothing else. No release run was made after the fix.

The 2.0 flow repeated run lowpower-3 exactly: the final stage's timing
report is line for line the same, and the hold ECO inserted the same 67
delay cells.

Figures of 2.0
--------------

=======================================  ===================================
figure                                   2.0
=======================================  ===================================
setup, worst (func, SS)                  +25.4 ps
hold, worst (FF, both modes)             +8.05 ps
skew over clk_dsp and clk_half, SS       57 ps (own check), 50 ps (sign-off)
insertion, SS                            at most 290 ps
clock-pin slew at TT                     30.1 ps
hold cells                               1,002, 1.40% of std-cell area
SLVT share                               17.8% of cells
utilization, start and final             52.7%, 57.6%
placed cells                             52,531, of which 767 spares
IR drop, VDD and VSS                     2.84%, 2.16%
power at the workload, TT                104.15 mW (goal at most 120)
bench, coverage, mutants                 18 of 18, 99.6% and 99.4%,
                                         26 of 30 and 20 of 20
scan chains                              1,097, 1,097, 1,097, 1,097,
                                         1,098, 381, 96, 123
mean clock arrival, SS                   clk_dsp 247.6, clk_half 243.6,
                                         clk_rx 137.9, clk_apb 217.9 ps
=======================================  ===================================

Power at the workload
---------------------

The sign-off's power at TT over the workload of 6,496.21 ns:

============================  ==========  ==========
group (mW)                    1.2         2.0
============================  ==========  ==========
SRAMs                         109.08      76.81
clock network                 7.81        7.52
registers                     10.48       9.89
logic                         11.08       9.93
total                         138.45      104.15
of which leakage              1.94        1.94
============================  ==========  ==========

The ideal from the measured duties (run measure-1.2) is 106.20 mW, so 2.0 is
2.05 mW under it. The SRAMs alone are within 0.02 mW of their ideal
(76.83 mW), and the rest of the block draws 2.0 mW less than in 1.2. 42.0 mW
of each SRAM figure is the specification's 3 mW per SRAM.

SRAM clock pins
---------------

``make lowpower-macro-clocks`` on the final database
(``build/lowpower/flow/reports/macro_clocks.txt``), with the distance from
each driver's centre to its pin:

========================================================================  =======  ===================  ========
pin                                                                       kind     driver               distance
========================================================================  =======  ===================  ========
u_mapper.u_pilot_ram.u_macro/clk                                          gated    ICGx5_ASAP7_75t_SL   2.9 um
u_assembly.u_buffer_x.u_macro/wclk                                        gated    ICGx5_ASAP7_75t_SL   2.9 um
u_assembly.u_buffer_x.u_macro/rclk                                        gated    ICGx5_ASAP7_75t_SL   3.0 um
u_assembly.u_buffer_y.u_macro/wclk                                        gated    ICGx5_ASAP7_75t_SL   2.8 um
u_assembly.u_buffer_y.u_macro/rclk                                        gated    ICGx5_ASAP7_75t_SL   2.9 um
u_reorder.g_macro[0].u_bins.u_macro/wclk                                  gated    ICGx5_ASAP7_75t_SL   2.9 um
u_reorder.g_macro[0].u_bins.u_macro/rclk                                  gated    ICGx5_ASAP7_75t_SL   3.0 um
u_reorder.g_macro[1].u_bins.u_macro/wclk                                  gated    ICGx5_ASAP7_75t_SL   2.8 um
u_reorder.g_macro[1].u_bins.u_macro/rclk                                  gated    ICGx5_ASAP7_75t_SL   2.9 um
u_equalizer.g_bank[0].u_coefficients.u_macro/clk                          gated    ICGx5_ASAP7_75t_SL   2.9 um
u_equalizer.g_bank[1].u_coefficients.u_macro/clk                          gated    ICGx5_ASAP7_75t_SL   3.9 um
u_feedback.u_fifo.u_messages.u_macro/wclk                                 gated    ICGx5_ASAP7_75t_SL   2.8 um
u_feedback.u_fifo.u_messages.u_macro/rclk                                 gated    ICGx5_ASAP7_75t_SL   3.0 um
u_output_stage.u_ram_x.u_macro/wclk                                       gated    ICGx5_ASAP7_75t_SL   2.9 um
u_output_stage.u_ram_x.u_macro/rclk                                       gated    ICGx5_ASAP7_75t_SL   3.0 um
u_output_stage.u_ram_y.u_macro/wclk                                       gated    ICGx5_ASAP7_75t_SL   2.8 um
u_output_stage.u_ram_y.u_macro/rclk                                       gated    ICGx5_ASAP7_75t_SL   2.9 um
u_fft.u_pipeline.u_pair0_first.u_line.g_macro.g_64.u_ram.u_macro/*        ungated  BUFx12_ASAP7_75t_SL  2.6 um
u_fft.u_pipeline.u_pair0_second.u_line.g_macro.g_32.u_ram.u_macro/*       ungated  BUFx12_ASAP7_75t_SL  2.6 um
u_ifft.u_pipeline.u_pair0_first.u_line.g_macro.g_64.u_ram.u_macro/*       ungated  BUFx12_ASAP7_75t_SL  2.6 um
u_ifft.u_pipeline.u_pair0_second.u_line.g_macro.g_32.u_ram.u_macro/*      ungated  BUFx12_ASAP7_75t_SL  2.6 um
========================================================================  =======  ===================  ========

Each delay-line macro's two pins (``wclk`` and ``rclk``) share one leaf
buffer. The tree step's own query logged "SRAM clock pins: 17 on their own
gates, 8 on register-tree leaves".

Report excerpts
---------------

Hold cells by clock pair (``make lowpower-checks``)::

  launch -> capture        macro  macro um2    flop   flop um2   share %
  clk_apb -> clk_apb           0       0.00       3       0.26      0.00
  clk_dsp -> clk_dsp         370      37.72     453      45.01      1.17
  clk_half -> clk_half        53       5.06      49       3.82      0.13
  clk_rx -> clk_rx            37       3.78      37       3.69      0.11

Clock gates and setup against 1.2 (``make lowpower-reports``)::

  PASS clock_gates: 22 gates (17 SRAM, 5 unit) in 6 sessions, worst setup +328.8 ps at
    u_feedback.u_fifo.u_messages.g_read_gate.u_gate.u_icg (func SS), worst hold +84.5 ps at
    u_assembly.u_buffer_y.g_read_gate.u_gate.u_icg (func FF)
  u_equalizer  flop D  62  +25.4  +45.5  20.1  141.3  high_byte_6[0][0] -> high_7[0][19]
  u_fft        flop D  18  +65.9 +112.2  46.3   87.3  twiddle_im[8] -> partial_im[35]
  PASS setup_compare: 80 of 138 endpoints under +100 ps lost more than 10 ps, in 2 groups by unit and kind



Wall times
----------

The whole run took 1 h 42 min, from a fresh clone at 3e98f30 with an empty
``build/``.
