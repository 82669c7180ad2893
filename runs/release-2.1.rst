release-2.1: 1.0, 1.1, 1.2, 2.0 and 2.1 signed off in one run, exit 0
=====================================================================

Main was cloned at commit 586b98b into a new folder beside which the
sign-off command finds the locked copies, with ``build/`` linked to an
empty folder, and one command ran there, with no pull and no other command
in between::

  make -j4 release NUM_THREADS=8 SIGNOFF_JOBS=4

from 18:09:51 to 20:29:04 UTC (2 h 19 min). It exited 0, with the last line
"release: 1.0, 1.1, 1.2, 2.0 and 2.1 signed off, with the damaged-input
runs on the 1.1, 1.2, 2.0 and 2.1 databases".

The patched sources of 1.1, 1.2, 2.0 and 2.1 and 2.1's case folder were made
first. The 1.0 flow (8 threads) and the 2.0 flow (7 threads) ran side by
side, and the 2.1 flow (7 threads) started when the 2.0 flow ended. The 1.0,
1.1 and 1.2 chains followed as in release-2.0. The 2.0 sign-off waited for
the 1.2 database and the 2.1 sign-off for the 2.1 flow, each with its views
first and its own checks after. The damaged-input runs of 2.1
(``grade28-checks-faults``, ``grade28-views-check-faults`` and
``grade28-own-faults``, one after another) waited for those of 2.0. Every
sign-off ran with ``--release``. The development runs grade28-4 (its
sign-off with ``--record``) and the CI run on a clone of 586b98b ran beside
it, niced, for part of the time.

Verdicts
--------

::

  SIGNOFF PASS txdsp: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS txdsp-polarity: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS txdsp-swapdone: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS txdsp-lowpower: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS txdsp-28g: 32 passed; not applicable: antenna, levels

In every configuration ``lock`` passed 3 of 3 ("0 of 56 locked files are
missing or changed"), ``record`` 18 of 18 and ``rebuilt`` 7 of 7. For
txdsp-28g: ``frozen`` 4 of 4 (ports, pins, pin order and outline against the
2.0 database), ``goals`` 5 of 5 (``power_mw`` 111.26, at most 120),
``faults`` 3 of 3 (the pilot RAM's clock pin off its gate, bank 1's gate
enable tied low, and an equalizer that wraps). For 1.0 to 2.0 every figure
of ``report.json`` equals release-2.0's but the RTL simulation's wall time,
so the options that 2.1 added to the shared scripts left their builds as
released, and 2.0's ``final.odb`` is byte-equal to release-2.0's (md5
ddf158b1...). 2.1's ``final.odb`` and ``final.def`` are byte-equal to those
of the development run grade28-4 (md5 56eb748b... and 9b83b46e...).

The record rows that this commit carries for txdsp-28g came from run
grade28-2. The release run's figures lie within 2% of them, the largest gap
being setup (+10.6 ps against +21.8 ps, a tolerance of 17.1 ps).

Own checks of 2.1
-----------------

All passed on the 2.1 database and RTL:

- the floorplan check, "0 misses"; ``make grade28-checks`` "checks: 7
  passed, 0 missed"; the read-back "views-check: 8 passed, 0 missed"
- "PASS macro_clocks: 25 pins, 17 to be on their own gates and 8 on
  register-tree leaves, 0 misses"
- "PASS clock_gates: 22 gates (17 SRAM, 5 unit) in 6 sessions, worst setup
  +212.5 ps ..., 0 misses"
- the edge counts on the RTL and the final netlist over the workload and the
  feedback case, "edges: 25 pins, 25 passed, 0 missed" and "gate edges: 22
  gates, 22 passed, 0 missed" in each of the eight logs
- the saturation case, "BENCH PASS" and "saturation: 4 of 4 counts above 0"
- "hold_setup: 0 of 1084 hold cells listed", and the closure report
  (``make grade28-closure``) calibrated to 0.001 ps

and every damaged-input run missed as it must: "checks-faults: every check
missed on its damaged input", "views-check-faults: every read-back missed on
its damaged view", "grade28-edges-faults: the workload's counts passed, the
feedback case's counts missed on the tied enable",
"grade28-edges-faults-released: the counts missed on each of 2.0's faults,
and on nothing else", "grade28-gate-edges-faults: the gate counts missed on
the tied test enable in both runs, and on nothing else",
"grade28-saturation-faults: the bench failed on the changed sample and on
the wrapping equalizer, ...", "MISS hold_setup: ... SS.spef does not exist"
and "grade28-closure-faults: the closure report missed on every damaged
input".

Figures of 2.1
--------------

=======================================  ===================================
figure                                   2.1
=======================================  ===================================
setup, worst (func, SS)                  +10.6 ps
setup, shift SS                          +4,980.5 ps
hold, worst (FF, both modes)             +8.47 ps
skew over clk_dsp and clk_half, SS       56 ps (own check), 49 ps (sign-off)
insertion, SS                            at most 287 ps
clock-pin slew at TT                     33.4 ps
hold cells                               1,084, 1.47% of std-cell area
SLVT share                               19.6% of cells
utilization, start and final             52.7%, 57.7%
placed cells                             53,043, of which 767 spares
IR drop, VDD and VSS                     1.80%, 1.83%
power at the workload, TT                111.26 mW (goal at most 120)
bench items, coverage, mutants           18 of 18, 100.0% and 100.0%,
                                         26 of 30 and 20 of 20
mean clock arrival, SS                   clk_dsp 245.5, clk_half 241.9,
                                         clk_rx 137.6, clk_apb 227.9 ps
=======================================  ===================================

The 18 bench items are the sign-off's own count: the 12 bench runs of the
design file, the check that the block stands once as the bench's ``dut``,
one item for each of the four clocks' applied periods and one for the reset.
The 12 runs hold 19 cases, the 18 locked ones and the project's saturation
case, which the README counts as "19 cases in 12 runs".

Power at the workload
---------------------

============================  ==========  ==========
group (mW)                    2.0         2.1
============================  ==========  ==========
SRAMs                         76.81       80.44
clock network                 7.52        8.22
registers                     9.89        10.93
logic                         9.93        11.66
total                         104.15      111.26
of which leakage              1.94        1.95
============================  ==========  ==========

Wall times
----------

The 2.1 flow's stages, beside the 1.0 chains: synthesis 169 s, global
placement 449 s, detailed routing 1,104 s and the hold ECO 498 s, against
137, 255, 840 and 464 s for the 2.0 flow beside the 1.0 flow.

Not checked here
----------------

- The CI run of 586b98b (1,438 s, "ci: 4 passed, 0 failed") ran beside this
  run, so its time is not CI's time on an idle machine.
- The GDS files are compared by the sign-off command, not byte by byte.
