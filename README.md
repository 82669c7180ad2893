# Rathlin-TXDSP

Rathlin-TXDSP (`txdsp`) is one of the 64 transmit engines of a 100G coherent
ONU. It takes every 64th overlap-save block of the 25 GBd stream as 16-QAM
symbol words, codes symbol pairs across the X and Y polarizations (Alamouti),
inserts pilots and the burst preamble, transforms each 64-point block, applies
one widely-linear multiply per bin, transforms back, discards the overlap and
drives four 8-bit DAC codes. It is one flat hard block in ASAP7 at 1.0417 GHz
(1.1667 GHz in releases 2.1 and 3.0, the 28 GBd grade) with 14 SRAM macros, a
12-bit transform word and four clocks, timed in a functional and a
scan-shift mode. Release 3.0 is the 28 GBd engine in the second
transmitter's lower outline, 351.324 x 58.320 um.

![Release 3.0, routed: the 17 SRAM clock gates marked red, each by a square at its macro's clock pins; west to east: feedback and mapper, assembly, forward transform, reorder and equalizer, inverse transform, output](doc/images/routed-3.0.png)

The picture is the routed block of release 3.0 (run h58-2), made by
`eco/swapdone/image.py` with each of the 17 SRAM clock gates marked by a red
square (M4 to M7 shown), and reduced by `make h58-image` from the build of
that run. The 2.1 picture is `doc/images/routed-2.1.png` (run release-2.1),
the 2.0 picture `doc/images/routed-2.0.png`, the 1.2 picture
`doc/images/routed-1.2.png`, the 1.1 picture `doc/images/routed-1.1.png` and
the 1.0 picture `doc/images/routed.png`.

## Releases

Release 1.0 is the block as first signed off. Release 1.1 adds per-tributary polarity
inversion of the DAC codes as a functional ECO on the 1.0 database (every 1.0
cell in its place, the same outline, pins and pin order, the clock tree
changed only by new sinks), spare cells for later metal-only ECOs, and
timing models that carry the block's on-chip variation at the inputs. Both
build from this checkout: `make signoff` rebuilds and signs off 1.0 with its
own configuration (`signoff/txdsp.toml`), and `make eco-signoff` builds the
ECO on that database and signs it off with its own (`eco/polarity/txdsp.toml`,
name `txdsp-polarity`), which holds the same locked limits, a `[frozen]`
table against the 1.0 database and its own targets.

Release 1.2 adds a sticky swap-done flag, SWAP_STATUS [7], as a metal-only
ECO on the 1.1 database: 20 spare cells are rewired, and no cell is added,
removed, moved or resized. `make swapdone-signoff` builds it on the 1.1
database and signs it off with its own configuration
(`eco/swapdone/txdsp.toml`, name `txdsp-swapdone`), whose `[frozen]` table
against the 1.1 database keeps ports, pins, pin order, outline, placement,
the base layers and the clock tree (one exception: the used spare flop as a
new clk_dsp sink) and the power layers M8, V8 and M9, with goals of zero
cells added, removed, moved and resized.

Release 2.0 is the 1.2 function laid out again from its RTL at lower
power. Each SRAM clock pin whose port has idle cycles, 17 of the 25, gets a
clock gate of its own in its SRAM wrapper, enabled by the port's access
enable, and the 1.2 bench runs on it unchanged. The 2.0 RTL is 1.2's with one
patch (`lowpower/rtl.patch`), and the 1.0 flow lays it out in
`build/lowpower/flow` with three options that the earlier releases leave
unset: the tree step keeps a gated pin on its gate and hangs the gate on the
register tree, spare groups are placed in the flow, and the hold ECO gives
the other loads of a touched net their own delay cells. `make
lowpower-signoff` signs it off with its own configuration
(`lowpower/txdsp.toml`, name `txdsp-lowpower`), whose `[frozen]` table
against the 1.2 database keeps ports, pins, pin order and outline, with a
goal of at most 120 mW at the workload. Every functional flop of 2.0 is on a
scan chain, the swap-done flag included.

Release 2.1 is the 28 GBd speed grade of 2.0. Each engine still takes every
64th block in a slot of 128 clk_dsp cycles, so clk_dsp follows the symbol
rate to 857 ps (28 GBd / 24) and clk_half to 1,714 ps, while clk_rx and
clk_apb keep their periods. The 2.0 RTL is laid out again, unchanged, in
2.0's outline with 2.0's ports, pins and pin order. Its functional
constraints are `constraints/func_28g.sdc`, which is 2.0's `func.sdc` with
the two periods changed. The shared flow lays it out in `build/grade28/flow`
with options that 1.0 to 2.0 leave unset: the grade's constraints,
Booth-encoded multiplies in synthesis, M7 straps over the three 32x46
register files, a placement step that moves an SRAM's fan-out buffers to its
pin side, and the hold ECO's own margin and setup reserve. The 2.0 bench
runs on it unchanged with clk_dsp at 857 ps, and the project's saturation
case joins its `apb` run. `make grade28-signoff` signs it off with its own
configuration (`grade28/txdsp-28g.toml`, name `txdsp-28g`), which includes
the grade's locked limits, keeps ports, pins, pin order and outline of the
2.0 database in its `[frozen]` table, and has a goal of at most 120 mW at
the workload.

Release 3.0 is release 2.1 laid out again in the outline of the ONU
family's second transmitter, whose engines stack at a smaller pitch: die
351.324 x 58.320 um, core 347.004 x 54.000 um (2.0's core area rounded up to
whole sites), with 2.1's RTL, clocks, constraints, ports, edges and pin
order. It is a derivative with its own abstract and pin positions, not a
drop-in for 2.1. The shared flow lays it out in `build/h58/flow` with 2.1's
options and options that 1.0 to 2.1 leave unset: the outline, timing repair
to a 30 ps setup margin with the scan flops free to be sized, a placement
step that moves every cell on an SRAM pin that lies behind the SRAM to its
pin side, a 10% slew margin after global routing, a setup ECO of SLVT swaps
on the routed database, and a hold ECO margin of 11 ps. `make h58-signoff`
signs it off with its own configuration (`h58/txdsp-h58.toml`, name
`txdsp-h58`), which includes the locked limits of the new outline (die
height, die area and core area among its goals) and keeps ports and pin
order of the 2.1 database in its `[frozen]` table. 3.0 is signed off in its development run (h58-2) and has not been through a release run.

Run release-2.1 cloned main at commit 586b98b into a new folder
with an empty `build/` and ran one command, `make -j4 release NUM_THREADS=8
SIGNOFF_JOBS=4`, which exited 0 after 2 h 19 min. It builds the 1.0
flow (8 threads) and the 2.0 flow (7 threads) side by side and the 2.1 flow
(7 threads) once the 2.0 flow ends. It then signs off 1.0, builds and signs
off 1.1, builds and signs off 1.2, and signs off 2.0 and 2.1, all at the
release bars, with the own checks, the floorplan check and the read-back of
each release's views. The damaged-input runs (`checks-faults`,
`views-check-faults`) follow on the 1.1, 1.2, 2.0 and 2.1 databases, and
those of 2.0's and 2.1's own checks (`lowpower-own-faults`,
`grade28-own-faults`). The five sign-off commands passed
(`runs/release-2.1.rst`):

    SIGNOFF PASS txdsp: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS txdsp-polarity: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS txdsp-swapdone: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS txdsp-lowpower: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS txdsp-28g: 32 passed; not applicable: antenna, levels

