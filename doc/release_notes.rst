Release notes
=============

Release 3.0
-----------

Release 3.0 is release 2.1 laid out again in the outline of the ONU
family's second transmitter. That transmitter stacks its 64 engines at a
smaller array pitch, which sets the engine's die height to 58.320 um. The
block keeps 2.1's RTL (2.0's), clocks (clk_dsp at 857 ps), constraints,
ports, edges and pin order, and its core area is 2.0's rounded up to whole
sites. It is a derivative with its own abstract and pin positions, not a
drop-in for 2.1. Releases 1.0 to 2.1 stay buildable and signed off from the
same checkout, and ``make -j4 release`` signs off all six in one run.
3.0 is signed off in its development run h58-2 (SIGNOFF PASS for
txdsp-h58), and the release run of all six has not run yet. The 3.0 figures
below are that run's, and the 2.1 figures those of run release-2.1.

The change
~~~~~~~~~~

=======  ================  ==============  ================  ==============
         2.1 die (um)      2.1 core (um)   3.0 die (um)      3.0 core (um)
=======  ================  ==============  ================  ==============
outline  294.678 x 68.850  290.358 x       351.324 x 58.320  347.004 x
                           64.530                            54.000
area     20,288.6 um2      18,736.8 um2    20,489.2 um2      18,738.2 um2
=======  ================  ==============  ================  ==============

The core is 6,426 sites by 200 rows, a 6.43:1 strip, and 2.1's netlist
starts at 52.7% in it. The locked limits of txdsp-h58 hold the die height
(58.31 to 58.33 um), the die area (20,480 to 20,490 um2) and the core area
(at most 18,740 um2), so the sign-off itself judges the outline. The
specification's section on the second transmitter's outline gives the
bands, the macro places and the pin spans.

Every change to the flow is an option of the shared scripts that 1.0 to 2.1
leave unset, so their databases rebuild byte for byte:

- ``FLOW_OUTLINE=347.004x54.000`` sets the core, with the die 2.16 um
  outside it, and the outline and aspect that the floorplan check expects
  (review item J2). The floorplan script placed the bands and macros in the
  new outline as it was. The pilot RAM's pin channel pushes the feedback
  FIFO's register file to x 22.7 um, and each transform's 32x46 register
  file moves east of its 64x64 file, since the two no longer share an x
  range with a 10 um channel (J5).
- ``SETUP_MARGIN_PS=30`` and ``RESIZE_SCAN_FLOPS=1``: timing repair works
  to +30 ps after the tree and at global route, and to +40 ps at placement,
  with the scan flops free to be sized (run measure-3.0).
- The placement hook ``h58/macro_front.tcl`` runs 2.1's move of fan-out
  buffers and then moves every cell on an SRAM's signal pin that lies behind
  the SRAM to its pin side (run h58-1: 43 cells behind equalizer bank 1
  against 40 in front).
- ``REPAIR_SLEW_MARGIN_PCT=10``: the electrical repair after global routing
  works to 10% under the slew limit (run h58-1: two nets at 0.329 and
  0.324 ns at SS after extraction, over 0.32 ns).
- ``SETUP_ECO=h58/setup_eco.tcl`` with a margin of 40 ps: before the hold
  ECO, every cell but flops, clock cells and delay cells on a path under
  +40 ps at SS takes its SLVT flavour, in the ECO's routing session.
- A hold ECO margin of 11 ps (2.1: 9 ps), and a site of padding beside
  the ECO's delay cell (``h58/hold_eco.tcl``).
- In the same ECO step, electrical repair with a 12% slew margin, and a
  second leaf buffer for the far sinks of any clk_dsp leaf net over 60 um
  (one, 11 sinks over 77 um, whose clock slew at TT was 62.7 ps against the
  limit of 60 ps).

No RTL changed, no stage was added, and the latency stays 560 cycles (J1).
No useful skew is used. The tree step is 2.1's, with the SRAM pins on
register-tree leaves and every gated SRAM pin on its own gate.

Closing the lower strip
~~~~~~~~~~~~~~~~~~~~~~~

Before any change, 2.1's netlist was placed in the new outline with 2.1's
settings (run measure-3.0). The flow's timing after the tree was +10.3 ps at
SS, with 68 endpoints under +30 ps, all in the equalizer. Each group's skew
was split into the tree's own skew, the derate below the common point and
the leaf wire:

