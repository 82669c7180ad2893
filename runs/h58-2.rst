h58-2: the 3.0 layout
=====================

Run h58-1's flow with the changes that its sign-off and checks called for,
each an option of the 3.0 build (``mk/h58.mk``), in ``build/h58-2`` with
seven threads and then moved to ``build/h58/flow``:

- ``PLACE_HOOK=h58/macro_front.tcl``: after 2.1's move of fan-out buffers
  (2 cells), every cell on an SRAM's signal pin that lies behind the SRAM
  goes to its pin side. It moved 305 cells, and detailed placement legalized
  them. At placement no macro has more of its cells behind it than in front
  (equalizer bank 1: 0 behind, 79 in front).
- ``REPAIR_SLEW_MARGIN_PCT=10``: the electrical repair after global routing
  works to 10% under the slew limit. It found two nets there and buffered
  one.
- ``SETUP_ECO=h58/setup_eco.tcl`` with a 40 ps margin: before the hold ECO,
  the cells of every path under +40 ps at SS take their SLVT flavour. On
  run h58-1's routed database the script took setup from +31.4 to +45.0 ps
  with 77 swaps, in a session of its own that wrote nothing.
- A hold ECO margin of 11 ps, from the trial on h58-1's database in
  run h58-1.

The placement hook changed the placement, and repair after global routing
ended at +19.6 ps (h58-1: +27.4 ps) on ``u_equalizer.high_7``. The flow's
timing after incremental routing was +12.1 ps. That is the swing between
two placements that differ only in where 305 cells near the macros sit. Its
size, 12.6 ps at global route, agrees with the 19 ps that 2.1 lost between
runs grade28-2 and grade28-4.

The setup ECO swapped 24 cells and took the routed database from under
+20 ps to +21.0 ps in the ECO's timing. A second pass found no cell left to
swap: the remaining paths under +40 ps are SLVT but for their flops and
clock cells. With the launch and capture flops swapped as well (32 cells,
+23.5 ps), and again without them, the ECO's routing stopped with DRT-1231:
the D pin of ``u_equalizer.sample[3][36]``, on a net that the ECO had not
touched, had no access point beside the new delay cells. Taking that net's
wire off and routing again did not help, and a margin of 9 ps (213 delay
cells, ``build/h58-3``) stopped on the same pin. The fix was a site of
padding on each side of the ECO's delay cell (``h58/hold_eco.tcl``). No
earlier step uses that cell, so the padding check holds for every other
cell. With it, the ECO inserted 511 delay cells and its routing ended with
no violations. Flop swaps, which gained 2.5 ps, were dropped before the
padding was found and were not tried again with it.

The first sign-off of this database (``make h58-signoff-run
SIGNOFF_FLAGS=--record``) failed two checks. ``electrical`` found one net at
0.326 ns of slew at SS against 0.32 ns. It is a 142 um wire from an
``INVx2`` to two loads, which the 10% margin after global routing had not
caught. ``clocks`` found 62.7 ps of clock slew at TT against 60 ps on two
sinks of ``clknet_leaf_304_clk_dsp_regs``, a leaf of 11 sinks over 77 um.
The ECO step (``h58/setup_eco.tcl``) therefore also runs electrical repair
with a 12% slew margin on the routed database, which buffered three nets.
It gives each clk_dsp leaf net over 60 um a second leaf buffer, a sibling
on the same input net, for its far sinks. Only leaf 304 qualified, and 5 of
its 11 sinks moved to ``clkbuf_eco_leaf_1``. The new cells are legalized
with every other cell locked, and their nets are routed again in the ECO's
session. The ECO then inserted 512 delay cells, and its routing ended with
no violations. The record rows that the first sign-off wrote were replaced
by those of the sign-off below.

Flow's own timing through the stages (setup at SS, hold at FF):

