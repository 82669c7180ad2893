Integration notes
=================

These notes are for placing ``txdsp`` in the transmitter. The ports and
registers are in :doc:`interface` and the behaviour in :doc:`specification`.
Every figure below names the run that made it. Runs are listed in the run
table of ``runs/``, and the release's run is release-1.0, made from commit
6187299.

Second transmitter's outline (release 3.0)
------------------------------------------

Release 3.0 is release 2.1 laid out again in the outline of the ONU family's
second transmitter, whose engines sit at a smaller array pitch and are
58.320 um tall (:doc:`specification`, Second transmitter's outline (release
3.0)). A 28 GBd engine in the first transmitter takes release 2.1, and one in
the second transmitter takes release 3.0. Release 3.0 is no drop-in for 2.1.
Its ports, clocks and function are the same, but its outline, pin positions
and abstract are new, so the top places the block and routes to it again.

The timing, clock and power figures of this section come from the
development run h58-2 of 3.0, which the release run has not yet repeated.

=====  ================  ==========  ================  ==========
       2.1 (um)          2.1 (um2)   3.0 (um)          3.0 (um2)
=====  ================  ==========  ================  ==========
die    294.678 x 68.850  20,288.6    351.324 x 58.320  20,489.2
core   290.358 x 64.530  18,736.8    347.004 x 54.000  18,738.2
=====  ================  ==========  ================  ==========

Every port is on the edge and layer that it has in 2.1 and in the same order
along it, and each interface keeps its share of the edge, so only the
positions move. North and south pins are on M5 and west and east pins on M4,
each on a routing track at the die edge. The positions below are pin centres
from the die's south-west corner, in x on the north and south edges and in y
on the west and east edges:

==============================================  =====  ===================  ===================
pins                                            edge   2.1, first to last   3.0, first to last
                                                       (um)                 (um)
==============================================  =====  ===================  ===================
``fr_valid``, ``fr_first``, ``fr_data``,        north  12.924 to 87.180     15.036 to 103.788
``fr_ready``
``rst_half_n``, ``clk_half``, ``clk_dsp``,      north  143.004 to 151.692   170.460 to 180.876
``rst_dsp_n``
``scan_en``, ``scan_mode``, ``scan_in``         north  162.876 to 181.164   194.220 to 216.108
``scan_out``                                    south  90.732 to 111.036    108.012 to 132.300
``dac_*``                                       south  197.676 to 282.828   235.788 to 337.596
``rst_rx_n``, ``clk_rx``, ``fb_valid``,         west   5.004 to 23.820      4.572 to 20.268
``fb_data``
``rst_apb_n``, ``clk_apb``, ``apb_*``           east   8.940 to 59.916      7.836 to 50.508
==============================================  =====  ===================  ===================

The sign-off's ``frozen`` check holds the ports and the pin order (edge and
order) to the 2.1 database. The 83 east pins are 0.480 to 0.528 um apart and
the 35 west pins 0.432 to 0.480 um, at least nine M4 track pitches of
0.048 um.

The clocks, port budgets, reset bounds and minimum reset lengths are those of
2.1, given above (clk_dsp 857 ps, clk_half 1,714 ps, clk_rx 1,280 ps, clk_apb
10 ns). The clock pins stay at the middle of the north edge, but the ends of
the core are now 173.5 um from them against 145.2 um in 2.1, so the block's
tree is longer. A top whose tree was balanced to 2.1's mean arrivals at SS
(245.5 ps for clk_dsp, 241.9 ps for clk_half, 137.6 ps for clk_rx and 227.9 ps
for clk_apb) moves by the differences to 3.0's.

3.0's mean arrivals at SS in the functional mode are 253.5 ps for clk_dsp,
239.3 ps for clk_half, 151.1 ps for clk_rx and 242.3 ps for clk_apb (run
h58-2). The skew over the clk_dsp and clk_half sinks is 61 ps at SS, with
insertion at most 297 ps (``make h58-checks``).

For the top level:

* The abstract is ``h58/views/txdsp.lef``, with the die of 351.324 x 58.320 um
  and the pins of the table above. As in every release, it blocks M1 to M8
  over the whole outline and has only the VDD and VSS pins on M9.
* VDD and VSS are 16 M9 straps each, at a pitch of 21.6 um across the strip
  (2.1: 14). The top joins them from its own M9 or from bumps above them.
