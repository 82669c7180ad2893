Release notes
=============

Release 2.0
-----------

Release 2.0 is the function of 1.2 implemented again from RTL to GDS at
lower power, a drop-in replacement for the 1.2 top with the same ports,
pins, pin order and outline. Releases 1.0, 1.1 and 1.2 stay buildable and
signed off from the same checkout, and ``make -j4 release`` signs off all
four in one run. Run release-2.0, from a fresh clone at commit ef2c0a8,
gave SIGNOFF PASS for all four configurations at the release bars and
exited 0 after 1 h 54 min, with every own check, read-back and damaged-input run
passed (``runs/release-2.0.rst``). The figures below are that run's. Three
earlier release runs do not count: release-2.0-a (8d31543) and
release-2.0-b (3e98f30) gave the same verdicts and figures but exited 2 on
make races, fixed since, and release-2.0-c (ef2c0a8) exited 0 but stood
where the sign-off command found no locked copies, so its ``lock`` check
compared nothing (``runs/release-2.0-a.rst``, ``runs/release-2.0-b.rst``,
``runs/release-2.0-c.rst``).

The change
~~~~~~~~~~

Up to 1.2 every SRAM clock pin toggled on every cycle of its clock, and the
kit's SRAM views charge 1.345 pJ on each edge of a clock pin whether or not
the port is enabled. In 2.0 each SRAM wrapper drives each of its macro's
clock pins through a clock gate of its own (``macro_clock_gate``, around
ICGx5_ASAP7_75t_SL), enabled by the port's access enable (``ce``, ``wen`` or
``ren``), with ``scan_en`` as the test enable. 17 of the 25 pins are gated.
The eight pins of the transform delay lines are not, since those ports are
accessed on every cycle. :doc:`specification` lists every pin with its
reason (SRAM clock gates (release 2.0)). The RTL is 1.2's with one patch,
``lowpower/rtl.patch``, and nothing else of the function changed. The
gate's size comes from the kit's Liberty, timed into the 25 fF pin before
the RTL was written (run gate-budget): the 1.0 wrapper's ICGx1 would give
about 294 ps of slew at the pin at SS.

The 1.0 flow lays the block out again in its own folder. The floorplan,
bands, macro places and power grid are 1.0's, unchanged, since no report
called for a change. Three options of the shared scripts, which the earlier
releases leave unset, make the difference:

- The tree step keeps a gated pin on its gate, moves the gate to the pin and
  hangs the gate's clock input on the input net of the nearest ungated
  register leaf, in the place of the leaf buffer that 1.0 to 1.2 put there.
  The step checks every SRAM clock pin's driver and stops on a miss, and
  ``make lowpower-macro-clocks`` checks the final database the same way.
  Each gate sits 2 to 4 um from its pin.
- The 1.1 spare scheme runs in the flow after global placement and repair,
  with four extra groups beside the register block and four beside the
  bank state: 59 groups, 767 cells, off the chains.
- The hold ECO gives each other load of a delay cell's net that is within
  14 ps of hold a delay cell of its own, since the rerouted net took 3.7 ps
  of hold from one such load in run lowpower-1.

Power
~~~~~

Each port's duty was measured on the 1.2 RTL over the sign-off's workload
(6,496 ns) before the RTL was changed (run measure-1.2):

==========================================  =========  ========  ========
SRAM port                                   clock      duty      gated
==========================================  =========  ========  ========
pilot RAM                                   clk_half   5.0%      yes
assembly X and Y, write                     clk_half   30.3%     yes
assembly X and Y, read                      clk_dsp    15.1%     yes
reorder 0 and 1, write and read             clk_dsp    30.3%     yes
coefficient bank 0                          clk_dsp    62.4%     yes
coefficient bank 1                          clk_dsp    0%        yes
feedback FIFO, write                        clk_rx     10.1%     yes
feedback FIFO, read                         clk_dsp    7.6%      yes
output X and Y, write                       clk_dsp    30.3%     yes
output X and Y, read                        clk_dsp    26.0%     yes
fft and ifft delay lines (8 pins)           clk_dsp    100%      no
==========================================  =========  ========  ========