======================  ==========  ==========
stage                   h58-1       h58-2
======================  ==========  ==========
detailed placement      +40.2 ps    +40.2 ps
clock tree              +30.1 ps    +29.6 ps
global route            +24.7 ps    +12.1 ps
final                   +29.9 ps    +21.1 ps
hold, final             +6.9 ps     +8.3 ps
clock spread, final     79.5 ps     64.5 ps
======================  ==========  ==========

Stage times with seven threads (beside other runs): global placement 492 s,
detailed placement 125 s, global route 552 s, detailed route 1,274 s, hold
ECO 608 s, fill 86 s.

Sign-off
--------

``make -j3 h58-views NUM_THREADS=4``, ``make h58-views-update`` and ``make
h58-signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, which wrote the
record rows of txdsp-h58 in ``runs/signoff.csv``::

  PASS  electrical   13 of 13 items passed, 149 s
  PASS  clocks       28 of 28 items passed, 332 s
  PASS  ir           2 of 2 items passed, 631 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS txdsp-h58: 31 passed; not applicable: antenna, levels, record

=============================  ==============  ==============
figure                         h58-2           2.1 (release)
=============================  ==============  ==============
setup, func SS                 +21.1 ps        +10.6 ps
setup, shift SS                +4,932.0 ps     +4,980.5 ps
hold, FF                       +8.30 ps        +8.47 ps
power at the workload (TT)     111.64 mW       111.26 mW
IR drop VDD / VSS              1.98% / 1.69%   1.80% / 1.83%
clock skew (sign-off)          55 ps           49 ps
clock slew (sign-off)          54.3 ps         33.4 ps
placed cells                   53,742          53,043
die height                     58.320 um       68.850 um
=============================  ==============  ==============

The project's checks on this database (``make h58-checks``): skew 61 ps at
SS with insertion at most 297 ps (limits 80 and 350 ps), hold cells 1.98%
(1,607), SLVT 19.5% of cells, utilization 52.7% at the floorplan and 58.0%
final, scan shift through 8 chains, no M1 signal wire. The floorplan check
with the 3.0 outline found no miss, and each SRAM clock pin has its driver
(``make h58-macro-clocks``). The edge counts on the 3.0 netlist passed over
the workload and the bank-1 case: 25 of 25 pins and 22 of 22 gates in each.

The closure report (``make h58-closure``, calibrated to this sign-off) has
one endpoint under +30 ps at SS in the functional mode,
``u_equalizer.high_7[3][19]`` at +21.1 ps. Its split in ps is skew -26.3,
CRPR +21.6, tree +13.6, derate below the common point -18.2, leaf wires
+1.1 and +1.7, and launch stage +23.7 over the reference. 2.1's twiddle
groups are above +30 ps. ``make h58-hold-setup`` lists no hold cell on a
path under +30 ps of setup (0 of 1,607). The clock-gating checks passed
for 22 gates in 6 sessions, and the read-back of the 3.0 views passed.

The damaged-input runs on this database missed as they must: ``make
h58-checks-faults`` (the shared checks' damaged inputs with the 3.0
outline), ``make h58-views-check-faults`` ("every read-back missed on its
damaged view") and ``make h58-own-faults`` (the floorplan check given 2.1's
outline: ``MISS die is 0.000 0.000 294.678 68.850 um`` and ``MISS core
aspect is 4.50, not 6.43``; the split given a damaged leaf-wire table).

CI at commit 4281ab3 (``.ci/run`` on a fresh clone with an empty HOME,
beside those runs) took 994 s: ``ci: 4 passed, 0 failed``.

Not done: the release run of 1.0 to 3.0 from one clone at one commit. The
txdsp-h58 record rows are this run's, so that release run will compare
against the database that it should rebuild byte for byte.

After this run, the comment at the head of ``h58/setup_eco.tcl`` was
corrected to say why flops are left alone. Its code did not change, but the
ECO stage hashes the file, so a build made before the correction runs the
stage again once. The release run starts from an empty build and is
unaffected.