* The RTL is 2.1's, and so are the registers and ID. With ``scan_en`` and
  ``scan_mode`` at 0 every functional port carries what 2.1 carries in every
  cycle. The latency is 560 clk_dsp cycles (479.9 ns at 857 ps), with a block
  every 128 cycles and no spread between engines.
* The timing models are the block's own, for 857 ps and 1,714 ps.
  ``h58/views/`` holds the functional models at SS, TT and FF with their early
  twins, read as::

    read_liberty -max h58/views/txdsp_func_SS.lib
    read_liberty -min h58/views/txdsp_func_SS_min.lib

  The port arcs follow the new pins, placement and tree, so 2.1's models do
  not apply and the top is timed again with 3.0's. ``make h58-views`` writes
  the whole set of views into ``build/h58/flow/views/``, and the sign-off's
  ``rebuilt`` check holds the committed files equal to the rebuilt ones. As
  for 2.1, the top should time the block's ports flat, from the netlist and
  SPEF.
* Scan: eight chains in the same clocks as 2.1, five in clk_dsp and one each
  in clk_half, clk_rx and clk_apb. They are stitched again in the new
  placement, so ``scan_out`` and the chain lengths differ and 2.1's patterns
  do not apply. ``txdsp_chains.txt`` of the 3.0 views lists them.

Setup is +21.1 ps at SS in the functional mode and +4,932.0 ps in the shift
mode, and hold is +8.30 ps at worst (FF) (run h58-2).

Power at the workload is 111.64 mW at 857 ps at TT, and the static drop with 3 mW in
every SRAM is VDD 1.98%, VSS 1.69% (run h58-2).

28 GBd grade (release 2.1)
--------------------------

Release 2.1 is release 2.0 laid out again for a 28 GBd transmitter, with
clk_dsp and clk_half faster and everything else as in 2.0
(:doc:`release_notes`). Its figures are from run release-2.1, made from
commit 586b98b, whose sign-off commands passed for 1.0 to 2.1
together. A 25 GBd transmitter takes release 2.0, and a 28 GBd transmitter
release 2.1, in the same place on the chip.

The clocks in the functional mode are below. clk_half is still clk_dsp
divided by two with rising edges aligned, and the scan-shift mode still runs
every clock at up to 100 MHz.

=========  ========  ========  ======================================
clock      2.0       2.1       source
=========  ========  ========  ======================================
clk_dsp    960 ps    857 ps    transmit PLL, symbol rate / 24
clk_half   1,920 ps  1,714 ps  clk_dsp divided by two
clk_rx     1,280 ps  1,280 ps  receiver clock recovery, asynchronous
clk_apb    10 ns     10 ns     asynchronous
=========  ========  ========  ======================================

Each port keeps its share of its clock's period, counted from the mean
clock arrival at the block's registers, so the outside time shrinks with
clk_dsp and clk_half (:doc:`specification`, Port budgets at 28 GBd):

==================================  =========  =====  ==========  ==========
ports                               clock      share  2.0 (ps)    2.1 (ps)
==================================  =========  =====  ==========  ==========
``fr_*``                            clk_half   45%    864         771.3
``dac_*``                           clk_dsp    50%    480         428.5
``fb_*``                            clk_rx     40%    512         512
``apb_*``                           clk_apb    40%    4,000       4,000
``scan_in``, ``scan_out`` [4:0]     clk_dsp    40%    384         342.8
``scan_in``, ``scan_out`` [5]       clk_half   40%    768         685.6
``scan_in``, ``scan_out`` [6]       clk_rx     40%    512         512
``scan_in``, ``scan_out`` [7]       clk_apb    40%    4,000       4,000
==================================  =========  =====  ==========  ==========

In the shift mode every port keeps 40% of 10 ns, as in 2.0. The driver and
load are those of every release (BUFx4_ASAP7_75t_R, 10 fF).

Each clock's mean arrival at the registers at SS, in the functional mode,
from the sign-off command:

==========  ==================  ========================
clock       2.0 (release-2.0)   2.1 (release-2.1)
==========  ==================  ========================
clk_dsp     247.6 ps            245.5 ps
clk_half    243.6 ps            241.9 ps
clk_rx      137.9 ps            137.6 ps
clk_apb     217.9 ps            227.9 ps
==========  ==================  ========================

A top whose tree was balanced to 2.0's arrivals moves by those differences.
The skew over the clk_dsp and clk_half sinks together is 56 ps
at SS (limit 80 ps, 2.0: 57 ps) and the largest insertion delay
287 ps (limit 350 ps, 2.0: 290 ps), from ``make
grade28-checks``. The sign-off command's own skew figure is
49 ps (2.0: 50 ps) and the slew at the clock pins at TT
33.4 ps (2.0: 30.1 ps).