The idle edges of the 17 gated pins cost 32.25 mW in 1.2, so the ideal, 1.2
with every idle edge removed, is 106.20 mW. Release 2.0 draws 104.15 mW at
the workload, 34.30 mW (24.8%) less than 1.2 and 2.05 mW under the ideal
(run release-2.0, TT):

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

The SRAMs come within 0.02 mW of their ideal (76.83 mW). The rest of the
block draws 2.0 mW less than in 1.2, from its new placement and tree; the
gates themselves are included. The quiet-input and register-gating steps of
the plan were not taken: the sign-off charges the SRAM views' input energy
only on the single-bit pins, so holding address and data on idle cycles
would save about 0.1 mW of net switching. The largest register groups are
in the transforms and the equalizer (2.6 to 3.2 mW each), which take a
sample on every cycle, and the output stage's registers draw 0.67 mW in
all, so gating them over the discarded overlap would save a fraction of
that (run measure-1.2).

Much of the saving is the kit view's. The fakeram views charge an idle
clock edge like an access, while a real memory's deselected edge costs far
less, so a real SRAM would gain less from the gates. Of the SRAMs' figure,
42.0 mW in both releases is the specification's fixed 3 mW per SRAM, which
no gate moves. The views are typical only, so every power figure is an
estimate at TT.

Compatibility
~~~~~~~~~~~~~

- With ``scan_en`` and ``scan_mode`` at 0, every functional port of 2.0
  equals 1.2 in every cycle. The locked 1.2 bench (18 cases in 12 runs)
  passes on 2.0's RTL and on its netlists in the sign-off.
- Registers, ID (0x03 in [15:8]) and SWAP_STATUS are 1.2's. The chip's
  revision register tells the two layouts apart.
- The chains are stitched again: 1,097, 1,097, 1,097, 1,097, 1,098, 381, 96
  and 123 flops, the swap-done flag now on a chain. ``scan_out`` differs and
  1.2's test patterns do not apply.
- Each clock's mean arrival at the registers at SS (sign-off, func mode):

  =========  ==================  ====================
  clock      1.2 (release-1.2)   2.0 (release-2.0)
  =========  ==================  ====================
  clk_dsp    247.7 ps            247.6 ps
  clk_half   234.0 ps            243.6 ps
  clk_rx     132.9 ps            137.9 ps
  clk_apb    230.4 ps            217.9 ps
  =========  ==================  ====================

- The timing models are new, and their port arcs moved with the new
  placement, by up to 135 ps (``fr_data`` setup at SS, 135.4 ps shorter;
  ``fr_valid`` setup 93.8 ps longer), as ``lowpower/compare_models.py``
  lists them. The top must be timed again with 2.0's models. The LEF keeps
  the pins of 1.2.

Weaknesses of 2.0
~~~~~~~~~~~~~~~~~

- Setup is +25.4 ps at SS, 9.3 ps less than 1.2. 80 flop-to-flop endpoints
  of the equalizer and fft multiply pipelines lost more than 10 ps against
  1.2 (``make lowpower-setup-compare``). The worst path, in the equalizer's
  high-byte multiply, has its capture clock 44 ps ahead of its launch clock
  on the new tree and a launch net of 51 loads. No SRAM, gate-enable or port
  path lost that much.
- Hold is +8.05 ps at FF, at the bar.
- Four mutants survive. Two are 1.2's, and two hold a clock gate open
  through its test enable, which no port can see. The project's edge counts
  catch both of the new ones (run gate-edges).
- The edge counts run the workload only, so an enable stuck at 0 on the
  shadow bank, which the workload never accesses, would not be seen by them.
- The gates' clock-gating checks in shift mode are timed against a gate
  held open by ``scan_en``, where OpenSTA passes no edge, so shift timing of
  the gated registers and SRAMs rests on the sign-off command's own timing.
- Everything listed for 1.2 about the SRAM views, the extraction rules and
  the models holds.

Release 1.2
-----------

Release 1.2 adds a sticky swap-done flag to SWAP_STATUS, made as a metal-only
ECO on the 1.1 database from the spare cells that 1.1 placed: no cell is
added, removed, moved or resized, the fill stays, and the change is made by
rewiring spare cells. Releases 1.0 and 1.1 stay buildable and signed off
from the same checkout, and ``make -j3 release`` signs off all three in one
run (``runs/release-1.2.rst``, which gives the verdicts and figures).

