Release notes
=============

1.0
---

Release 1.0 is the signed-off ``txdsp`` block: the frozen RTL, its
constraints for the functional and scan-shift modes, the flow that takes it
from synthesis to GDS in the frozen outline, and the hand-off views that
``make views`` builds from the final routed database. Every figure below is
from run release-1.0, a ``make signoff`` at the release bars
(``SIGNOFF_FLAGS=--release``) from a fresh clone of commit 6187299. The
sign-off command's verdict line was::

  SIGNOFF PASS txdsp: 31 passed; not applicable: frozen, antenna, levels

Contents
~~~~~~~~

- RTL (``rtl/``), frozen at commit 667f6bb and unchanged since, with the
  behavioural SRAM models (``macros/``), the reference model and its twelve
  cases (``model/``, ``tests/cases/``) and the testbench (``tb/``).
- Constraints ``constraints/func.sdc`` and ``constraints/shift.sdc``.
- The flow (``flow/``): synthesis, the frozen floorplan, taps and power grid,
  scan flip-flops, placement with chain stitching by location, clock trees,
  global and detailed routing, the hold ECO stage on the routed database,
  fill, GDS and the views.
- Committed views (``views/``): the LEF abstract ``txdsp.lef``, and the
  functional timing models ``txdsp_func_SS.lib``, ``txdsp_func_TT.lib`` and
  ``txdsp_func_FF.lib`` with their early twins ``txdsp_func_*_min.lib`` for
  hold. The GDS, scan netlist, chain description, shift-mode models, SPEF and
  SDC files are built by ``make views`` and not committed.
- The integration notes (:doc:`integration`), the interface
  (:doc:`interface`), the specification (:doc:`specification`) and the review
  table (:doc:`design_review`).

Figures
~~~~~~~

========================================  ==============================
figure                                    release-1.0
========================================  ==============================
setup slack, worst, func at SS            +34.5 ps
hold slack, worst of both modes           +7.8 ps (TT)
shift setup slack at SS                   +5.08 ns
hold cells                                1,007, 99.5 um2, 1.42%
skew, clk_dsp with clk_half, SS           54 ps
largest insertion delay, SS               282 ps
static IR drop VDD, VSS                   2.91%, 2.21%
power at the workload, TT                 138.4 mW
placed cells                              51,205
utilization at the floorplan, final       52.4%, 56.8%
die area                                  20,288.6 um2
bench, lines and branches covered         12 of 12, 100%, 100%
mutants caught, control mutants           28 of 30, 20 of 20
========================================  ==============================

Known weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM macros have typical-only Liberty and LEF-only layout. Setup and
  hold of every path at an SRAM pin at SS and FF use the typical view with a
  10% derate; the block's power, its IR drop (3 mW for each SRAM) and the
  power figure's SRAM share (109.1 mW) are estimates; DRC and LVS see the
  SRAMs as abstracts.
- Two mutants survive (the equalizer's accept flag stuck at 1, the inverted
  write clock of the 64x64 register file), argued unobservable in the
  specification's section "Mutants that no test can catch".
- The worst hold slack is +7.8 ps. The sign-off command's notes on closing
  report hold inside a block 4 to 6 ps worse in a top's flat timing than in
  the block alone.
- The timing models are nominal, without the block's on-chip variation: at SS
  flat port slack with 5% OCV is up to 35.0 ps (setup) and 20.0 ps (hold)
  below the model's. Clock-to-output agrees with flat timing within 1%. The
  early models keep the longest path's transitions, and the shift-mode arcs
  from the resets carry the longest delay in both models.
- The three SPEF files are equal, since the kit has one set of extraction
  rules.
- The bench drives the framer three eighths of a clk_half period after the
  edge, because Verilator 5.046 dropped falling clk_dsp events when the
  driver woke at one.