For the top level:

* The ports, pins, pin layers, pin order and outline are 2.0's, held by the
  sign-off's ``frozen`` check against the 2.0 database, and the abstract
  ``grade28/views/txdsp.lef`` equals 2.0's byte for byte. The supplies are
  the same 14 M9 straps a rail. Inside the block, M7 straps over the three
  32x46 register files were added to the grid.
* Registers, ID and SWAP_STATUS are 2.0's, and with ``scan_en`` and
  ``scan_mode`` at 0 every functional port carries what 2.0 carries in every
  cycle. The latency is 560 clk_dsp cycles as in 2.0, which is 479.9 ns at
  857 ps, with a block every 128 cycles and no spread between engines.
* The timing models are for 857 ps and 1,714 ps. ``grade28/views/`` holds
  the functional models at SS, TT and FF with their early twins, read as::

    read_liberty -max grade28/views/txdsp_func_SS.lib
    read_liberty -min grade28/views/txdsp_func_SS_min.lib

  Their port arcs moved against 2.0's with the new placement and tree, so
  the top is timed again with them. ``make grade28-views`` writes the whole
  set of views (the list under Views) into ``build/grade28/flow/views/``,
  and the sign-off's ``rebuilt`` check holds the committed files equal to
  the rebuilt ones.
* The reset bound of rst_dsp_n and rst_half_n is one clk_half period,
  1,714 ps. At the top it becomes::

    set_max_delay -ignore_clock_latency 1714 -from [get_cells u_reset/dsp_n_reg] \
      -to [get_pins u_txdsp/rst_dsp_n]
    set_false_path -hold -to [get_pins u_txdsp/rst_dsp_n]

  rst_rx_n keeps 1,280 ps and rst_apb_n 10 ns. The minimum reset lengths
  are those under Resets.
* Setup is +10.6 ps at SS in the functional mode and
  +4,980.5 ps in the shift mode, and hold +8.47 ps at
  worst (FF), in both modes at SS, TT and FF with 5% OCV. The
  sign-off command's notes on closing report hold inside a block 4 to 6 ps
  worse in a top's flat timing than in the block alone, so the top should
  time the block's ports flat, from the netlist and SPEF.
* Scan: eight chains in the same clocks as before, stitched again in the
  new placement, so ``scan_out`` and the chain lengths differ and 2.0's
  patterns do not apply. ``txdsp_chains.txt`` of the 2.1 views lists them.
* Power at the workload is 111.26 mW at TT with clk_dsp at 857 ps,
  against 104.15 mW for 2.0 at 960 ps. The block's static drop was
  1.80% on VDD and 1.83% on VSS with 3 mW in every SRAM
  (2.0: 2.84% and 2.16%).
* 767 spare cells are placed for later metal-only changes.

Hold-fixing cells from ``make grade28-checks`` by launch and capture clock,
split into paths that start or end at an SRAM pin (macro) and the rest
(flop):

=========================  ======  =========  ======  =========  ========
launch -> capture          SRAM    SRAM um2   flop    flop um2   share %
=========================  ======  =========  ======  =========  ========
clk_apb -> clk_apb              0       0.00       4       0.41      0.01
clk_dsp -> clk_dsp            375      37.97     491      45.61      1.18
clk_half -> clk_dsp             0       0.00       1       0.06      0.00
clk_half -> clk_half           78       7.79      64       5.22      0.18
clk_rx -> clk_rx               37       3.78      34       3.38      0.10
=========================  ======  =========  ======  =========  ========

In all, 1,084 hold cells, 1.47% of the standard-cell
area (2.0: 1,002 cells, 1.40%).

Release 2.0
-----------

Release 2.0 is the 1.2 function laid out again with each idle SRAM port's
clock gated (:doc:`release_notes`). Its figures are from run release-2.0,
made from commit ef2c0a8, whose sign-off commands passed for 1.0, 1.1, 1.2
and 2.0 together. For the top level:

* The ports, pins, pin layers, pin order and outline are those of 1.2, held
  by the sign-off's ``frozen`` check against the 1.2 database. The inside of
  the abstract is new (``lowpower/views/txdsp.lef``), since every cell is
  placed again.