=====================  ======  ======  ======  ======  ======  ===========
group (measure-3.0)    worst   skew    tree    derate  CRPR    launch part
=====================  ======  ======  ======  ======  ======  ===========
u_equalizer.high_7     +10.3   -47.2   -3.6    -17.6   +26.0   +79.6
u_equalizer.low_6      +10.8   -40.1   -5.7    -23.0   +11.1   +111.3
u_equalizer.out_re     +11.1   -77.9   -38.4   -21.2   +18.3   -16.4
u_equalizer.out_im     +11.2   -80.7   -41.7   -20.7   +18.3   -19.0
=====================  ======  ======  ======  ======  ======  ===========

All values are in ps. The leaf wires were 0.4 to 1.1 ps and so no cause.
The products launch through two buffers to 18 to 27 loads, 80 to 118 ps
over the reference launch, and the outputs capture about 40 ps early in the
tree's own skew. Timing repair had stopped at its 10 ps margin. With a
30 ps margin and the scan flops free to be sized, the tree stage reached
+30.1 ps for 1 um2 of area. A bound of 30 um on the leaf clusters and a
fanout bound of 12 gained nothing and were dropped. The flow's setup at SS
through the stages:

======================  ==========  ==========  ==========
stage                   measure A   h58-1       h58-2
======================  ==========  ==========  ==========
detailed placement      +26.1 ps    +40.2 ps    +40.2 ps
clock tree              +10.3 ps    +30.1 ps    +29.6 ps
global route                        +24.7 ps    +12.1 ps
sign-off                            +29.9 ps    +21.1 ps
======================  ==========  ==========  ==========

h58-1 missed the floorplan check at equalizer bank 1, hold at FF
(+6.87 ps) and the slew limit on two nets. h58-2 moved 305 cells off the
macros' backs. That placement lost 12.6 ps at global route, which is the
swing between two placements, and the setup ECO's 24 swaps took it back to
+21.0 ps before the hold ECO. The groups under +30 ps in h58-2, from
``make h58-closure``:

=====================  ========  ======  ======  ======  ======  ===========
group (h58-2)          worst     skew    tree    derate  CRPR    launch part
=====================  ========  ======  ======  ======  ======  ===========
u_equalizer.high_7     +21.1 ps  -26.3   +13.6   -18.2   +21.6   +23.7
=====================  ========  ======  ======  ======  ======  ===========

It is the only endpoint under +30 ps. Its launch flop drives two loads, and
four through buffers. The capture clock is 13.6 ps later than the launch
in the tree's own skew, and the derate below the common point costs
18.2 ps. No hold cell sits on a path under +30 ps of setup
(``make h58-hold-setup``: 0 of 1,607).

Setup in run h58-2 is +21.1 ps at SS in the functional mode and +4,932.0 ps
in the shift mode, and hold is +8.30 ps at worst (FF).

Power and IR drop
~~~~~~~~~~~~~~~~~

The sign-off's power at TT over the workload, clk_dsp at 857 ps:

============================  ===================  ==========
group (mW)                    2.1 (release-2.1)    3.0 (h58-2)
============================  ===================  ==========
SRAMs                         80.44                80.43
clock network                 8.22                 8.32
registers                     10.93                11.04
logic                         11.66                11.84
total                         111.26               111.64
of which leakage              1.95                 1.95
============================  ===================  ==========

The goal is at most 120 mW. The static drop with 3 mW in every SRAM, fed
at the M9 straps, is VDD 1.98%, VSS 1.69% (2.1: VDD 1.80%, VSS 1.83%). M8 runs along the
strip with five straps a rail, and 16 M9 straps cross it (2.1: 14).

Compatibility
~~~~~~~~~~~~~

- The ports, pin layers, edges and pin order are 2.1's, held by the
  sign-off's ``frozen`` check against the 2.1 database. The pin positions
  and the outline are new, so the abstract ``h58/views/txdsp.lef`` is new
  and a top places and routes the block again (:doc:`integration`).
- With ``scan_en`` and ``scan_mode`` at 0 every functional port of 3.0
  equals 2.1 in every cycle. Registers and ID are 2.1's.
- The latency stays 560 clk_dsp cycles (479.9 ns at 857 ps), with a block
  every 128 cycles and a spread of 0.