The change
~~~~~~~~~~

SWAP_STATUS (0x208) [7] is set in the clk_dsp cycle in which an armed swap
takes effect, the event that records the last swap block. Any write to
SWAP_STATUS clears it and leaves the other bits as they are; rst_dsp_n clears
it, the other resets leave it. A swap and a clearing write in the same cycle
leave it set. A cancel, a refused arm and an arm not yet reached do not set
it. ID [15:8] reads 0x03 (:doc:`specification`, Swap done (release 1.2)).

The RTL, bench, model and case changes are patches in ``eco/swapdone/`` on top
of 1.1's. The ECO stages work on a copy of the 1.1 final database:

- The comparison base is the netlist written from the 1.1 database, with the
  spares, their ties and the physical cells left out and scan_en and
  scan_mode held at 0. Three endpoints change: the flag's flop, bit 7 of the
  clk_dsp read data and ``u_regs.prdata[8]`` (the ID bit).
- The new logic is expressed over cut points, nets of the base with the
  function of a net of the patched netlist, each recorded with the net it
  took, and mapped by ABC onto the spare functions only. Every planned
  function is proved by z3 against the patched netlist before it is taken
  (run swapdone-1: a change matched on random values alone had failed
  ``equiv`` and ``rtl``).
- 20 spares are used: one DFFHQNx1 flop (``spare_2_6_flop0``, 1.0 um from the
  driver of its set, on the ungated leaf ``clknet_leaf_21_clk_dsp_regs``
  beside ``u_feedback.armed_block[8]``), 5 INVx2, 7 NAND2x1, 3 NOR2x1,
  2 AOI21x1 and 2 OAI21x1, from the groups 2_5, 2_6, 2_7, 2_8, 3_0 and 3_1 of
  the feedback band, each the nearest free spare of its kind (19.8 um at
  most). No branch needed a repeater. The list, with the reason of each, is
  ``eco/swapdone/used_spares.txt``; 643 spares are left.
- 46 nets touched, 20 of them new. The route stage makes each touched net
  again, as 1.1's did; an attempt to keep their wires kept few more (run
  keep-wires-1). The wiring of 26 existing nets changed, every one of them
  touched, and no other net's.

Masks
~~~~~

The project's own GDS comparison of 1.1 and 1.2 (``make swapdone-masks``)
finds shapes that differ on M1, V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6.
Every other drawn layer is the same: everything below M1 (well, fin, Gate,
GCut, Active, the selects, LIG, LISD and V0), the threshold-voltage and
boundary layers, and V6, M7, V7, M8, V8 and M9. 1.2 thus takes 11 new masks
on 1.1. The pin and label layers are the same on every metal.

Compatibility
~~~~~~~~~~~~~

With the flag unread and SWAP_STATUS never written, every port of 1.2 equals
1.1 in every cycle, apart from reads of ID and of SWAP_STATUS after a swap.
Software that wrote SWAP_STATUS under 1.1 (a write had no effect there) now
clears the flag. The outline, pins, pin order and the LEF are those of 1.1.

Renewed views
~~~~~~~~~~~~~

The reset arcs of the timing models took the clock tree's latency at the
synchronizers off the reset's arrival, which the block's own reset bound
(``set_max_delay -ignore_clock_latency``) does not allow. A top that applied
that bound to the models saw up to 209 ps more slack than the block has
(rst_half_n, functional mode at SS). The view script now gives every reset
arc the block's worst arrival plus check under the bound, with derates and
for both edges, and the read-back judges the resets like the clocked inputs
(:doc:`integration`, Views). Only the reset arcs changed in the models
renewed from the unchanged 1.0 and 1.1 databases:

- 1.0: ``views/txdsp_func_SS.lib``, ``_TT`` and ``_FF``, and their ``_min``
  twins.
- 1.1: ``eco/polarity/views/txdsp_func_SS.lib``, ``_TT`` and ``_FF``, and
  their ``_min`` twins.

The LEF of both releases did not change. The 1.2 views are committed under
``eco/swapdone/views/``; the 1.2 LEF equals 1.1's.

Weaknesses of 1.2
~~~~~~~~~~~~~~~~~