* Registers, ID and SWAP_STATUS are those of 1.2, and with ``scan_en`` and
  ``scan_mode`` at 0 every functional port carries what 1.2 carries in every
  cycle. Software sees no difference. The chip's own revision register tells
  the layouts apart.
* The timing models are new (``lowpower/views/``). Port arcs moved by up to
  135 ps against 1.2's, both ways, so the top is timed again with them.
* Each clock's mean arrival at the registers at SS is 247.6 ps for clk_dsp
  (1.2: 247.7), 243.6 ps for clk_half (234.0), 137.9 ps for clk_rx (132.9)
  and 217.9 ps for clk_apb (230.4). A top whose tree was balanced to 1.2's
  arrivals moves by those differences.
* Scan: eight chains as before, every functional flop on one, the swap-done
  flag included, with 1,097, 1,097, 1,097, 1,097, 1,098, 381, 96 and 123
  flops (``txdsp_chains.txt`` of the views). ``scan_out`` differs and 1.2's
  patterns do not apply. Shift clocks every SRAM, as before.
* Power at the workload is 104.15 mW at TT, against 138.45 mW for 1.2, so
  the supply grid of the top carries less. The block's static drop was 2.84%
  with 3 mW in every SRAM.
* 767 spare cells in 59 groups are placed for later metal-only changes,
  with eight groups beside the register block and the bank state.

``make lowpower-views`` writes the 2.0 views into
``build/lowpower/flow/views/``.

Release 1.2
-----------

Release 1.2 adds the sticky swap-done flag, SWAP_STATUS [7], as a metal-only
ECO on the 1.1 layout (:doc:`interface`, :doc:`release_notes`). Its run is
release-1.2, made from commit 29ca650, which signed off 1.0, 1.1 and 1.2
together. For the top level:

* The outline, pins, pin layers and pin order, the ports and the abstract
  are those of 1.1: ``eco/swapdone/views/txdsp.lef`` is byte for byte
  ``eco/polarity/views/txdsp.lef``. No cell moved and the fill is unchanged.
* SWAP_STATUS [7] reads 1 after an armed swap has taken effect, and any
  write to SWAP_STATUS clears it; ID [15:8] reads 0x03. Software that wrote
  SWAP_STATUS under 1.1, where a write did nothing, now clears the flag.
* The new logic uses 20 spare cells of the feedback band and changes the
  masks M1 to M6 and V1 to V5; the layers below M1 and V6 to M9 are those of
  1.1. 643 spares are left for later metal-only changes.
* The timing models of 1.2 (``eco/swapdone/views/``) differ from 1.1's only
  in the clk_apb arcs, since the new gates load the APB decode and the ID
  bit of the read data. Against the 1.1 models, at SS: the setup arcs of
  ``apb_psel`` and ``apb_paddr`` grow by up to 45.4 ps (20.8 ps at FF),
  against a clk_apb period of 10 ns; clock-to-output of ``apb_prdata[8]``
  grows by 6.8 ps and of ``scan_out[7]`` by 6.1 ps; every other arc moves by
  1.7 ps or less, and no clk_dsp, clk_half or clk_rx arc changes. The models
  carry the reset arcs described under Views.
* The flag's flop is outside the scan chains, and the chain description is
  that of 1.1. A test program holds rst_dsp_n low through capture, which
  clears the flag, or masks bit 7 of a SWAP_STATUS read in capture
  (:doc:`specification`, Test).

``make swapdone-views`` writes the 1.2 views into
``build/eco/swapdone/views/``.

Release 1.1
-----------

Release 1.1 adds per-tributary polarity inversion of the DAC codes as a
functional ECO on the 1.0 layout. For the top level it changes little:

* The outline, the pins, their layers and their order are those of 1.0, and
  so are the ports. The abstract of 1.1 (``eco/polarity/views/txdsp.lef``) is
  equal to the 1.0 LEF apart from its header line, since the ECO cells sit
  below M4 and the obstructions cover M1 to M8 in both.
* SKEW gains the four invert bits [3], [7], [11] and [15], and ID [15:8]
  reads 0x02 (:doc:`interface`). With every invert bit 0 the ports behave as
  in 1.0. Software that wrote ones to those bits under 1.0 now inverts.
* Every 1.0 cell keeps its place. The clock tree gains only the eight new
  flops on existing leaf nets, and skew, insertion and port budgets stay
  within the same limits (figures in ``runs/release-1.1.rst``).
* 663 spare cells in 51 groups, spread over every band, are there for
  later metal-only ECOs. Their flops are on no scan chain, so the chain
  description of 1.1 lists them apart.