- Each clock's mean arrival at the registers at SS (sign-off, func mode):

  =========  ==================  ==================
  clock      2.1 (release-2.1)   3.0 (h58-2)
  =========  ==================  ==================
  clk_dsp    245.5 ps            253.5 ps
  clk_half   241.9 ps            239.3 ps
  clk_rx     137.6 ps            151.1 ps
  clk_apb    227.9 ps            242.3 ps
  =========  ==================  ==================

- The timing models are new (``h58/views/``), written from the 3.0 layout
  with ``constraints/func_28g.sdc``. A top times 3.0 with them.
- The chains are stitched again in the new placement, so ``scan_out`` and
  the chain lengths differ from 2.1's and 2.1's patterns do not apply.

Weaknesses of 3.0
~~~~~~~~~~~~~~~~~

- 3.0 is signed off in its development run only. The release run of all
  six releases from one clone has not run.
- Setup is +21.1 ps at SS, 1.1 ps over the bound of +20 ps, against a
  swing of 12.6 ps between two placements. The paths under +30 ps are SLVT
  but for their flops.
- The launch fanout and the derate below the common point of the
  equalizer's products are compensated, not removed (see above).
- Hold is +8.30 ps at worst (FF), with 1,607 hold cells (1.98% of the standard-cell area). The
  sign-off command's notes on closing report hold inside a block 4 to 6 ps
  worse in a top's flat timing.
- 3.0 places 754 spare cells in 58 groups by 2.0's rule, which spreads the
  groups over the bands by width. 2.1 has 767 in 59 groups, so the count
  is not 2.0's.
- The saturation case's hex files still name the generator's former path
  in their first line. Writing them again would change 2.1's bench data.
- Everything listed for 2.1 about coverage, mutants, the SRAM views, the
  extraction rules and the models holds for 3.0, which runs the same RTL and
  bench.

Release 2.1
-----------

Release 2.1 is release 2.0 as a 28 GBd speed grade. Each engine still takes
every 64th block in a slot of 128 clk_dsp cycles, so clk_dsp follows the
symbol rate to 28 GBd / 24 and clk_half follows clk_dsp. The 2.0 RTL is laid
out again for those clocks in 2.0's outline, with 2.0's ports, pins and pin
order, as a drop-in replacement for the 2.0 top at the faster grade.
Releases 1.0 to 2.0 stay buildable and signed off from the same checkout,
and ``make -j4 release`` signs off all five in one run. Run release-2.1, from
a fresh clone at commit 586b98b, gave SIGNOFF PASS for all five
configurations at the release bars and exited 0 after 2 h 19 min, with
every own check, read-back and damaged-input run passed
(``runs/release-2.1.rst``). The 2.1 figures below are that run's, and the
2.0 figures those of run release-2.0.

The change
~~~~~~~~~~

clk_dsp goes from 960 ps to 857 ps and clk_half from 1,920 ps to 1,714 ps.
clk_rx (1,280 ps) and clk_apb (10 ns) keep their periods, because the
receiver's clock recovery and the host do not follow the symbol rate, and
the shift mode keeps every clock at 100 MHz. Setup uncertainty stays 3% of
each period and hold uncertainty 8 ps (:doc:`specification`, 28 GBd grade
(release 2.1)).

Before any change, run measure-2.1 timed the 2.0 layout with the grade's
constraints. All 138 failing paths were in the equalizer and the forward
transform, all but four in their multiply pipelines, and each had the launch
net's fanout or the clock skew as its main cause, never the logic depth (see
Timing at 857 ps below). Each change names the report that called for it:

- RTL: none. ``make grade28-source`` copies 2.0's RTL (1.2's with
  ``lowpower/rtl.patch``) into ``build/grade28/src``, where a patch of the
  grade would go on top, and the grade has none. No failing path in
  measure-2.1 had logic depth as its largest part, and with a lightly loaded
  launch (72.7 ps) and no clock skew the logic of every one of them would
  have fit the cycle with 6 ps or more to spare. No stage was moved or
  added, so the latency stays 560 cycles.
- Constraints: ``constraints/func_28g.sdc`` is 2.0's ``func.sdc`` with the
  two periods changed. The port budgets, the crossing bounds and the reset
  bounds follow the period variables (:doc:`specification`, Port budgets at
  28 GBd, and Crossing and reset bounds at 28 GBd). ``constraints/shift.sdc``
  is unchanged.
