grade28-2: Booth-encoded multiplies, routed at 857 ps
======================================================

The flow of grade28-1 with one change, the synthesis option ``-booth``
(``G28_SYNTH_OPTIONS`` in ``mk/grade28.mk``). It ran from synthesis to GDS
with 7 threads in ``build/grade28/flow``. The synthesized cell area is
6,343.6 um2, inside the budget of 6,398 um2, so the floorplan starts at
52.7% as in 2.0.

The synthesized netlist, timed at SS with ideal clocks and no wires, against
2.0's:

=====================  ============  ============
worst endpoint group   2.0 mapping   Booth
=====================  ============  ============
u_equalizer.high_7     +43.6 ps      +125.3 ps
u_equalizer.low_6      +42.4 ps      +138.5 ps
u_equalizer.high_im_8  +58.7 ps      +170.3 ps
u_equalizer.low_re_8   +63.8 ps      +178.8 ps
u_equalizer.out_re     +81.1 ps      +171.6 ps
u_fft.u_pipeline       +152.4 ps     +180.4 ps
=====================  ============  ============

======================  ==========  ==========  ===============
stage                   grade28-1   grade28-2   hold (FF)
======================  ==========  ==========  ===============
detailed placement      +14.0 ps    +20.0 ps    before the tree
clock tree              -21.1 ps    +10.4 ps    +8.0 ps
global route            -55.8 ps    +2.8 ps     +6.3 ps
routed, extracted       stopped     +21.8 ps    +8.0 ps
======================  ==========  ==========  ===============

Placement repair now needed 22 buffers and 26 swaps to SLVT on 34
endpoints. After the tree the worst paths were spread over the equalizer's
stages (high_7 into high_re_8 at +10.4 ps, sample[5] into low_6, high_byte_6
into high_7), none of them 10 ps apart. Detailed routing took 839 s and
ended with no violations. The hold ECO put 80 delay cells in front of pins
and skipped none, since no endpoint under the hold margin had less than
30 ps of setup. The final stage's own timing, with the extracted wires:

======================  ==========
figure                  grade28-2
======================  ==========
clk_dsp setup (SS)      +21.8 ps
clk_half setup (SS)     +170.2 ps
hold (FF)               +8.0 ps
hold cells              1,015, 1.38% of 7,275.2 um2
clk_dsp arrival (SS)    242.0 / 261.8 / 298.7 ps (min / mean / max)
dsp+half spread (SS)    56.7 ps
design area             10,809 um2, 58%
======================  ==========

The clock tree and its settings are 2.0's. No useful skew was added, since
the Booth mapping closed the gap that the skew had left open. The database
went on to the views and the sign-off command.

Sign-off and own checks
-----------------------

``make -j3 grade28-views NUM_THREADS=4``, ``make grade28-views-update`` and
``make grade28-signoff-run SIGNOFF_FLAGS=--record`` (the run with
``--release`` as well stopped at once, since the command records only
outside a release). The command failed on one check::

  FAIL  ir           1 of 2 items passed, 600 s
        fail drop/VDD: 3.0466 % (at most 3), 21.3 mV at u_fft.u_pipeline.u_pair0_second.u_line.g_macro.g_32.u_ram.u_macro (74.968, 10.704)
  SIGNOFF FAIL txdsp-28g (not signed off): 30 passed; failed: ir; not applicable: antenna, levels, record

It wrote the 16 record rows of txdsp-28g into ``runs/signoff.csv``.

=============================  ===============================
figure                         grade28-2
=============================  ===============================
setup, SS func                 +21.8 ps
hold, FF                       +7.998 ps
power at the workload (TT)     111.24 mW (SRAMs 80.44)
IR drop VDD                    3.05% (bar 3%)
placed cells                   52,973
clock skew (sign-off)          46 ps
=============================  ===============================

The own checks passed on this database (``make grade28-checks``: 7 of 7,
``grade28-views-check``: 8 of 8, ``grade28-clock-gates``, the edge counts
on its netlist) but for the floorplan check::

  MISS u_reorder.g_macro\[0\].u_bins.u_macro has its pins east, but 120 of its cells lie behind it and 116 in front

2.0 passed it with 127 in front and 121 behind. The difference is the two
write-mask buffers of reorder bank 0 (BUFx10, 22 and 23 mask pins each),
which repair placed beside their driver, west of the macro, so that each
mask wire crossed it. Three findings went into the next run, grade28-4: the
drop, the mask buffers and the hold margin of 0.002 ps under the
project's +8.0 ps.