* The timing models of 1.1 and the renewed models of 1.0 carry the block's
  on-chip variation in their input setup arcs (late model) and input hold
  arcs (early twin): a top that reads only the models is never more
  optimistic at an input than the block's sign-off. Clock-to-output stays
  nominal, and the top derates it with its own OCV, as it derates its own
  cells (5% on cells and nets, 10% on the SRAMs, as in the block).

``make eco-views`` writes the 1.1 views into ``build/eco/polarity/views/``,
and the abstract and functional models of 1.1 are committed under
``eco/polarity/views/``. Everything below holds for both releases unless a
figure names a 1.1 run.

Views
-----

``make views`` writes the hand-off views of the final routed database (after
the hold ECO and fill) into ``build/flow/views/``. The abstract, the three
functional timing models and their early twins are also committed under
``views/``, and the whole sign-off run compares the committed files with the
rebuilt ones (``rebuilt``: 7 of 7 equal in release-1.0).

==============================  ============================  =====================================
file                            corner and mode               contents
==============================  ============================  =====================================
``txdsp.gds``                   all                           the layout that the sign-off judged
``txdsp.lef``                   all                           outline, pins as placed, M1 to M8
                                                              obstructions, VDD and VSS on M9
``txdsp.v``                     all                           netlist with the 8 stitched chains,
                                                              fill and decap cells left out
``txdsp_chains.txt``            shift                         each chain's ports, clock, length and
                                                              flop order
``txdsp_func_SS.lib``, TT, FF   func at SS, TT, FF            timing model with port arcs, clock
                                                              insertion, area and leakage
``txdsp_func_SS_min.lib`` and   func at SS, TT, FF, hold      the same with the shortest
TT, FF                                                        clock-to-output, for read_liberty -min
``txdsp_shift_SS.lib``, TT, FF  shift at SS, TT, FF           the same for the scan-shift mode,
and their ``_min`` twins                                      with early twins
``txdsp_SS.spef``, TT, FF       SS, TT, FF                    parasitics of the routed block
``txdsp_func.sdc``, shift       both modes                    the constraints as written
``txdsp_func_SS_propagated``    each mode and corner          the constraints that the timing
``.sdc`` and the others                                       used, with propagated clocks
==============================  ============================  =====================================

Each timing model was written in an OpenROAD session of its own, with one
corner loaded, from constraints without ``set_driving_cell``, so that the
top level adds its own driver. SS is 0.63 V and 100 C, TT 0.7 V and 25 C,
and FF 0.77 V and 0 C. The models' delay arcs are nominal and carry no
source latency: the clock tree's latency is inside
their arcs, and each clock pin has ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs with the insertion delays of the final tree.
Each also gives the block's outline as its area (20,288.6 um2) and the
leakage of every instance at its corner: 2.66 mW at SS, 1.93 mW at TT and
1.88 mW at FF (release-1.0), which includes the SRAMs' typical leakage.

The model writer gives each output a single clock-to-output arc, from the
longest path. A top that reads only that model times hold at the outputs on
the longest path too, which at SS was up to 56 ps too late on ``fr_ready``.
The early twin ``txdsp_<mode>_<corner>_min.lib`` has each output's delays
moved by the gap between the shortest and the longest path, measured flat at
every load of the table. Read the pair as::

  read_liberty -max txdsp_func_SS.lib
  read_liberty -min txdsp_func_SS_min.lib

The early twins keep the longest path's output transitions. In the shift
mode, the resets have combinational arcs to some outputs (through the
synchronizer bypass), and those carry the longest delay in both models.

The writer drops every derate, so a later step of the same session adds
them to the input checks. For each input check arc (port, clock, setup or
hold, rise or fall) it measures the worst slack to that clock with the
constraints' derates and without, and adds the difference to the arc in
both the model and its early twin. At SS the added margin is 2.7 to 35.0 ps
(``fr_valid`` setup goes from 332.6 ps to 366.5 ps on its rising edge, and
``apb_paddr[8]`` hold from -6.0 ps to 12.2 ps). Clock-to-output arcs stay
nominal, since a reader's ``set_timing_derate -cell_delay`` derates them
again and the derate would count twice. The paragraph below describes the
1.0 read-back, before the derates were added.

