measure-2.1: the 2.0 layout timed at 857 ps
============================================

Before any change for the 28 GBd grade, we timed the released 2.0 layout
with the grade's constraints to see which paths fail at 857 ps and why.
No flow step ran. The database is ``build/lowpower/flow/final.odb``
(sha256 b86a07ed...), the one that the 2.0 sign-off timed, with that
sign-off's extracted parasitics (``parasitics/SS.spef`` and ``FF.spef``).
Command, from the checkout's root::

  make -j2 grade28-measure

Each of the six OpenSTA sessions of ``grade28/measure.tcl`` ran with four
threads, two at a time, and ``grade28/measure.py`` turned their tables and
path reports into ``build/grade28/measure/measure.txt`` and ``paths.tsv``.
The whole target took 2 min 10 s. A session reads the kit's libraries of its
corner and the SRAM views, the database, the SPEF, then the SDC with
``clock_tree_built`` set, so that the clocks are propagated, and then the
SPEF again. The first read of the SPEF puts each port budget on the same
reference register as in the sign-off. Without it, setup at FF came out
0.78 ps away on the DAC and scan outputs. In shift mode, OpenSTA turns off
the ICG's CLK to GCLK arcs while SE is held at 1 by case analysis. That left
1,713 hold endpoints behind the clock gates untimed, so the sessions read the
sequential libraries from a copy in ``build/`` in which that arc's ``when``
condition is removed, one per ICG cell.

Calibration
-----------

With 2.0's functional constraints (``constraints/func.sdc``, 960 ps) and
the unchanged ``constraints/shift.sdc``, the sessions give the sign-off's
figures for 2.0 to within 0.001 ps in every mode and
corner that we compared:

========  =====  =============  =============
session   check  sign-off (ps)  measure-2.1
========  =====  =============  =============
func SS   setup  +25.400        +25.400
func SS   hold   +13.795        +13.795
func FF   setup  +337.375       +337.375
func FF   hold   +8.049         +8.049
shift SS  setup  +4,992.707     +4,992.707
shift SS  hold   +13.795        +13.795
shift FF  setup  +5,302.403     +5,302.403
shift FF  hold   +8.049         +8.049
========  =====  =============  =============

The target stops if any of these differs by more than 0.5 ps.

At 857 ps
---------

================  ===========  ===========  =======  ===========  ==========
session           worst setup  TNS          failing  worst hold   hold fails
================  ===========  ===========  =======  ===========  ==========
func SS, 960 ps   +25.4 ps     0            0        +13.80 ps    0
func SS, 857 ps   -74.5 ps     -4,332.2 ps  138      +13.80 ps    0
func FF, 857 ps   +278.7 ps    0            0        +8.05 ps     0
shift SS          +4,992.7 ps  0            0        +13.80 ps    0
shift FF          +5,302.4 ps  0            0        +8.05 ps     0
================  ===========  ===========  =======  ===========  ==========

The plan's estimate of a 74 ps shortfall holds. All 138 failing endpoints
(of 13,094) are in clk_dsp, and 220 are under +30 ps:

==============  =========
slack (ps)      endpoints
==============  =========
-80 to -70      2
-70 to -60      13
-60 to -50      14
-50 to -40      17
-40 to -30      22
-30 to -20      25
-20 to -10      19
-10 to 0        26
0 to +10        29
+10 to +20      19
+20 to +30      34
+30 to +40      31
+40 to +50      30
==============  =========

Hold did not move. We compared all 13,049 hold endpoints at 960 and at
857 ps, at SS and at FF, and none changed by more than 0.01 ps. The
clk_half and clk_dsp crossings check hold on the common edge at 0, which
does not depend on the periods, and the other crossings have no hold check.
The shift mode keeps its 10 ns SDC, so its figures are 2.0's. The mean clock
arrival at the registers at SS is 247.6 ps for clk_dsp and 243.6 ps for
clk_half (137.9 and 217.9 ps for clk_rx and clk_apb), as in 2.0, since the
tree is the same. At FF it is 156.4 and 152.4 ps.

