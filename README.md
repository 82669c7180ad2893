# Rathlin-TXDSP

Rathlin-TXDSP (`txdsp`) is one of the 64 transmit engines of a 100G coherent
ONU. It takes every 64th overlap-save block of the 25 GBd stream as 16-QAM
symbol words, codes symbol pairs across the X and Y polarizations (Alamouti),
inserts pilots and the burst preamble, transforms each 64-point block, applies
one widely-linear multiply per bin, transforms back, discards the overlap and
drives four 8-bit DAC codes. It is one flat hard block in ASAP7 at 1.0417 GHz
with 14 SRAM macros, a 12-bit transform word and four clocks, timed in a
functional and a scan-shift mode.

![Placed block, west to east: feedback and mapper, assembly, forward transform, reorder and equalizer, inverse transform, output](doc/images/placement.png)

The picture is the placed block (run place-w12), made by `flow/image.py` and
reduced by `make images`.

## Targets and results

Setup is at SS (0.63 V, 100 C) in the functional mode with 5% OCV and the
specification's uncertainty. Figures before the clock tree use ideal clocks
and placement-estimated parasitics, and SRAM timing rests on typical-only
views, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput (`bench_block_cycles`) | 128 cycles | 128 | bench workload |
| latency (`bench_latency_cycles`) | 640 cycles | 560 | bench workload |
| latency spread | 0 | 0 | bench workload, pacing |
| bench runs | all pass | 12 of 12 | sign-off function group |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off function group |
| size | about 50,000 placed cells | 49,168 (52,628 with taps) | place-w12 |
| setup WNS, placed | no worse than -48 ps | +46.1 ps | place-w12 |
| hold, every corner | no violation | -11.3 ps at FF before the tree, not repaired | place-w12 |
| starting utilization | 52% | 52.1% (55% placed) | place-w12 |
| SLVT share | at most 35% | 16.5% | place-w12 |
| global-route overflow | 0 | 0 | place-w12 |
| hold cells | under 10% of std-cell area | not measured yet | |
| skew clk_dsp with clk_half | 80 ps | not measured yet | |
| insertion delay | 350 ps each | not measured yet | |
| signals on M2 to M7 | | not routed yet | |
| static IR drop | 3% per rail | not run | |

## Status

Closed: the specification, the interface and the review table (`doc/`), the
reference model and its cases, the RTL of every unit at full size, the bench
(12 runs), constraints for both modes, and the flow through detailed placement
with scan flops stitched into 8 chains.

Open: the clock trees, hold repair, routing, GDS and a whole sign-off run.
The block is not signed off.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/txdsp.toml --only lock,design,bench,mutants`, the
flow through global placement, `signoff run --early` on the placed database
and the floorplan and scan check (`flow/check_floorplan.py`). `make place`
runs the flow through detailed placement into `build/flow/`, and
`make signoff` runs the whole sign-off.

The project needs these installed tools: `signoff` (the sign-off command,
whose verdict is the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout and the ASAP7 kit with its
OpenROAD-flow-scripts platform in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the SRAM macros |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | synthesis, floorplan, power grid, scan and placement stages |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
