clean-1: make signoff from a fresh clone, SIGNOFF PASS
======================================================

This run checks that the sign-off is a property of the repository and not of
one build folder. Main was cloned at commit ba3abd5 (the frozen outline in the
floorplan script and the die-area goal in the locked limits) into a new
folder, whose ``build/`` linked to an empty folder, and one command ran there::

  make signoff NUM_THREADS=8 SIGNOFF_JOBS=8

It ran synthesis, floorplan, power grid, placement with scan, clock trees,
routing, the hold ECO stage, fill, GDS, the whole sign-off command, the
floorplan check and ``make checks``, and exited 0 after 49 min 58 s. The
command's verdict line::

  SIGNOFF PASS txdsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed with the die-area goal, ``goals`` passed 4 of 4 (die area
20,288.6 um2 against at most 20,289), and ``record`` passed 18 of 18 against
the figures that eco-2 recorded. ``faults`` was not applicable because the
configuration at ba3abd5 listed no fault. ``make checks`` gave "checks: 7
passed, 0 missed", and the floorplan check "0 misses".

Wall time per stage at 8 threads:

==========================  =========
stage                       time (s)
==========================  =========
synthesis                   129
floorplan, taps, grid       25
scan flip-flops             1
global placement            273
stitch and repair           34
detailed placement          53
clock trees                 112
global route                195
detailed route              715
hold ECO (extract, ECO)     482
fill and extraction         78
GDS and pictures            10
whole sign-off command      about 620
own checks                  about 200
==========================  =========

The synthesized netlist is byte-equal to eco-2's, and every figure of the
command's report equals eco-2's except the RTL simulation time (2.60 s
against 2.66 s). The GDS files differ only in the library date of their
header.

======================================  ===========  ===========
figure                                  eco-2        clean-1
======================================  ===========  ===========
setup slack, func, SS                   +34.5 ps     +34.5 ps
hold slack, worst of both modes         +7.8 ps      +7.8 ps
placed cells                            51,205       51,205
standard-cell area                      7,013.2 um2  7,013.2 um2
utilization                             56.8%        56.8%
static IR drop VDD                      2.91%        2.91%
DRC violations                          0            0
power at the workload                   138.4 mW     138.4 mW
die area                                20,288.6     20,288.6
mutants caught                          28 of 30     28 of 30
======================================  ===========  ===========

Nothing failed. The run did not use ``--record``, so the record check
compared this run with eco-2 instead of writing new figures.