Each session with ``func_28g.sdc`` logs ``STA-1010 No common period was
found between clocks`` for clk_dsp with clk_rx and with clk_apb, and for
clk_half with clk_apb. All the paths between those clocks are bounded by
``set_max_delay -ignore_clock_latency``, and the same endpoints are timed
at 857 ps as at 960 ps (the same count for each pair of clocks), so no path
is lost. The sign-off was not run on these constraints, so whether it shows
the message too is not known yet.

Units and causes
----------------

We took each setup path under +30 ps at func SS from the timer's full
report and split its shortfall (its negative slack) into three parts that
add up to it exactly:

- Clock skew is the launch clock arrival less the capture clock arrival
  less CRPR, as timed (late launch, early capture). It is positive when the
  capture clock is earlier.
- Launch fanout is the launch stage less 72.7 ps. The launch stage runs
  from the launch clock pin through the launching flop and any buffers and
  inverters after it to the first logic input. 72.7 ps is the median launch
  stage of the 30 flop launches in the set with a fanout of at most 4 and
  no buffer.
- Logic depth is the rest of the data path less what the cycle leaves for
  it (857 ps less uncertainty, setup time and the 72.7 ps).

A path that starts or ends at a port is put under ports, then one between
two clocks under crossing, then one launched by an SRAM under SRAM access.
Any other path goes under its largest part.

===========  =======  =========  ========  ===========  ====  =========  ======  ======  ====  ==========  =============
unit         failing  under +30  worst     TNS          skew  tree skew  stages  fanout  SLVT  clock skew  launch fanout
===========  =======  =========  ========  ===========  ====  =========  ======  ======  ====  ==========  =============
u_equalizer  110      154        -74.5 ps  -3,982.8 ps  -41   -5         21      16      68%   22          88
u_fft        28       66         -34.0 ps  -349.4 ps    -48   -13        14      22      40%   0           28
===========  =======  =========  ========  ===========  ====  =========  ======  ======  ====  ==========  =============

Skew (capture minus launch arrival as timed, in ps), tree skew (the same
between the midpoints of early and late arrival, which is what the tree
itself gives), stages, launch fanout through buffers and SLVT share of the
stages are medians over the failing paths. The two last columns count
failing paths by main cause. No path under +30 ps starts or ends at a port,
crosses clocks, starts at an SRAM or has logic depth as its largest part.
Of the 138 failing paths, 127 have a positive launch fanout part (median
over all 138 +99.6 ps, largest +252.3 ps) and 127 a positive clock skew part
(median +26.0 ps, largest +54.1 ps). The logic depth part is negative in
every one of them (-270.3 to -6.1 ps).

Every failing path is register to register inside one unit. All but four
are in the multiply pipelines and the adders right after them. The other
four run from the block number of the swap compare to the coefficient bank
address:

=============================================  =======  ========  =========  ================
launching -> capturing registers               failing  worst     launch     cause
=============================================  =======  ========  =========  ================
equalizer high_byte_6 -> high_7 (products)     20       -74.5 ps  184 ps     launch fanout
equalizer sample -> high_7 (products)          21       -67.0 ps  136 ps     launch fanout
equalizer sample -> low_6 (products)           16       -66.1 ps  225 ps     launch fanout
equalizer coefficients_5 -> low_6 (products)   19       -65.3 ps  174 ps     launch fanout
equalizer low_7 -> low_re_8 (sum)              4        -64.6 ps  128 ps     launch fanout
equalizer high_7 -> high_im_8 (sum)            5        -57.1 ps  99 ps      clock skew
equalizer high_7 -> high_re_8 (sum)            6        -52.9 ps  105 ps     clock skew
equalizer low_re_8 -> out_re (total, limit)    11       -47.2 ps  73 ps      clock skew
fft twiddle_im -> partial_im (pair 0 twiddle)  12       -34.0 ps  312 ps     launch fanout
fft partial_re -> real_part (twiddle add)      2        -31.4 ps  114 ps     launch fanout
equalizer low_7 -> low_im_8 (sum)              4        -30.6 ps  137 ps     launch fanout
fft terms -> partial_re (pair 0 twiddle)       6        -25.3 ps  231 ps     launch fanout
fft twiddle_im -> partial_re (pair 0 twiddle)  8        -17.9 ps  319 ps     launch fanout
equalizer swap_block -> bank_address (swap)    4        -3.3 ps   147 ps     launch fanout
=============================================  =======  ========  =========  ================