- Synthesis: the 857 ps target (``SYNTH_PERIOD_PS``) gave a netlist
  byte-equal to 2.0's, since the flow's ABC script maps for delay without
  reading it (run grade28-1). That layout reached -21.1 ps after the tree and
  -55.8 ps after global routing, and we stopped it there. Its worst path ran
  through 24 SLVT cells of an array multiply in the equalizer, 777 ps of data
  path with no room left for skew. 2.1 therefore maps its multiplies with
  Booth encoding (``SYNTH_OPTIONS=-booth``), which gained 82 ps and 96 ps on
  the equalizer's product registers before placement (table below) for
  3.4 um2 more cell area. At 6,343.6 um2 the netlist stays inside the budget
  of about 6,398 um2 that keeps the starting utilization within one point of
  52% in the frozen outline (review item H2).
- Floorplan: the outline, bands, keep-outs and pins are 2.0's. The shared
  floorplan script sizes each band from its units' synthesized area, so the
  macros sit where it puts them for the Booth netlist, shifted with the
  units' areas from their 2.0 places. No setting of the floorplan changed.
- Clock tree: 2.0's tree step and settings, each gated SRAM pin on its own
  gate, and no useful skew. In measure-2.1, 127 of the 138 failing paths had
  a clock skew part (median +26.0 ps), most of it the 5% derate below the
  paths' common point rather than the tree's own skew. The Booth mapping
  closed the gap that the skew had left open (run grade28-2). The DAC,
  framer and scan port registers therefore take no skew against the
  sign-off's window around the mean arrival, which shrinks to 5% of the
  period, 42.9 ps for clk_dsp (review item H4).
- Power grid: M7 straps over the three 32x46 register files
  (``PDN_HOOK=grade28/pdn_narrow.tcl``). The core's M7 straps are 10.8 um
  apart, and none crosses a 32x46, which is 6.08 um wide, so each of these
  macros reached M7 only along the narrow M6 straps. The sign-off of run
  grade28-2 found VDD 3.05% at the forward transform's 32x46, over the 3%
  limit. Each of the three macros now has two M7 straps a rail, 0.544 um
  wide and joined to M6 and M8, and a scratch drop analysis of the
  grade28-2 layout with them gave 1.80% at worst. Their cost in routing is
  2.18 um of the 6.08 um width on M7 over each of the three macros, and no
  M7 track elsewhere.
- Placement: a step after placement repair
  (``PLACE_HOOK=grade28/macro_buffers.tcl``) moves each fan-out buffer or
  inverter that sits behind an SRAM and drives only that SRAM's pins, four
  or more of them, to the SRAM's pin side, beyond the halo at the mean
  height of its loads, and detailed placement legalizes it. Repair places
  such a buffer beside its driver, and in run grade28-2 the two write-mask
  buffers of reorder bank 0 landed behind the macro, so the floorplan check
  missed on it with 120 of its cells behind it and 116 in front. The step
  moves those two buffers.
- Hold ECO: a margin of 9 ps (``HOLD_MARGIN_PS``), because 2.0's 8.0 ps
  left +7.998 ps at FF in run grade28-2, and a setup reserve of 30 ps
  (``HOLD_SETUP_RESERVE_PS``). The released ECO skips endpoints with under
  +100 ps of setup, and at 857 ps most multiply endpoints sit under that
  (review item H3). With the 30 ps reserve the ECO of grade28-2 put 80 delay
  cells in front of pins and skipped none. ``make grade28-hold-setup`` lists
  each hold cell on a path under +30 ps of setup at SS with the hold path
  that it delays. The other settings of the ECO are 2.0's.
- Sizing and density: no setting changed. Placement repair swaps cells to
  SLVT where the slack asks for it, as in 2.0 (22 buffers and 26 swaps on 34
  endpoints in grade28-2), and 2.1 ends at 19.6% SLVT against 17.8%
  in 2.0.

The synthesized netlist with 2.0's mapping and with Booth encoding, timed at
SS with ideal clocks and no wires (run grade28-2):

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

Each option above (``FUNC_SDC``, ``SYNTH_PERIOD_PS``, ``SYNTH_OPTIONS``,
``PDN_HOOK``, ``PLACE_HOOK``, ``HOLD_MARGIN_PS``,
``HOLD_SETUP_RESERVE_PS``) belongs to the shared scripts and is left unset
by 1.0 to 2.0. Unset, an option leaves its stage and the stage's input hash
as released, so 1.0 to 2.0 rebuild as they were (review item H5), and their
record rows and rebuilt views in release-2.1 judge that. The views and the
project's checks read the grade's constraints through ``FUNC_SDC`` too.