Run release-2.0, the same command from commit ef2c0a8 (1 h 54 min), was the
release run of 1.0 to 2.0 and gave SIGNOFF PASS for their four
configurations (`runs/release-2.0.rst`). Three earlier release runs of 2.0
do not count. Release-2.0-a (commit 8d31543) and release-2.0-b (3e98f30)
gave the same four verdicts and figures, but each exited 2 on a make race: 2.0's reports started beside its
sign-off command, and then two of 2.0's damaged-input runs collided in a
shared source stamp (`runs/release-2.0-a.rst`, `runs/release-2.0-b.rst`;
fixed in 3e98f30 and a2f26f1). Release-2.0-c, at ef2c0a8 like release-2.0,
exited 0 with the same figures, but its clone stood where the sign-off
command found no locked copies, so its `lock` check compared nothing
(`runs/release-2.0-c.rst`).

The earlier release runs were release-1.2 (1.0 to 1.2, 1 h 44 min from
commit 29ca650), release-1.1 (1.0 and 1.1, with `git pull` between steps)
and release-1.0.

The release notes (`doc/release_notes.rst`) list the contents, the change,
compatibility and weaknesses of each release, and the integration notes
(`doc/integration.rst`) what the integrator needs.

## Targets and results

Timing is from the sign-off command on the routed layout with extracted
parasitics, at SS (0.63 V, 100 C), TT and FF, in both modes, with 5% OCV and
the specification's uncertainty. The SRAMs have typical-only views, so every
figure that rests on their timing or power is an estimate. The 1.1 column is
from run release-1.1 (commit 22dd063), the 1.0 column from run release-1.0
(commit 6187299). The 1.2 column is from run release-1.2 (commit 29ca650),
which also rebuilt 1.0 and 1.1 and gave their figures again. The 2.0 column
is from run release-2.0 (commit ef2c0a8), which rebuilt and signed off 1.0,
1.1 and 1.2 as well and gave their figures again. The 2.1 column is from run
release-2.1 (commit 586b98b), timed at the grade's periods. The 3.0 column is
from the development run h58-2, timed at the same periods, whose sign-off
wrote the committed record rows of txdsp-h58 and whose views are the
committed ones in `h58/views/`. No release run has repeated it yet.