Read-back (``make views-check``, release-1.0): the LEF was read into OpenDB
with the kit's technology LEF and held to the routed database (outline, all
206 pins with layer and shape, obstructions on M1 to M7 over the whole
outline, VDD and VSS on M9 only); the netlist was linked in OpenROAD against
the kit's LEF and SS Liberty and the macros' views, and its instances,
connections and 8 chains were held to the routed database and the chain
description; and each of the six models was read into OpenSTA behind a
wrapper and its port timing compared with flat timing of the routed block on
the hand-off SPEF, at the same corner and mode, without derates. Setup and
hold at every clocked input agreed within 0.01 ps, and the longest and
shortest clock-to-output within 1% (the largest difference was 1.97 ps, on
``dac_valid`` at SS, from the lookup between two load points). Not compared:
paths from the resets, and timing with on-chip variation. With the
specification's 5% OCV applied in both, flat port slack at SS was up to
35.0 ps (setup, ``fr_valid``) and 20.0 ps (hold, ``apb_paddr[8]``, shift mode)
below the model's, because the model's arcs are nominal inside the block. The
port budgets below were signed off with that variation, so a top that keeps
the budgets is safe; a top that signs off on the models alone must add that
margin or time the block flat from the netlist and SPEF. The GDS is the file
the sign-off judged, copied; the propagated-clock SDC files are written and
not read back. ``make views-check-faults`` damages one copy of each view (a
setup arc 5 ps longer, a pin moved by 1 um, two flops of a chain swapped),
and each read-back missed on its copy.

The resets have no clock at the block's pins. Each is bounded from its pin by
``set_max_delay -ignore_clock_latency``: one clk_half period (1,920 ps) for
rst_dsp_n and rst_half_n, one clk_rx period (1,280 ps) for rst_rx_n and one
clk_apb period (10 ns) for rst_apb_n in the functional mode, and 10 ns for
each in the shift mode. The model writer times a reset like a clocked input,
so its arcs were the arrival at the synchronizers less the clock tree's
latency there. The bound gives no such credit, and a top that applied it to
the earlier models saw up to 209 ps more slack than the block has
(rst_half_n at SS, functional mode). The view step now gives every arc of a
reset the worst arrival plus check under the bound, with the block's
derates, over every endpoint inside the block. Paths from a reset to an
output (shift mode, through the synchronizer bypass) stay the model's own
delay arcs. The figure belongs to the pin, as the bound does, so each clock
that the writer related to a reset carries the same value, and both edges
have a table. The functional models of 1.0, renewed by ``make views`` from
the unchanged release-1.0 database, carry the figures below. Those of 1.1
are up to 12.5 ps smaller on rst_dsp_n and 3.6 ps on the others.

==========  ========  ============  ============  ============
reset       bound     SS rise/fall  TT rise/fall  FF rise/fall
                      (ps)          (ps)          (ps)
==========  ========  ============  ============  ============
rst_dsp_n   1,920 ps  95.0 / 85.1   72.5 / 68.6   62.5 / 60.7
rst_half_n  1,920 ps  58.2 / 53.4   42.1 / 39.7   33.9 / 32.8
rst_rx_n    1,280 ps  91.3 / 85.8   74.2 / 71.9   66.0 / 64.9
rst_apb_n   10 ns     93.9 / 84.1   70.7 / 66.4   59.0 / 57.2
==========  ========  ============  ============  ============

In the functional mode the worst path under the bound ends at the
synchronizer bypass gate, whose reset input ``scan_mode`` = 0 blocks, a
little behind the synchronizers' own recovery check. The block's sign-off
times that path, so the models keep it. The view step lists the writer's
value and the new one of every reset table in
``txdsp_<mode>_<corner>_resets.tsv``.

At the top, bound each reset in the same way over the whole path, from its
source to the block's pin, and the model's arc adds the block's share. For
a reset that leaves a top-level synchronizer ``u_reset/dsp_n_reg``::

  set_max_delay -ignore_clock_latency 1920 -from [get_cells u_reset/dsp_n_reg] \
    -to [get_pins u_txdsp/rst_dsp_n]
  set_false_path -hold -to [get_pins u_txdsp/rst_dsp_n]

A top that times the resets as clocked paths instead, with propagated clocks
and no such bound, is pessimistic at these arcs by the block's latency at its
synchronizers, never optimistic. The read-back judges the resets like the
clocked inputs: slack under the bound with derates within 0.01 ps of flat
timing, and a reset's arrival at an output within 1%.
``make views-check-faults`` also gives the arcs of one reset 5 ps less, and
the read-back must miss on that copy.