- Everything listed for 1.1 below still holds, except the optimistic reset
  arcs, which the renewed views mend.
- The flag's flop is a plain spare flop with no scan access: its D cone and
  the flop itself are not covered by scan, and a capture with a SWAP_STATUS
  read selected takes an unknown bit unless rst_dsp_n is held or the bit is
  masked (:doc:`specification`, Test). The scan view and the floorplan check
  accept it only because the list of used spares names it.
- The review's wish to keep the touched nets' wires (F6) is not met: the
  router makes a changed net again whole, so the mask list names M1 to M6
  and the sign-off times every sink of the clock leaf again.
- Hold margin stays +8.0 ps at FF, as in 1.1.

1.1
---

Release 1.1 adds per-tributary polarity inversion of the DAC codes, made as a
functional ECO on the 1.0 layout, places spare cells for later metal-only
ECOs, and gives timing models that carry the block's on-chip variation at the
inputs. Release 1.0 stays buildable and signed off from the same checkout
(``make signoff``), and release 1.1 is built and signed off by
``make eco-signoff``. The figures and verdicts are in ``runs/release-1.1.rst``.

The change
~~~~~~~~~~

SKEW gains an invert bit for each tributary: [3] xi, [7] xq, [11] yi and
[15] yq. Each is taken with its tributary's delay at the start of a block's
read and held for the block, and with it set the tributary's code is the
bitwise complement of the 1.0 code, which exactly undoes a P/N swap of an
offset-binary DAC (:doc:`specification`). ID [15:8] reads 0x02.

The RTL, bench, model and case changes are patches in ``eco/polarity/``,
applied by make to a copy in ``build/``. The patched RTL is synthesized with
the 1.0 synthesis script, and the ECO stages in ``eco/polarity/`` edit a copy
of the routed and filled 1.0 database:

- 36 registers change their next state (32 DAC port registers, four SKEW
  read-back bits of ``regs_dsp``) and keep their 1.0 cone. Each gets an XOR2
  in front of D whose other input is the difference between its new and old
  next state: one NOR2 for each tributary from its held invert bit and the
  existing clear of the DAC registers, and 12 gates mapped by ABC for the
  read-back bits.
- Eight new scan flops (four invert bits, four held copies) take their
  cones from the patched netlist, hang on the leaf net of a neighbour in the
  same clock domain and go into the chain beside that neighbour.
- The two ID bits of ``apb_prdata`` take the patched netlist's cone, and the
  five gates of their old cone are removed.
- 85 new cells in all (8 flops and 77 gates), 663 spare cells, and two hold
  delay cells from the repair of the whole block after the ECO route.

Compatibility
~~~~~~~~~~~~~

With every invert bit 0 the ports behave as in 1.0 cycle for cycle, apart
from the ID read-back. Software that wrote ones to the unused SKEW bits 3, 7,
11 or 15 under 1.0 now inverts those tributaries, and must write zeros there
(0x7777 in place of 0xFFFF, for example). The outline, pins and pin order are
those of 1.0.

Renewed views
~~~~~~~~~~~~~

The view script now adds the block's derates to the input setup arcs of the
late models and the input hold arcs of the early twins, and the read-back
judges them with derates. This renewed the committed 1.0 models
(``views/txdsp_func_SS.lib``, ``_TT``, ``_FF`` and their ``_min`` twins)
from the unchanged 1.0 database. Only check values changed, by 2.7 to
35.0 ps at SS. The 1.0 LEF did not change. The 1.1 views are committed under
``eco/polarity/views/``.

Weaknesses of 1.1
~~~~~~~~~~~~~~~~~

- Everything listed for 1.0 below, except the nominal input arcs of the
  models, still holds.
- Clock-to-output in the models stays nominal by design. The reset arcs of
  the models subtract clock latency while the block bounds the resets with
  ``set_max_delay -ignore_clock_latency``, so they are optimistic by up to
  209 ps at SS. Paths from the resets are reported by the read-back, not
  judged.
- The difference terms of the ECO were found from truth tables over the
  registers that feed them. ``equiv`` and ``rtl`` of the sign-off command
  then proved the patched layout against the patched netlist and RTL.
- The spare flops have no scan access, so a later ECO that uses one makes a
  flop that the chains cannot test.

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