| target | limit | 3.0 (h58-2) | 2.1 (release-2.1) | 2.0 (release-2.0) | 1.2 (release-1.2) | 1.1 (release-1.1) | 1.0 (release-1.0) | from |
|---|---|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off command, release bars |
| functional clock periods, clk_dsp and clk_half | the release's limits | 857 ps, 1,714 ps | 857 ps, 1,714 ps | 960 ps, 1,920 ps | 960 ps, 1,920 ps | 960 ps, 1,920 ps | 960 ps, 1,920 ps | `signoff/*.limits.toml` |
| throughput (`bench_block_cycles`) | 128 cycles | 128 | 128 | 128 | 128 | 128 | 128 | bench workload |
| latency (`bench_latency_cycles`) | 640 cycles | 560 | 560 | 560 | 560 | 560 | 560 | bench workload |
| latency spread | 0 | 0 | 0 | 0 | 0 | 0 | 0 | bench workload and pacing |
| setup, both modes, every corner | no violation | +21.1 ps at SS (func) | +10.6 ps at SS (func) | +25.4 ps at SS (func) | +34.7 ps at SS (func) | +34.7 ps at SS (func) | +34.5 ps | sign-off command |
| hold, both modes, every corner | no violation | +8.30 ps worst (FF) | +8.47 ps worst (FF) | +8.05 ps worst (FF) | +8.0 ps worst (FF) | +8.0 ps worst (FF) | +7.8 ps (TT) | sign-off command |
| hold cells | under 10% of std-cell area | 1.98% (1,607 cells) | 1.47% (1,084 cells) | 1.40% (1,002 cells) | 1.42% (1,009 cells) | 1.42% (1,009 cells) | 1.42% (1,007) | `make checks` |
| skew over clk_dsp and clk_half sinks | 80 ps | 61 ps at SS | 56 ps at SS | 57 ps at SS | 54 ps at SS | 54 ps at SS | 54 ps | `make checks` |
| insertion delay | 350 ps each | at most 297 ps | at most 287 ps | at most 290 ps | at most 282 ps | at most 282 ps | 282 ps | `make checks` |
| SLVT share | at most 35% | 19.5% of cells (spares apart) | 19.6% of cells (spares apart) | 17.8% of cells (spares apart) | 18.4% of cells (spares apart) | 18.4% of cells (spares apart) | 18.4% | `make checks` |
| utilization, start and final | 52% at start | 52.7%, 58.0% (0.42% spares) | 52.7%, 57.7% | 52.7%, 57.6% (0.43% spares) | 52.4%, 57.3% (0.36% spares) | 52.4%, 57.3% (0.37% spares) | 52.4%, 56.8% | `make checks` |
| die area (frozen outline) | at most 20,289 um2 | 20,489.2 um2 in its own outline, 58.320 um high | 20,288.6 um2, unchanged | 20,288.6 um2, unchanged | 20,288.6 um2, unchanged | 20,288.6 um2, unchanged | 20,288.6 um2 | sign-off command, goals |
| frozen ports, pins, order, outline, placement, clock tree (1.2: base layers, M8, V8, M9) | unchanged but listed exceptions | ports, pin order: 2 of 2, against 2.1 | ports, pins, order, outline: 4 of 4, against 2.0 | ports, pins, order, outline: 4 of 4 | 11 of 11, with base layers, M8, V8, M9 | 7 of 7 | not judged | sign-off command (`frozen`) |
| cells added, moved, removed | 1.1: 751, 0, 5 at most; 1.2: 0, 0, 0 | laid out again | laid out again | laid out again | 0, 0, 0 (and 0 resized) | 750, 0, 5 | | sign-off command (`goals`) |
| equivalence with the patched netlist and RTL | proved | `equiv` and `rtl` passed | `equiv` and `rtl` passed | `equiv` 6 of 6, `rtl` 7 of 7 | `equiv` 6 of 6, `rtl` 7 of 7 | `equiv` 6 of 6, `rtl` 7 of 7 | 1.0 RTL | sign-off command |
| static IR drop, 3 mW per SRAM | 3% per rail | VDD 1.98%, VSS 1.69% | VDD 1.80%, VSS 1.83% | VDD 2.84%, VSS 2.16% | VDD 2.91%, VSS 2.21% | VDD 2.91%, VSS 2.21% | 2.91%, 2.21% | sign-off command |
| DRC and LVS | clean | clean | clean | clean | clean | clean (SRAMs are LEF-only) | clean | sign-off command |
| placed cells (`placed_cells`) | about 50,000 | 53,742 (754 spares, 17 SRAM gates) | 53,043 (767 spares, 17 SRAM gates) | 52,531 (767 spares, 17 SRAM gates) | 51,950 (20 spares used, 643 left) | 51,950 (85 ECO, 663 spare, 2 hold) | 51,205 | sign-off command |
| bench, coverage, mutants | all pass, 90%, 26/30 and 14/20 | 19 cases in 12 runs, 100.0% of lines, 26/30 and 20/20 | 19 cases in 12 runs, 100.0% of lines, 26/30 and 20/20 | 18 cases in 12 runs, 99.6% of lines, 26/30 and 20/20 | 18 cases in 12 runs, 100%, 28/30 and 20/20 | 15 cases in 12 runs, 100%, 28/30 and 20/20 | 12 of 12, 100%, 28/30, 20/20 | sign-off command |
| power at the workload (TT) | 2.0 to 3.0: at most 120 mW | 111.64 mW at 857 ps | 111.26 mW at 857 ps | 104.15 mW | 138.4 mW | 138.4 mW, of which SRAMs 109.1 | 138.4 mW | sign-off command |
| hand-off views | built by make, committed ones equal | 7 of 7 equal, 8 of 8 read-backs | 7 of 7 equal, 8 of 8 read-backs | 7 of 7 equal, 8 of 8 read-backs | 7 of 7 equal, 8 of 8 read-backs | 7 of 7 equal, 8 of 8 read-backs | 7 of 7, 8 of 8 | `rebuilt`, `make eco-views-check` |