The SRAMs are the kit's fakeram and fakeregfile macros. Their timing views
are typical only and they have no layout, so every path that starts or ends
at an SRAM pin, the block's power and its IR drop rest on estimates. Setup
and hold of those paths are judged at SS and FF with the typical SRAM view
and a 10% derate on its delays.

Outline and pins
----------------

The outline is frozen. The block is a strip 4.5 times as wide as it is tall.
This is the outline of releases 1.0 to 2.1, and release 3.0's outline and
pins are given in its own section above.

=====  ==========  ===========  ==========
       width (um)  height (um)  area (um2)
=====  ==========  ===========  ==========
die    294.678     68.850       20,288.6
core   290.358     64.530       18,736.8
=====  ==========  ===========  ==========

Pins sit by interface. North and south pins are on M5, west and east pins on
M4, each on a routing track at the die edge.

==============================================  =====  =============================
pins                                            edge   span along the edge
==============================================  =====  =============================
``fr_valid``, ``fr_first``, ``fr_data``,        north  3% to 30% from the west end
``fr_ready``
``rst_half_n``, ``clk_half``, ``clk_dsp``,      north  48% to 52%
``rst_dsp_n``
``scan_en``, ``scan_mode``, ``scan_in``         north  55% to 62%
``scan_out``                                    south  30% to 38%
``dac_*``                                       south  67% to 97%
``rst_rx_n``, ``clk_rx``, ``fb_valid``,         west   4% to 34% from the south end
``fb_data``
``rst_apb_n``, ``clk_apb``, ``apb_*``           east   10% to 90%
==============================================  =====  =============================

Signals use M2 to M7 and the block's power grid M8 and M9, so the abstract
blocks M1 to M8 over the whole outline. On M9 it has only the VDD and VSS
pins, so the top can route over the block on M9 between the straps, where
its own power grid leaves room.

Supplies and power
------------------

VDD and VSS are the block's 14 M9 straps each, which run across the strip.
The top level joins them from its own M9 or from bumps above them. Under the
grid is an M8 mesh along the strip, M5 and M6 straps, and M1 and M2
followpins.

The sign-off's static analysis fed each rail at all of its M9 strap shapes as
ideal sources, at the workload's power with 3 mW for each SRAM. It found
2.91% (20.4 mV) on VDD and 2.21% on VSS (run release-1.0), against the block's limit of
3%. The worst point is the forward transform's 32x46 register file at the
south edge. The top's own drop down to the M9 straps comes on top of these
figures.