The launch column is the median launch stage. The 80 worst paths (-74.5 to
-25.3 ps) are 76 in the equalizer and 4 in the forward transform, all
register to register in clk_dsp. Their skew as timed has a median of
-46.6 ps (-68.3 to -4.4 ps), -27.7 ps after CRPR, and the capture clock is
the earlier one in 73 of them after CRPR. The tree's own skew on them has a
median of only -11.8 ps (-32.0 to +31.9 ps). The rest is the 5% derate on
the clock branches below their common point. From the products on, each
later pipeline stage gets an earlier clock in both units. At SS the
equalizer's product registers sit at 257 to 263 ps on average (low_6,
high_7, low_7), its sums at 252 to 260 ps and its outputs out_re and out_im
at 246 and 245 ps. In the transform, twiddle_im and terms are at 260 ps,
partial_re and partial_im at 249 and 248 ps, and real_part at 240 ps.

Worst path of each class
------------------------

Launch fanout, the worst path (-74.5 ps, 22 stages of which 20 SLVT). The
high byte of one coefficient drives 8 loads, one of them a buffer that
drives 51::

     270.52 ^ u_equalizer.high_byte_6[0][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   8    8.39   91.03  103.31  373.83 v u_equalizer.high_byte_6[0][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  51   44.95   55.64   58.82  433.22 v place3235/Y (BUFx10_ASAP7_75t_L)
                77.60   17.60  450.82 v _49805_/B (OR2x2_ASAP7_75t_R)
   ...
                              1134.27   data arrival time
                17.46    0.78 1083.17 ^ u_equalizer.high_7[0][19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -25.71 1057.46   clock uncertainty
                       21.94 1079.41   clock reconvergence pessimism
                      -19.64 1059.76   library setup time
                                -74.51   slack (VIOLATED)

Its launch stage is 180.3 ps, its skew -44.3 ps (tree -9.9 ps), and its
parts are +107.6 ps launch fanout, +22.4 ps clock skew and -55.5 ps logic
depth. In the transform the same pattern is steeper: ``twiddle_im[8]``
reaches its first logic input after 322 ps through buffers that drive 22
loads.

Clock skew, the worst path (-57.1 ps, 22 stages of which 19 SLVT, launch
fanout 7), from a product of the equalizer into its imaginary sum::

     289.40 ^ u_equalizer.high_7[4][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   7    6.86   79.11   96.90  386.30 v u_equalizer.high_7[4][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
                              1106.21   data arrival time
                17.27    0.81 1084.42 ^ u_equalizer.high_im_8[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -25.71 1058.71   clock uncertainty
                       14.18 1072.88   clock reconvergence pessimism
                      -23.73 1049.16   library setup time
                                -57.06   slack (VIOLATED)

Its launch clock arrives 62.0 ps after its capture clock as timed (tree
skew -26.2 ps). Its leaf buffer ``clkbuf_leaf_221_clk_dsp_regs`` is fed
through 32 ps of wire at a slew of 104 ps. The parts are +47.8 ps clock
skew, +27.5 ps launch fanout and -18.3 ps logic depth.

The other classes have no path under +30 ps. Their worst setup paths at
func SS at 857 ps are:

=================================  ========  =============================================================
kind                               slack     path
=================================  ========  =============================================================
SRAM access                        +362.2    feedback FIFO macro -> u_feedback.message[14], 240 ps access and 155 ps of wire
input port                         +184.0    fr_valid -> u_mapper.block_count[15]
output port                        +160.4    u_output_stage.dac_yq[7] -> scan_out[4]
crossing clk_half to clk_dsp       +417.7    u_mapper.slot_start -> u_assembly.block[5]
crossing under set_max_delay       +345.1    u_regs.dsp_address[1] (clk_apb) -> u_regs_dsp.arm_block[10]
=================================  ========  =============================================================

No path runs from clk_dsp to clk_half. ``measure.txt`` gives each of these
in full.

What it means for closure
-------------------------

The estimates below move each path alone by the part named and leave the
rest of its timing as it is. They are not a timing run:

====================================  ========  =======  =========  =========
change                                worst     under 0  under +10  under +30
====================================  ========  =======  =========  =========
as timed                              -74.5 ps  138      167        220
tree skew 0 where it is negative      -66.1 ps  110      138        205
launch stage at the 72.7 ps           -47.2 ps  27       34         46
both                                  -16.1 ps  9        20         36
====================================  ========  =======  =========  =========

So the first fix is the launch nets of the multiply operands. The
equalizer's ``sample[5]``, ``sample[6]``, ``coefficients_5`` and
``high_byte_6`` and the forward transform's ``twiddle_im`` and ``terms``
registers reach their first logic 60 to 250 ps later than a lightly loaded
flop does (medians by register pair), through buffers placed by repair, 129
of the 183 of them on the failing paths LVT.
Duplicating these registers, so that each copy drives one group of product
terms, or a better buffer tree, is worth up to 108 ps on the worst path.
The paths into the equalizer's operand registers have +310 to +709 ps and
those into the transform's +166 to +229 ps, so the copies add no critical
path upstream.

Skew comes second. Balancing the tree alone gains little, because most of
the skew on these paths is derate on the clock branches after CRPR. Useful
skew fits the paths whose main cause is skew: the registers that capture
them (high_re_8, high_im_8, out_re) launch paths with +345 to +704 ps, and
their launching registers take paths with +229 to +449 ps. The 9 paths that
still fail in the last row of the table are of this kind (low_re_8[8] into
out_re and high_7 into high_im_8), and the high_re_8 paths end there under
+10 ps. The multiply stages themselves cannot borrow from each other,
since the products, the sums and the outputs all fail. Any skew for them
has to come from the registers at the ends of the chain and stay inside the
80 ps window over both clocks.

SLVT comes third. The failing equalizer paths are already 68% SLVT and the
transform's 40%, and most launch buffers are LVT, so swapping the launch
stages and the transform's remaining stages is where it helps. The design
is at 17.8% SLVT against the bar of 35% (run release-2.0).

Nothing here calls for a pipeline stage. No failing path has logic depth
as its largest part. With a 72.7 ps launch and no clock skew, the logic of
every failing path would fit the cycle with 6 ps or more to spare. A stage
becomes a question only if the launch nets and the skew cannot be fixed as
above. SRAM reads, ports and crossings keep at least +160 ps.

Damaged inputs
--------------

``make -j2 grade28-measure-faults`` repeats the measurement and then runs
it on four damaged inputs, where it must miss. It did, with::

  MISS measure: read_sdc gave 1 warnings, the first: [WARNING STA-0366] port 'dac_vald' not found.
  MISS measure: the parasitics file build/grade28/measure/faults/no_such_folder/SS.spef does not exist
  MISS measure: build/grade28/measure/faults/report/func-SS/setup_paths.rpt:99: line not understood:                         -19.64 1059.76   library set-up time
  MISS measure: cannot read build/grade28/measure/faults/table/func-FF/endpoints.tsv: No such file or directory
  grade28-measure-faults: the measurement missed on every damaged input

The tables also stop the target when a session's TNS does not match
``report_tns``, when a reported path's slack differs from the endpoint
table, or when an endpoint under +30 ps has no path in the report.

Not checked
-----------

- The SRAMs have a typical view only, timed at every corner with a 10%
  derate, so the SRAM figures are estimates.
- TT was not timed.
- The estimates of the closure table move one path at a time. A change of
  clock arrival or of a launch net also moves the other paths of those
  registers.
- The 72.7 ps reference is taken from these paths. It includes each
  launch's wire to its first logic input.
