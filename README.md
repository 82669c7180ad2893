# Rathlin-TXDSP

Rathlin-TXDSP (`txdsp`) is one of the 64 transmit engines of a 100G coherent
ONU. It takes every 64th overlap-save block of the 25 GBd stream as 16-QAM
symbol words, codes symbol pairs across the X and Y polarizations (Alamouti),
inserts pilots and the burst preamble, transforms each 64-point block, applies
one widely-linear multiply per bin, transforms back, discards the overlap and
drives four 8-bit DAC codes. It is one flat hard block in ASAP7 at 1.0417 GHz
with 14 SRAM macros, a 12-bit transform word and four clocks, timed in a
functional and a scan-shift mode.

![Release 1.1, routed: ECO cells in red, spare groups in blue; west to east: feedback and mapper, assembly, forward transform, reorder and equalizer, inverse transform, output](doc/images/routed-1.1.png)

The picture is the routed block of release 1.1 (run release-1.1), made by
`eco/polarity/image.py` with the 85 ECO cells marked red and the 51 spare
groups blue, and reduced by `make eco-image` from the build of that run. The 1.0 picture is
`doc/images/routed.png`.

## Releases

Release 1.0 is the signed-off block. Release 1.1 adds per-tributary polarity
inversion of the DAC codes as a functional ECO on the 1.0 database (every 1.0
cell in its place, the same outline, pins and pin order, the clock tree
changed only by new sinks), spare cells for later metal-only ECOs, and
timing models that carry the block's on-chip variation at the inputs. Both
build from this checkout: `make signoff` rebuilds and signs off 1.0 with its
own configuration (`signoff/txdsp.toml`), and `make eco-signoff` builds the
ECO on that database and signs it off with its own (`eco/polarity/txdsp.toml`,
name `txdsp-polarity`), which holds the same locked limits, a `[frozen]`
table against the 1.0 database and its own targets.

Run release-1.1 cloned main into a new folder with an empty `build/` and
built release 1.0 with `make flow`, then `make signoff` (release 1.0) and
`make eco-signoff` (release 1.1), both at the release bars with 8 threads.
The checkout was brought forward by `git pull` between steps while fixes
landed, and the last sign-off ran at commit 22dd063; the content hashes of
the stages show which ones each step reran (`runs/release-1.1.rst`). The
verdicts:

    SIGNOFF PASS txdsp: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS txdsp-polarity: 32 passed; not applicable: antenna, levels

The release notes (`doc/release_notes.rst`) list the contents, the change,
compatibility and weaknesses of each release, and the integration notes
(`doc/integration.rst`) what the integrator needs.

## Targets and results

Timing is from the sign-off command on the routed layout with extracted
parasitics, at SS (0.63 V, 100 C), TT and FF, in both modes, with 5% OCV and
the specification's uncertainty. The SRAMs have typical-only views, so every
figure that rests on their timing or power is an estimate. The 1.1 column is
from run release-1.1 (commit 22dd063), the 1.0 column from run release-1.0 (commit 6187299).

| target | limit | 1.1 (release-1.1) | 1.0 (release-1.0) | from |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off command, release bars |
| throughput (`bench_block_cycles`) | 128 cycles | 128 | 128 | bench workload |
| latency (`bench_latency_cycles`) | 640 cycles | 560 | 560 | bench workload |
| latency spread | 0 | 0 | 0 | bench workload and pacing |
| setup, both modes, every corner | no violation | +34.7 ps at SS (func) | +34.5 ps | sign-off command |
| hold, both modes, every corner | no violation | +8.0 ps worst (FF) | +7.8 ps (TT) | sign-off command |
| hold cells | under 10% of std-cell area | 1.42% (1,009 cells) | 1.42% (1,007) | `make checks` |
| skew over clk_dsp and clk_half sinks | 80 ps | 54 ps at SS | 54 ps | `make checks` |
| insertion delay | 350 ps each | at most 282 ps | 282 ps | `make checks` |
| SLVT share | at most 35% | 18.4% of cells (spares apart) | 18.4% | `make checks` |
| utilization, start and final | 52% at start | 52.4%, 57.3% (0.37% spares) | 52.4%, 56.8% | `make checks` |
| die area (frozen outline) | at most 20,289 um2 | 20,288.6 um2, unchanged | 20,288.6 um2 | sign-off command, goals |
| frozen ports, pins, order, outline, placement, clock tree | unchanged but listed exceptions | 7 of 7 | not judged | sign-off command (`frozen`) |
| cells added, moved, removed | 751, 0, 5 at most | 750, 0, 5 | | sign-off command (`goals`) |
| equivalence with the patched netlist and RTL | proved | `equiv` 6 of 6, `rtl` 7 of 7 | 1.0 RTL | sign-off command |
| static IR drop, 3 mW per SRAM | 3% per rail | VDD 2.91%, VSS 2.21% | 2.91%, 2.21% | sign-off command |
| DRC and LVS | clean | clean (SRAMs are LEF-only) | clean | sign-off command |
| placed cells (`placed_cells`) | about 50,000 | 51,950 (85 ECO, 663 spare, 2 hold) | 51,205 | sign-off command |
| bench, coverage, mutants | all pass, 90%, 26/30 and 14/20 | 15 cases in 12 runs, 100%, 28/30 and 20/20 | 12 of 12, 100%, 28/30, 20/20 | sign-off command |
| power at the workload (TT) | | 138.4 mW, of which SRAMs 109.1 | 138.4 mW | sign-off command |
| hand-off views | built by make, committed ones equal | 7 of 7 equal, 8 of 8 read-backs | 7 of 7, 8 of 8 | `rebuilt`, `make eco-views-check` |

Utilization is the area of every placed instance, SRAMs and taps included
and fill left out, over the core area. The SRAMs' halos count as free area.
The starting figure is taken on the floorplan's database and the final one on
the routed database, as `make checks` prints them (`scripts/utilization.py`).

The hold cells by clock pair, split into SRAM and flop paths, are in
`doc/integration.rst` and in `build/checks/hold_cells/by_clock_pair.txt`
after `make checks` (`build/checks-polarity/` for 1.1).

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
The integration notes (`doc/integration.rst`) say what each view stands for
and how to use it.

## Status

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

Nothing is open against a limit in either release. These weaknesses are
known and stay:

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
  top derates it. The reset arcs of the models are optimistic by up to
  209 ps at SS (they subtract clock latency, which the block's reset bound
  ignores), and are reported, not judged.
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
  stops being a spare in the checks.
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

It runs `signoff run signoff/txdsp.toml --only lock,design,bench,coverage,mutants`,
the same for release 1.1 on the patched copy (`make eco-function`), the flow through global placement, `signoff run --early` on the placed
database, and the floorplan and scan check (`flow/check_floorplan.py`).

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
with OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, ImageMagick
(`make images` only) and the ASAP7 kit with its OpenROAD-flow-scripts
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

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, release notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the SRAM macros |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, GDS and view stages |
| `scripts/` | the project's own checks and the read-back of the views |
| `views/` | committed hand-off abstract and functional timing models, generated by `make views-update` |
| `signoff/` | sign-off configuration and locked limits |
| `eco/polarity/` | release 1.1: RTL and bench patches, ECO stages, configuration, committed 1.1 views |
| `tests/` | the reference model's cases, the damaged inputs of the own checks, spare-cell tests |
| `runs/` | run table and records |