Power at the workload (TT, the bench's workload run, clk_dsp at 0.96 ns) is
138.4 mW, of which SRAMs 109.1 mW, clock network 7.8 mW, registers
10.5 mW and logic 11.1 mW; leakage is 1.94 mW (run release-1.0). The SRAM share rests on the macros' typical views and is an
estimate.

Clocks
------

clk_half must be clk_dsp divided by two with rising edges aligned, since every
path between the two is timed as a single-cycle path on a common origin. The
block's tree balances clk_dsp and clk_half together, so the top should
deliver both with the same insertion delay at the pins. clk_rx and clk_apb are
asynchronous to everything else.

The mean clock arrival at the block's registers, from the clock pin, in the
final tree (the sign-off command's figures, run release-1.0):

==========  ==========  ==========  ==========
clock       SS (ps)     TT (ps)     FF (ps)
==========  ==========  ==========  ==========
clk_dsp     247.4       188.0       156.3
clk_half    233.9       177.0       146.8
clk_rx      132.9       97.5        79.2
clk_apb     230.0       173.3       143.1
==========  ==========  ==========  ==========

The timing models carry the same latency in their port arcs, and give the
clock pins' insertion delays in their own tables. At the top, clk_dsp and
clk_half must arrive at the pins within the top's share of the 80 ps skew
budget. The skew over the clk_dsp and clk_half sinks together is 54 ps at
SS (limit 80 ps) and the largest insertion delay 282 ps (limit 350 ps),
from ``make checks`` on the same database.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers. The
share of the period given to the outside is:

============  =========  ================  ===============
ports         clock      outside share     outside time
============  =========  ================  ===============
``fr_*``      clk_half   45%               864 ps
``dac_*``     clk_dsp    50%               480 ps
``fb_*``      clk_rx     40%               512 ps
``apb_*``     clk_apb    40%               4 ns
``scan_*``    their own  40% in func,      4 ns in shift
                         40% in shift
============  =========  ================  ===============

Each input expects a driver no weaker than BUFx4_ASAP7_75t_R, and each output
drives up to 10 fF. Port hold is judged with the same budgets. Resets have
no port budget. Each is timed by a maximum delay that ignores clock latency,
given under Views.

Timing
------

The sign-off command timed the routed block in both modes at SS, TT and FF,
with extracted parasitics and 5% OCV (run release-1.0). The worst setup slack is
+34.5 ps at SS in the functional mode, and the worst hold slack +7.8 ps (TT; +8.0 ps at FF, +11.8 ps at SS). Shift-mode setup has
5.08 ns to spare at SS.
The block is flat, so this timing is already flat timing. The sign-off
command's notes on closing report hold inside a block 4 to 6 ps worse in a
top's flat timing than in the block alone, which the 7.8 ps covers with
little to spare, and the models leave out the block's on-chip variation (see
Views), so the top should time the block's ports flat, from the netlist and
SPEF, and not through the models alone.

Hold-fixing cells from ``make checks`` (run release-1.0), by launch and capture
clock, split into paths that start or end at an SRAM pin (macro) and the rest
(flop):

====================  =====  =========  =====  =========  ========
launch -> capture     macro  macro um2  flop   flop um2   share %
====================  =====  =========  =====  =========  ========
clk_apb -> clk_apb    0      0.00       3      0.26       0.00
clk_dsp -> clk_dsp    359    36.55      432    42.21      1.12
clk_half -> clk_dsp   0      0.00       4      0.23       0.00
clk_half -> clk_half  90     9.19       51     4.24       0.19
clk_rx -> clk_rx      33     3.37       35     3.48       0.10
====================  =====  =========  =====  =========  ========

In all, 1,007 hold cells of 99.5 um2, 1.42% of the standard-cell area of
7,013.2 um2; 376 of them are on paths that end at a scan input. The share
column is the pair's cells' area over the standard-cell area.

Scan
----

The block has 8 scan chains, with ``scan_in[n]`` and ``scan_out[n]`` for
chain n. Chains 0 to 4 are in clk_dsp, 5 in clk_half, 6 in clk_rx and 7 in
clk_apb. No chain crosses a clock domain, so none holds a lockup latch.
ASAP7's scan flip-flop has only an inverted output, so each flop inverts the
bit that it passes on. ``txdsp_chains.txt`` lists every flop in shift order.

=====  ========  ======
chain  clock     length
=====  ========  ======
0      clk_dsp   1,095
1      clk_dsp   1,095
2      clk_dsp   1,096
3      clk_dsp   1,095
4      clk_dsp   1,096
5      clk_half  381
6      clk_rx    96
7      clk_apb   123
=====  ========  ======

For shift, hold ``scan_mode`` and ``scan_en`` at 1 and run every clock at up
to 100 MHz. ``scan_mode`` bypasses the reset synchronizers, so the tester
drives the resets directly and holds them released while the chains shift.
In the functional mode both are 0.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released inside the block through a two-stage synchronizer. Every clock that
a reset clears must run while it is held.

==========  ==============
reset       minimum length
==========  ==============
rst_half_n  40 ns
rst_dsp_n   40 ns
rst_rx_n    40 ns
rst_apb_n   80 ns
==========  ==============

The resets are independent. Each may be asserted and released alone, so no
release order is needed, and what the other domains see of a lone reset is
given in the specification's section on resets. At power-up, assert all four
and release each once it has been held for its minimum length with its
clocks running. A register access to a domain still in reset completes with
``apb_pslverr``, and RESET_STATUS shows which domains are in reset. After
rst_dsp_n no bank is active and the engine passes samples through until a
bank has been loaded and armed. The pilot RAM is undefined after power-up and
is kept through every reset, so the pilot map and pilot symbols must be
written before the first block, and the preamble table before the first
preamble.

Software
--------

Coefficients are loaded by the receiver through the feedback port and
switched by APB. A coefficient change for the whole transmitter goes:

1. Read LAST_BLOCK in each engine and choose a swap block number a well
   after all of them.
2. Send a full update (512 messages) for the shadow bank of every engine and
   wait until SWAP_STATUS shows the bank loaded.
3. Write ARM with the bank and a in every engine and read SWAP_STATUS back. A
   refusal flag names the engine that must be armed again.
4. Send the next update only after block a has passed in every engine.

After a reset of one engine's clk_dsp domain, that engine passes samples
through with no bank active. Load it with the set that the others will
activate next and arm it with the same bank and block number.