The bench row counts cases and runs: 2.1 and 3.0 run 19 cases (the 18
locked ones and the project's saturation case) in the 12 runs of the design
file. The sign-off's bench check counts 18 items for them, the 12 runs, the
check that the block stands once as the bench's `dut`, the applied period
of each of the four clocks and the reset.

Power at the workload by group, from the sign-off command at TT. The 2.1
and 3.0 workloads run with clk_dsp at 857 ps, the others at 960 ps:

| group (mW) | 3.0 (h58-2) | 2.1 (release-2.1) | 2.0 (release-2.0) | 1.2 (release-1.2) |
|---|---|---|---|---|
| SRAMs (42.0 of it the specification's 3 mW each) | 80.43 | 80.44 | 76.81 | 109.08 |
| clock network | 8.32 | 8.22 | 7.52 | 7.81 |
| registers | 11.04 | 10.93 | 9.89 | 10.48 |
| logic | 11.84 | 11.66 | 9.93 | 11.08 |
| total | 111.64 | 111.26 | 104.15 | 138.45 |
| of which leakage | 1.95 | 1.95 | 1.94 | 1.94 |

The ideal of 2.0, 1.2 with every idle SRAM clock edge removed, is 106.20 mW
(run measure-1.2); 2.0 is 2.05 mW under it. The duty of each SRAM port and
what rests on the kit's SRAM views are in the release notes. If all of 2.0's
power but the fixed 42.0 mW and the leakage grew with the clock, 2.0 would
draw 111.4 mW at 857 ps, which is the figure to compare 2.1's with.

Utilization is the area of every placed instance, SRAMs and taps included
and fill left out, over the core area. The SRAMs' halos count as free area.
The starting figure is taken on the floorplan's database and the final one on
the routed database, as `make checks` prints them (`scripts/utilization.py`).

The hold cells by clock pair, split into SRAM and flop paths, are in
`doc/integration.rst` and in `build/checks/hold_cells/by_clock_pair.txt`
after `make checks` (`build/checks-polarity/` for 1.1, `build/checks-grade28/`
after `make grade28-checks` for 2.1).

## Hand-off views

`make views` writes, from the final routed database after the hold ECO and
fill, into `build/flow/views/`: the GDS that the sign-off judged, the scan
netlist with its chain description, a LEF abstract, Liberty timing models at
SS, TT and FF for both modes, each with an early twin for hold, SPEF at the
three corners, and the SDC of both modes as written and with propagated
clocks. The abstract and the functional models with their early twins are
committed under `views/`; the whole sign-off run compares them with the
rebuilt ones. `make views-check` reads every view back, and
`make views-check-faults` shows each read-back missing on a damaged view.
For 2.1, `make grade28-views` writes the same set into
`build/grade28/flow/views/`, and its abstract and functional models are
committed under `grade28/views/`. The integration notes
(`doc/integration.rst`) say what each view stands for and how to use it.

## Status

Release 3.0, signed off in its development run, not yet released: release
2.1 laid out again in the second transmitter's outline, die 351.324 x
58.320 um, with 2.1's RTL, constraints, ports, edges and pin order. 2.1's
netlist was first placed in the new outline with 2.1's settings (run
measure-3.0): +10.3 ps after the tree, every endpoint under +30 ps in the
equalizer's products and outputs, with launch stages 80 to 118 ps over the
reference behind fanouts of 18 to 27 and about 20 ps of derate below the
common point. Repair had stopped at its 10 ps margin. Repair to a 30 ps
margin with the scan flops free to be sized took the tree stage to +30.1 ps
for 1 um2. A leaf-cluster bound and a fanout bound were tried and dropped.
Runs h58-1 and h58-2 then led to the placement step for cells behind the
SRAMs, the slew margin, the setup ECO of SLVT swaps, the hold margin of
11 ps with padded delay cells, and the ECO's slew and clock-leaf repair.
The development run h58-2 gave SIGNOFF PASS for `txdsp-h58` with the record
rows that its `--record` run wrote (+21.1 ps at SS in the functional mode,
+8.30 ps at worst (FF), 111.64 mW at 857 ps), and the own checks, floorplan check and read-back
passed on its database. The release run of all six releases from one clone
at one commit has not run yet, so 3.0 is not released.

Release 2.1, closed: the 28 GBd grade of 2.0, with clk_dsp at 857 ps and
clk_half at 1,714 ps in 2.0's outline and pins, from 2.0's RTL unchanged.
The 2.0 layout was timed at the new periods before any change (run
measure-2.1: -74.5 ps at SS, 138 failing endpoints, all in the equalizer
and the forward transform). The grade has its own
functional constraints, and the shared flow runs with its options:
Booth-encoded multiplies (from run grade28-1), M7 straps over the 32x46
register files, the macro buffer step and a hold margin of 9 ps (from run
grade28-2), and a setup reserve of 30 ps in the hold ECO. Its own configuration has `frozen` against
2.0, the power goal, its own views with `rebuilt`, record rows and
`[[fault]]` entries for the checks that 2.1 adds. Those checks are the edge
counts over a case that loads coefficient bank 1 and swaps to it, the
project's saturation case (run edges-2.1), and the list of hold cells on
paths under +30 ps of setup. Run release-2.1 gave SIGNOFF PASS for all five
configurations from one clone at one commit at the release bars and exited
0, and the own checks, floorplan check, read-back and damaged-input runs
passed on every database that they cover. 2.1 draws 111.26 mW at the
workload at 857 ps, against 104.15 mW for 2.0 at 960 ps and the goal of
120 mW. Nothing of 2.1 is open against a limit.

Release 2.0, closed: the 1.2 function with 17 SRAM clock pins behind gates
of their own, as one patch on 1.2's RTL; the 1.2 bench on it unchanged; the
gate sized from the kit's Liberty before the RTL (run gate-budget); each
port's duty and the ideal power measured on 1.2 first (run measure-1.2);
the 2.0 flow through the 1.0 scripts with the tree step, spare and hold ECO
options that the earlier releases leave unset; its own configuration with
`frozen` against 1.2, a power goal, its own views with `rebuilt`, record
rows and `[[fault]]` entries for the checks that 2.0 adds; the project's
edge counts at every SRAM clock pin and clock gate on the RTL and the final
netlist, the query of every SRAM clock pin's driver, the clock-gating and
setup-comparison reports. Run release-2.0 gave SIGNOFF PASS for all four
configurations from one clone at one commit at the release bars and exited
0, and the own checks, floorplan check, read-back and damaged-input runs
passed on every database that they cover. 2.0 draws
104.15 mW at the workload against 138.45 mW for 1.2, 2.05 mW under the
ideal of 106.20 mW. Nothing of 2.0 is open against a limit.

Release 1.2, closed: the swap-done flag as patches of the RTL, bench, model
and cases on top of 1.1's, with new cases (18 cases in 12 runs); the
metal-only ECO stages on the 1.1 database (plan proved by z3, nearest free
spares, ECO route of the touched nets, final extraction, GDS and picture);
the project's GDS comparison of 1.1 and 1.2 (`make swapdone-masks`: M1 to M6
and V1 to V5 changed) and its net-by-net DEF comparison (`make
swapdone-nets`); the ECO's own configuration with `frozen` (base layers,
power layers, one listed clock-tree exception), `equiv`, `rtl`, goals of zero
cells added, removed, moved and resized, its own views with `rebuilt`, its
own record rows and two `[[fault]]` entries for the checks it changes; the
renewed models of every release with reset arcs under the block's own bound.
Run release-1.2 gave SIGNOFF PASS for all three configurations from one
clone at one commit at the release bars, and the own checks, floorplan
check, read-back and damaged-input runs passed on the 1.1 and 1.2
databases. Nothing of 1.2 is open against a limit.