Two function checks were added for the gaps that 2.0 left (run edges-2.1).
The edge counts run over the locked case ``feedback``, which loads
coefficient bank 1 and swaps to it, as well as over the workload, so a gate
enable stuck at 0 on bank 1 is seen. The project's saturation case
(``tests/cases/saturation``) drives the equalizer's sum past 12 bits at
bins 0 and 32 and joins the bench's ``apb`` run. The configuration
``txdsp-28g`` holds a fault for each, beside the SRAM clock pin query's.

Timing at 857 ps
~~~~~~~~~~~~~~~~

The 2.0 layout, timed with the grade's constraints and 2.0's extracted
parasitics, was -74.5 ps at SS in the functional mode, with 138 failing
endpoints and a TNS of -4,332.2 ps, all register to register in clk_dsp, 110
in the equalizer and 28 in the forward transform (run measure-2.1). Hold,
the crossings, the ports and the SRAM reads did not fail, and the shift mode
kept 2.0's figures. We split each path's shortfall into launch fanout, clock
skew and logic depth. Launch fanout was the main cause on 116 paths and
clock skew on 22, and the logic depth part was negative on every one. The
worst paths by register pair:

=============================================  ========  =============
launching -> capturing registers               worst     main cause
=============================================  ========  =============
equalizer high_byte_6 -> high_7 (products)     -74.5 ps  launch fanout
equalizer sample -> high_7 (products)          -67.0 ps  launch fanout
equalizer sample -> low_6 (products)           -66.1 ps  launch fanout
equalizer coefficients_5 -> low_6 (products)   -65.3 ps  launch fanout
equalizer high_7 -> high_im_8 (sum)            -57.1 ps  clock skew
equalizer low_re_8 -> out_re (total, limit)    -47.2 ps  clock skew
fft twiddle_im -> partial_im (pair 0 twiddle)  -34.0 ps  launch fanout
=============================================  ========  =============

The worst path's launch register drives a buffer with 51 loads, and its
capture clock is 44 ps ahead of its launch clock as timed. The flow's own
setup at SS through the layouts that followed:

======================  ==========  ==========
stage                   grade28-1   grade28-2
======================  ==========  ==========
detailed placement      +14.0 ps    +20.0 ps
clock tree              -21.1 ps    +10.4 ps
global route            -55.8 ps    +2.8 ps
routed, extracted       stopped     +21.8 ps
======================  ==========  ==========

Run grade28-2, with the Booth mapping, routed with no violations. Its hold
(+7.998 ps at FF), its VDD drop (3.05%) and the floorplan check at reorder
bank 0 led to the hold margin, the M7 straps and the macro buffer step
above. The final layout of 2.1 has all of them, and its worst paths, as
``runs/closure-2.1.rst`` gives them, are:

=============================================  ========  =====================  =====================
group (closure-2.1)                            worst     start                  cause
=============================================  ========  =====================  =====================
u_fft.u_pipeline.u_pair0_twiddle.partial_re    +10.6 ps  twiddle_im[10]         launch fanout (70)
u_equalizer.low_6                              +11.4 ps  coefficients_5[36]     launch fanout (55)
u_fft.u_pipeline.u_pair0_twiddle.partial_im    +24.3 ps  terms[351]             launch fanout (77)
u_equalizer.high_7                             +24.6 ps  high_byte_6[1][0]      launch fanout (52)
=============================================  ========  =====================  =====================

These are the four groups under +30 ps, 20 endpoints in all, none failing.
Each launching flop drives a buffer with the load count given, and each
capture clock arrives 38 to 53 ps ahead of its launch clock. The grade28-4
layout that run release-2.1 rebuilt byte for byte lost 11.2 ps against
grade28-2 on the forward transform's twiddle products, whose launch leaf
sits behind a long wire; the three changes after grade28-2 do not touch
them.

Setup in run release-2.1 is +10.6 ps at SS in the functional mode
and +4,980.5 ps in the shift mode, and hold is +8.47 ps
at worst (FF).

Power and IR drop
~~~~~~~~~~~~~~~~~

The bench's workload runs with clk_dsp at 857 ps for this grade, the
design file's period, so the same work takes 11% less time. The sign-off's
power at TT over the workload:

============================  ==========  ===================
group (mW)                    2.0         2.1
============================  ==========  ===================
SRAMs                         76.81       80.44
clock network                 7.52        8.22
registers                     9.89        10.93
logic                         9.93        11.66
total                         104.15      111.26
of which leakage              1.94        1.95
============================  ==========  ===================

42.0 mW of each SRAM figure is the specification's fixed 3 mW per SRAM, and
leakage does not follow the clock. If the rest of 2.0's power grew with the
clock, 2.0 would draw (104.15 - 42.0 - 1.94) x 960 / 857 + 42.0 + 1.94 =
111.4 mW at 857 ps. 2.1's figure is to be read against that, and against
the goal of 120 mW. The views are typical only, so every power figure is an
estimate at TT.

The static drop with 3 mW in every SRAM, fed at the M9 straps:

=========  ==========  ===================
rail       2.0         2.1
=========  ==========  ===================
VDD        2.84%       1.80%
VSS        2.16%       1.83%
=========  ==========  ===================

Compatibility
~~~~~~~~~~~~~

- The ports, pins, pin layers, pin order and outline are 2.0's, held by the
  sign-off's ``frozen`` check against the 2.0 database. The committed
  abstract ``grade28/views/txdsp.lef`` equals ``lowpower/views/txdsp.lef``
  byte for byte, since the abstract carries only the outline, the pins, the
  obstructions over the whole outline and the M9 supply pins.
- With ``scan_en`` and ``scan_mode`` at 0, every functional port of 2.1
  equals 2.0 in every cycle. Registers, ID (0x03 in [15:8]) and
  SWAP_STATUS are 2.0's, so software cannot tell the two apart, and the
  chip's revision register tells the grades apart.
- The latency stays 560 clk_dsp cycles, which is 479.9 ns at 857 ps against
  537.6 ns in 2.0. The block slot stays 128 cycles and the spread 0.
- Each clock's mean arrival at the registers at SS (sign-off, func mode):

  =========  ==================  ========================
  clock      2.0 (release-2.0)   2.1 (release-2.1)
  =========  ==================  ========================
  clk_dsp    247.6 ps            245.5 ps
  clk_half   243.6 ps            241.9 ps
  clk_rx     137.9 ps            137.6 ps
  clk_apb    217.9 ps            227.9 ps
  =========  ==================  ========================

- The timing models are new and are for 857 ps and 1,714 ps. They are
  written with ``constraints/func_28g.sdc`` from the 2.1 layout, and their
  port arcs moved with the new placement and tree. A top must time 2.1 with
  the models in ``grade28/views/``. 2.0's models stay those of the 960 ps
  grade.
- The chains are stitched again in the new placement, so ``scan_out`` and
  the chain lengths differ and 2.0's test patterns do not apply. The chain
  description is ``txdsp_chains.txt`` of the 2.1 views.
- The reset bound of rst_dsp_n and rst_half_n is one clk_half period,
  1,714 ps in place of 1,920 ps. The minimum reset lengths are 2.0's.

Weaknesses of 2.1
~~~~~~~~~~~~~~~~~

- Hold is +8.47 ps at FF, against 2.0's +8.05 ps. The
  sign-off command's notes on closing report hold inside a block 4 to 6 ps
  worse in a top's flat timing than in the block alone.
- Coverage of 100.0% of lines and
  100.0% of branches rests on the project's own
  saturation case. The locked cases alone reach 99.6% of lines (963 of 967)
  and 99.4% of branches, as in 2.0. The case clips only bins 0 and 32 with
  B = 0, so a bin clipped through its partner's B term is not reached (run
  edges-2.1).
- The mutant counts are 26/30 and 20/20. The two mutants of 2.0 that hold a
  clock gate open through its test enable still survive the bench, and the
  project's edge counts catch both (run gate-edges).
- Setup is +10.6 ps at SS, 0.6 ps over the grade's own bound of +10 ps.
  The four groups under +30 ps are the products listed above, each behind a
  heavily loaded operand buffer and an early capture clock.
- The record rows that run release-2.1 compared against came from the
  development run grade28-2 (setup +21.8 ps, 11.2 ps from the release's,
  inside the tolerance of 17.1 ps). They have since been written again from
  run grade28-4, whose database is byte-equal to the release run's.
- Everything listed for 2.0 about the SRAM views, the extraction rules and
  the models holds. An SRAM read at SS with the derate of the typical view
  (240 ps) is 28% of the 857 ps cycle.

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
