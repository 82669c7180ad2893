# Rathlin-TXDSP

Rathlin-TXDSP (`txdsp`) is one of the 64 transmit engines of a 100G coherent
ONU. It takes every 64th overlap-save block of the 25 GBd stream as 16-QAM
symbol words, codes symbol pairs across the X and Y polarizations (Alamouti),
inserts pilots and the burst preamble, transforms each 64-point block, applies
one widely-linear multiply per bin, transforms back, discards the overlap and
drives four 8-bit DAC codes. It is one flat hard block in ASAP7 at 1.0417 GHz
with 14 SRAM macros, a 12-bit transform word and four clocks, timed in a
functional and a scan-shift mode.

![Routed block, west to east: feedback and mapper, assembly, forward transform, reorder and equalizer, inverse transform, output](doc/images/routed.png)

The picture is the routed block of run eco-2, made by `flow/image.py`
and reduced by `make images`.

## Targets and results

Timing is from the sign-off command on the routed layout with extracted
parasitics, at SS (0.63 V, 100 C), TT and FF, in both modes, with 5% OCV and
the specification's uncertainty. The SRAMs have typical-only views, so every
figure that rests on their timing or power is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | eco-2 |
| throughput (`bench_block_cycles`) | 128 cycles | 128 | eco-2, bench workload |
| latency (`bench_latency_cycles`) | 640 cycles | 560 | eco-2, bench workload |
| latency spread | 0 | 0 | eco-2, bench workload and pacing |
| setup, both modes, every corner | no violation | +34.5 ps at SS (func) | eco-2 |
| hold, both modes, every corner | no violation | +7.8 ps worst (FF) | eco-2 |
| hold cells | under 10% of std-cell area | 1.42% (1,007 cells, 99.5 um2) | eco-2, `make checks` |
| skew over clk_dsp and clk_half sinks | 80 ps | 54 ps at SS, 51 at FF | eco-2, `make checks` |
| insertion delay | 350 ps each | at most 282 ps (SS) | eco-2, `make checks` |
| SLVT share | at most 35% | 18.4% | eco-2, `make checks` |
| starting utilization | 52% | 52.4% (56.8% final) | eco-2, `make checks` |
| signals on M2 to M7, M8 and M9 for power | | no signal on M1, M8 or M9 | eco-2, routing check and `make checks` |
| static IR drop, 3 mW per SRAM | 3% per rail | VDD 2.91%, VSS 2.21% | eco-2 |
| DRC and LVS | clean | clean (SRAMs are LEF-only) | eco-2 |
| size | about 50,000 placed cells | 51,205 | eco-2 |
| bench, coverage, mutants | all pass, 90%, 26/30 and 14/20 | 12 of 12, 100%, 28/30 and 20/20 | eco-2 |

Hold cells by clock pair are in `runs/eco-2.rst`, and the worst paths of
every mode and corner of the first full run in `runs/route-1.rst`.

## Status

The whole sign-off run on the routed GDS of eco-2 gave SIGNOFF PASS, and
the project's own checks pass on the same database, so the block is signed
off in the frozen outline. Hold was closed by a scripted ECO stage on the
routed database (`flow/eco_hold.tcl`), which `make` runs after detailed
routing. `signoff/pending` is empty and has been removed.

Closed: the specification, interface, integration notes and review table
(`doc/`), the reference model and its 12 cases, the RTL at full size (W = 12),
the bench, constraints for both modes, and the flow from synthesis through
clock trees, routing, fill and GDS, with scan in 8 chains stitched by location
and the project's own checks, all passing on eco-2.

Open: `make signoff` has not been run end to end from a clean checkout (its
stages were run one by one into the build folder), and `make views` has not
been run through make (its script ran on route-2's database). The frozen
outline is stated here but is not part of the locked limits.

RTL freeze: the RTL was frozen at commit 667f6bb, the one that landed it; no
RTL file has changed since. From here an RTL change needs a reason from a
report, a review or a failing test. The frozen outline, from the floorplan
script at 52% starting utilization on the frozen RTL and synthesis script, is:

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| die | 294.678 | 68.850 | 20,288.6 |
| core | 290.358 | 64.530 | 18,736.8 |

The block is flat, with no hardened partition inside it, so its sign-off
timing is already flat timing.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/txdsp.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, `signoff run --early` on the placed
database, and the floorplan and scan check (`flow/check_floorplan.py`).
`make place` runs the flow through detailed placement and `make gds` through
the GDS, all into `build/flow/`. `make signoff` rebuilds from a clean checkout
through the GDS, then runs the whole sign-off and the project's own checks
(`make checks`: scan shift through every chain, four-state reset simulation,
clock skew and insertion, utilization, hold-cell share by clock pair, SLVT
share and M1 use). `make views` writes the hand-off views (LEF, Liberty per
corner, netlist, SPEF and SDC); its script ran on route-2's database, and
the make target itself has not been run.

The project needs these installed tools: `signoff` (the sign-off command,
whose verdict is the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, ImageMagick (`make images` only) and the
ASAP7 kit with its OpenROAD-flow-scripts platform in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the SRAM macros |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, GDS and view stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