Release 1.1, closed: the polarity change as patches of the RTL, bench,
model and cases, with three new cases (15 cases in 12 runs); the ECO stages
on the 1.0 database; the ECO's own configuration with `frozen`, `equiv`,
`rtl`, goals on the frozen figures, its own views with `rebuilt` and its own
record rows; timing models with on-chip variation at the inputs. Run
release-1.1 gave SIGNOFF PASS for both configurations from one clone at the
release bars, and the own checks, floorplan check and read-back passed on
the ECO database. Nothing of 1.1 is open against a limit.

Release 1.0, closed: the specification, interface, integration notes, release notes and
review table (`doc/`), the reference model and its 12 cases, the RTL at full
size (W = 12), the bench, constraints for both modes, the flow from synthesis
through clock trees, routing, the hold ECO stage, fill and GDS, with scan in
8 chains stitched by location, the hand-off views, and the project's own
checks. `make signoff` from a fresh clone runs all of it and gave SIGNOFF
PASS in runs clean-1, clean-2 and release-1.0.

RTL freeze: the RTL was frozen at commit 667f6bb, the one that landed it; no
RTL file has changed since. From here an RTL change needs a reason from a
report, a review or a failing test. The frozen outline, from the floorplan
script at 52% starting utilization on the frozen RTL and synthesis script, is
fixed in `flow/floorplan.py` and checked by `flow/check_floorplan.py`:

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| die | 294.678 | 68.850 | 20,288.6 |
| core | 290.358 | 64.530 | 18,736.8 |

The block is flat, with no hardened partition inside it, so its sign-off
timing is already flat timing.

### Open items and known weaknesses

Open for release 3.0:

- The release run. 3.0's figures come from its development run h58-2, whose
  sign-off and own checks passed at the development bars. No run has yet
  signed off 1.0 to 3.0 from one fresh clone at one commit at the release
  bars. 1.0 to 2.1 rebuild from the shared scripts with every 3.0 option
  unset. Their floorplan-to-tree databases and 2.1's hold-ECO database were
  rebuilt byte-equal to run release-2.1's before the changes landed (run
  h58-1's record), and the other stages are judged only in that release run.
- Setup of 3.0 is +21.1 ps at SS in the functional mode, 1.1 ps over the
  bound of +20 ps. The run-to-run swing between two placements was 12.6 ps
  at global route (runs h58-1 and h58-2). The paths under +30 ps are all
  SLVT but for their flops, so the setup ECO has nothing left to swap there.
  Swapping the flops as well gained 2.5 ps in the ECO's timing. That variant
  was dropped while the ECO's routing stopped on a pin without an access
  point, which the padding of the delay cells later cured, and it was not
  tried again.
- The causes that the split found (run measure-3.0) were compensated, not
  removed. The launch fanout of the equalizer's products and the derate
  below the common point remain. Repair to a larger margin and the SLVT
  swaps shortened the logic instead. In the final layout one endpoint is
  under +30 ps: ``u_equalizer.high_7`` at +21.1 ps, with a launch stage
  23.7 ps over the reference and 18.2 ps of derate below the common point
  (`make h58-closure`). A leaf-cluster bound and a fanout bound of 12 gained
  nothing after the tree. No common branch and no useful skew were tried.
- CI on the 3.0 steps was timed beside other runs (994 s at 4281ab3), not
  on an idle machine.

Nothing is open against a limit in releases 1.0 to 2.1. These weaknesses
are known and stay:

- 2.1's hold margin is +8.47 ps at FF, against 2.0's
  +8.05 ps. Its hold ECO works to 9 ps, since 2.0's 8.0 ps left +7.998 ps at FF in run
  grade28-2. Its setup reserve is 30 ps against 2.0's 100 ps, and `make
  grade28-hold-setup` lists every hold cell on a path under +30 ps of setup
  at SS with the hold path that it delays.
- 2.1's coverage of 100.0% of lines and
  100.0% of branches rests on the project's own
  saturation case (`tests/cases/saturation`), which joins the bench's
  `apb` run. The locked cases alone reach 99.6% of lines (963 of 967) and
  99.4% of branches, as in 2.0. The case clips only bins 0 and 32 with B = 0,
  so a bin clipped through its partner's B term is not reached (run
  edges-2.1).
- The mutant counts of 2.1 are 26/30 and 20/20. The two mutants of 2.0 that
  hold a clock gate open through its test enable still survive, since the
  bench cannot see them. The project's edge counts catch both (run
  gate-edges), and `make grade28-gate-edges-faults` shows the gate counts
  missing on such a gate (run edges-2.1).
- 2.1's power and SRAM timing rest on the kit's views, as 2.0's do. The
  fakeram views charge an idle clock edge like an access, so much of the
  saving that 2.1 keeps from 2.0 is theirs, and every SRAM path is timed on
  the typical view with a 10% derate. At 857 ps an SRAM read at SS (240 ps
  with the derate) takes 28% of the cycle.
- 2.1's timing models are for 857 ps and 1,714 ps. They are written with
  `constraints/func_28g.sdc` from the 2.1 layout, whose placement and tree
  are new, so their port arcs moved against 2.0's and a top that used 2.0's
  must be timed again. 2.0's models stay those of the 960 ps grade.
- The record rows of txdsp-28g that run release-2.1 compared against came
  from the development run grade28-2, whose setup (+21.8 ps) lies 11.2 ps
  from the release's, inside the tolerance of 2% of the period (17.1 ps).
  They have since been written again from run grade28-4, whose database is
  byte-equal to the release run's.
- 2.1's setup margin is +10.6 ps at SS, 0.6 ps over the grade's own bound of
  +10 ps. The four endpoint groups under +30 ps (20 endpoints) are multiply
  products of the forward transform's twiddle stage and the equalizer, each
  with a launching flop behind a buffer of 52 to 77 loads and a capture
  clock 38 to 53 ps ahead of its launch clock (run closure-2.1). Duplicated
  operand registers or a later capture clock there is the first step if the
  margin is to grow.
- 2.0's setup margin is +25.4 ps at SS, 9.3 ps less than 1.2's. 80
  flop-to-flop endpoints in the equalizer and fft multiply pipelines lost
  more than 10 ps against 1.2 with the new placement and tree
  (`make lowpower-setup-compare`; the worst has its capture clock 44 ps
  ahead of its launch clock). No SRAM, gate-enable or port path lost as
  much.
- 2.0's hold margin is +8.05 ps at FF, at the target. It needed the hold
  ECO option for the other loads of a touched net (runs lowpower-1 to
  lowpower-3).
- 2.0's line and branch coverage is 99.6% and 99.4% (1.2: 100%). The
  equalizer's output saturation was reached in 1.2 only by the random values
  that the simulator gives the SRAM model's unknown read data on idle
  coefficient reads. With the gate, an idle read holds the last coefficient,
  and no case of the locked bench saturates. The bar is 90%.
- Four mutants survive on 2.0's RTL (26 of 30 caught, 1.2: 28 of 30): 1.2's
  two and two that hold a clock gate open through its test enable. The
  bench cannot see the latter, and the project's edge counts catch both
  (run gate-edges).
- Much of 2.0's saving is the kit view's: the fakeram views charge an idle
  clock edge like an access, which a real memory does not.
- 2.0's timing models differ from 1.2's by up to 135 ps at the ports, so a
  top that used 1.2's must be timed again.

- The SRAMs are the kit's fakeram and fakeregfile macros, with typical-only
  Liberty and LEF-only layout. Timing at SS and FF uses the typical view with
  a 10% derate, power and IR drop use 3 mW per SRAM, and DRC and LVS see the
  SRAMs as abstracts. Every figure that rests on them is an estimate.
- Two mutants survive: the equalizer's accept flag stuck at 1 (mutant 11)
  and the inverted write clock of the 64x64 register file (mutant 16). No
  test at the ports, registers or netlist can see either; the argument is in
  the specification's Test section, "Mutants that no test can catch".
- Hold margin is +7.8 ps at worst. The sign-off command's notes on closing
  report hold inside a block 4 to 6 ps worse in a top's flat timing than in
  the block alone, so the margin covers that with little to spare.
- The 1.0 timing models were nominal, so flat port slack with the block's
  5% OCV was up to 35.0 ps (setup) and 20.0 ps (hold) below the models'
  (release-1.0). The renewed 1.0 models and the 1.1 models carry the derates
  in their input setup and hold arcs; clock-to-output stays nominal, and the
  top derates it. The reset arcs of the earlier models were optimistic by up
  to 209 ps at SS; the renewed models of every release carry the block's own
  reset bound, and the read-back judges them.
- Clock-to-output in the models agrees with flat timing within 1% (largest
  difference 1.97 ps, dac_valid at SS), the lookup between two load points of
  the table. The early models take their transitions from the longest path,
  and the shift-mode arcs from the resets to the outputs carry the longest
  delay in both models. Paths from the resets are not compared.
- ASAP7 has one set of extraction rules, so the three SPEF files are equal;
  the corners differ in the cells' Liberty only.
- The ECO's difference terms come from truth tables over the registers that
  feed them, found by the project's script. The sign-off command's `equiv`
  and `rtl` proved the result against the patched netlist and RTL; one
  `rtl` compare point of the 1.0 logic rests on random cycles, as the
  command notes.
- The spare flops have no scan access, and a spare used by a later ECO
  stops being a spare in the checks. In 1.2 the swap-done flag is such a
  flop: its D cone is not covered by scan, and a capture that reads
  SWAP_STATUS needs rst_dsp_n held or bit 7 masked (specification, Test).
- The 1.2 route stage makes each touched net again: the router routes a
  changed net whole, and leaving the wires in place kept few more segments
  (run keep-wires-1), so 1.2 changes M1 to M6 (review item F6, first branch
  not met).
- The 1.2 plan stage finds cut points and change terms on random values and
  proves each before taking it; in run swapdone-1, before the proof was
  added, a change matched on random values failed `equiv` and `rtl`.
- CI (`.ci/run` on a fresh clone with an empty HOME) runs the function
  checks of the newest RTL and the flow to placement of 3.0 only. The flows
  of 1.0 to 2.1 run in their sign-off targets and the release run, so a
  change to a shared script reaches them only there. CI took 16 min 34 s
  (994 s) at 4281ab3 beside other runs, within its aim of 20 minutes.
- The 1.0 hold ECO's port margin is taken as met at endpoints that already
  have its delay cell, since 1.0 signed them off so; the 1.1 repair gives
  them no second cell.
- The bench's framer driver acts three eighths of a clk_half period after the
  edge, since Verilator 5.046 dropped falling clk_dsp events when the driver
  woke at one (specification, Testbench).
- Two of the sign-off faults of the project's own checks (`utilization` and
  `hold_cells`) expect only the check's MISS line with its name, not a
  particular figure. `tests/faults/in_copy.sh` refuses to
  damage a database only where `build/` links out of the working tree.
- The GDS files of two builds differ in the library date of their header, so
  the GDS is compared by the sign-off command's checks and not byte by byte.
- The netlist view is linked against the SS Liberty only, and the
  propagated-clock SDC files are written but not read back.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the function checks of the newest RTL, 2.1's, which 3.0 shares
(`signoff run h58/txdsp-h58.toml --only lock,design,bench,coverage,mutants`
on the copy of the 2.0 RTL, with the saturation case, `make h58-function`),
the 3.0 flow through detailed placement (`make h58-place`), `signoff run
--early` on that database (`make h58-early`), and the floorplan and scan
check with the 3.0 outline (`flow/check_floorplan.py`) on it (`make
h58-placed-check`). CI leaves the flows and function checks of 1.0 to 2.1 to
their sign-off targets (`make signoff`, `make eco-signoff`, `make
swapdone-signoff`, `make lowpower-signoff`, `make grade28-signoff`, which
run the whole sign-off, bench, coverage and mutants included) and to the
release run. Their sources are frozen or locked, and 3.0 runs 2.1's RTL and
bench. `.ci/run` on a fresh clone at 4281ab3 with an empty HOME took 16 min
34 s (994 s, "ci: 4 passed, 0 failed"), beside the damaged-input runs of
3.0's own checks. 2.1's steps took 632 s at 31351c6 on a fresh clone.

`make place` runs the flow through detailed placement and `make gds` through
the GDS, all into `build/flow/`. `make views` writes the hand-off views.
`make signoff` rebuilds from a clean checkout through the GDS and the views,
then runs the whole sign-off, the floorplan check, the project's own checks
(`make checks`: scan shift through every chain, four-state reset simulation,
clock skew and insertion, utilization, hold-cell share by clock pair, SLVT
share and M1 use) and the read-back of the views (`make views-check`). Pin
the thread count, as the runs here did: `make signoff NUM_THREADS=8
SIGNOFF_JOBS=8`, with `SIGNOFF_FLAGS=--release` for a release. On 8 threads
it took 70 minutes in release-1.0.

The project needs these installed tools: `signoff` (the sign-off command,
whose verdict is the project's sign-off), Yosys with read_slang, OpenROAD
with OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, z3 (the 1.2 plan
stage's proof), ImageMagick (`make images` only) and the ASAP7 kit with its OpenROAD-flow-scripts
platform in `$FLOW_HOME`.

Release 1.1: `make eco-signoff` builds release 1.0's database if needed,
copies and patches the sources (`make eco-source`), synthesizes the patched
RTL (`make eco-synth`), runs the ECO stages into `build/eco/polarity/`
(`make eco-flow`: netlist, spares, placement, ECO route, extraction, repair,
fill, GDS and picture), builds the 1.1 views (`make eco-views`), and runs the
ECO's sign-off, the floorplan check and the project's own checks on the ECO
database (`make eco-checks`) and the read-back of its views
(`make eco-views-check`). `make eco-function` runs the 1.1 function checks,
which CI runs beside 1.0's.

Release 1.2: `make swapdone-signoff` builds the 1.1 database if needed,
applies the 1.2 patches on top of the 1.1 copy (`make swapdone-source`),
synthesizes the result, runs the ECO stages into `build/eco/swapdone/`
(`make swapdone-flow`: plan, spares, ECO route, extraction, final database,
GDS, picture, and the swap loop's timing before and after), compares the
1.1 and 1.2 GDS and DEF (`make swapdone-masks`, `make swapdone-nets`),
builds the 1.2 views and runs the ECO's sign-off, the floorplan check, the
own checks and the read-back. `make script-tests` runs the tests of the
project's own ECO scripts (spare cells against the scan view and checks,
the GDS and DEF comparisons) on the routed 1.0 and 1.1 databases.
`make swapdone-used-spares` writes the list
of used spares (`eco/swapdone/used_spares.txt`) that the scan view and the
checks read. `make swapdone-function` runs the 1.2 function checks.

Release 2.0: `make lowpower-signoff` applies `lowpower/rtl.patch` on top of
the 1.2 copy (`make lowpower-source`), runs the 1.0 flow into
`build/lowpower/flow/` with the 2.0 options at 7 threads (`make
lowpower-flow`), builds the 2.0 views, and runs the sign-off of
`lowpower/txdsp.toml`, the floorplan check, the own checks, the read-back,
the query of the SRAM clock pins' drivers (`make lowpower-macro-clocks`),
the edge counts on the RTL and the final netlist (`make edges-rtl
gate-edges-rtl edges-netlist gate-edges-netlist`) and the clock-gating and
setup-comparison reports (`make lowpower-reports`). `make
lowpower-own-faults` runs those checks on their damaged inputs. `make
lowpower-measure` repeats the 1.2 measurement from a 1.2 sign-off folder,
`make lowpower-gate-budget` the gate's timing into its pin, and `make
lowpower-image` makes the 2.0 picture.

Release 2.1: `make grade28-signoff` copies the 2.0 RTL into
`build/grade28/src` (`make grade28-source`, which would apply any
`grade28/*.patch` on top, and there is none), gathers 2.0's cases and the
saturation case for the bench (`make grade28-cases`), runs the shared flow
into `build/grade28/flow/` with the 2.1 options at 7 threads (`make
grade28-flow`) and builds the 2.1 views (`make grade28-views`). It then runs
the sign-off of `grade28/txdsp-28g.toml`, the floorplan check, the own
checks timed with the grade's constraints (`make grade28-checks`), the
read-back, the query of the SRAM clock pins' drivers (`make
grade28-macro-clocks`), the clock-gating checks (`make grade28-clock-gates`),
the edge counts over the workload and the bank-1 case on the RTL and the
final netlist (`make grade28-edges-rtl grade28-gate-edges-rtl
grade28-edges-netlist grade28-gate-edges-netlist`), the saturation case with
its counter (`make grade28-saturation`) and the list of hold cells on paths
under +30 ps of setup (`make grade28-hold-setup`). `make grade28-own-faults`
runs those checks on their damaged inputs, and `make grade28-checks-faults`
and `make grade28-views-check-faults` the shared ones. `make
grade28-function` is CI's function step. `make grade28-measure` times the
2.0 database with the grade's constraints (run measure-2.1), and `make
grade28-image` makes the 2.1 picture.

Release 3.0: `make h58-signoff` runs the shared flow on 2.1's RTL copy into
`build/h58/flow/` with 2.1's options and the 3.0 ones at 7 threads (`make
h58-flow`): the outline (`FLOW_OUTLINE=347.004x54.000`), timing repair to a
30 ps setup margin with the scan flops free to be sized, a 10% slew margin in
the repair after global routing, a hold ECO margin of 11 ps, and the
placement step that moves every cell on an SRAM pin that lies behind the
SRAM to its pin side (`h58/macro_front.tcl`). It builds the 3.0 views
(`make h58-views`) and runs the sign-off of `h58/txdsp-h58.toml`, the
floorplan check with the 3.0 outline (`make h58-floorplan-check`), the own
checks (`make h58-checks`), the read-back, the SRAM clock pins' drivers, the
clock-gating checks, the edge counts on the 3.0 netlist (`make
h58-edges-netlist h58-gate-edges-netlist`), the hold cells on paths under
+30 ps of setup (`make h58-hold-setup`) and the closure report with the
split of each group's skew (`make h58-closure`). `make h58-own-faults`,
`make h58-checks-faults` and `make h58-views-check-faults` run the damaged
inputs. `make h58-cts` and `make h58-measure` time a placed or clocked 3.0
database with wires estimated from the placement (run measure-3.0), and
`make h58-image` makes the 3.0 picture. `make -j4 release` is the release
run of all six releases.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, release notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the SRAM macros |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench |
| `constraints/` | `func.sdc`, `func_28g.sdc` (2.1), `shift.sdc` |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, GDS and view stages |
| `scripts/` | the project's own checks and the read-back of the views |
| `views/` | committed hand-off abstract and functional timing models, generated by `make views-update` |
| `signoff/` | sign-off configuration and locked limits |
| `eco/polarity/` | release 1.1: RTL and bench patches, ECO stages, configuration, committed 1.1 views |
| `eco/swapdone/` | release 1.2: RTL and bench patches, metal-only ECO stages, configuration, used spares, committed 1.2 views |
| `lowpower/` | release 2.0: RTL patch, configuration, flow settings, SRAM clock table, edge counts, reports, faults, committed 2.0 views |
| `grade28/` | release 2.1: configuration, design file, power grid and placement steps, hold ECO settings, faults, timing measurement, settling-time and hold-setup scripts, committed 2.1 views |
| `h58/` | release 3.0: configuration, design file, placement step, setup ECO and hold ECO settings, skew split of the closure report, committed 3.0 views |
| `tests/` | the reference model's cases, the 2.1 saturation case with its generator, counter and check, the damaged inputs of the own checks, spare-cell tests |
| `runs/` | run table and records |
