closure-2.1: the 2.1 layout timed at 857 ps
============================================

We timed the 2.1 layout with the grade's constraints in the same way that
run measure-2.1 timed the 2.0 layout, to see what is left near the limit
and why, and to compare the two. No flow step ran. The database is
``build/grade28/flow/final.odb`` of run grade28-2 on the development build
(sha256 e853262b...), the one that the txdsp-28g sign-off timed, with that
sign-off's extracted parasitics (``parasitics/SS.spef`` and ``FF.spef``).
Command, from the checkout's root::

  make -j2 grade28-closure

``G28C_ODB``, ``G28C_SPEF_DIR`` and ``G28C_SIGNOFF`` name the database, the
parasitics folder and the sign-off report, and default to the files above.
The four OpenSTA sessions of ``grade28/measure.tcl`` (func and shift, SS and
FF, with ``constraints/func_28g.sdc`` and ``constraints/shift.sdc``) ran
with four threads, two at a time, and ``grade28/measure.py --closure`` wrote
``build/grade28/closure/closure.txt`` and ``paths.tsv``. The whole target
took 1 min 41 s. The tables below follow the target's printed summary table
for table, so that they can be filled in again from another build.

Calibration
-----------

Each session gives the 2.1 sign-off's own figures (its ``report.json``, at
857 ps) to within 0.001 ps. The target stops if any of them differs by
more than 0.5 ps:

========  =====  =============  ============
session   check  sign-off (ps)  closure-2.1
========  =====  =============  ============
func SS   setup  +21.776        +21.776
func SS   hold   +24.002        +24.002
func FF   setup  +280.554       +280.554
func FF   hold   +7.998         +7.998
shift SS  setup  +4,979.984     +4,979.984
shift SS  hold   +24.002        +24.002
shift FF  setup  +5,298.329     +5,298.330
shift FF  hold   +7.998         +7.998
========  =====  =============  ============

Before and after
----------------

The 2.0 column is run measure-2.1, the 2.0 layout at 857 ps. The 2.1 column
is this run on the layout of run grade28-2. Setup is at SS in the
functional mode, over the 13,094 setup endpoints of each layout:

==========================================  ===============  ===============
figure                                      2.0 layout       2.1 layout
==========================================  ===============  ===============
worst setup                                 -74.5 ps         +21.8 ps
TNS                                         -4,332.2 ps      0
failing endpoints                           138              0
endpoints under +10 ps                      167              0
endpoints under +30 ps                      220              10
worst hold (FF, func and shift)             +8.05 ps         +8.00 ps
mean clock arrival, clk_dsp / clk_half      247.6 / 243.6    244.8 / 242.1
==========================================  ===============  ===============

Worst path of each class:

=================================  ===============  ===============
class                              2.0 layout       2.1 layout
=================================  ===============  ===============
launch fanout                      -74.5 ps         +21.8 ps
clock skew                         -57.1 ps         +33.6 ps
logic depth                        none             none
SRAM access                        +362.2 ps        +358.9 ps
input port                         +184.0 ps        +171.3 ps
output port                        +160.4 ps        +142.3 ps
crossing clk_half to clk_dsp       +417.7 ps        +412.7 ps
crossing clk_dsp to clk_half       no path          no path
crossing under set_max_delay       +345.1 ps        +421.6 ps
=================================  ===============  ===============

The first three rows are the main causes of measure-2.1 (launch stage, clock
skew and the rest of the data path against a reference launch stage). For
2.0 they cover the paths under +30 ps with a reference of 72.7 ps. None of
the 10 paths of 2.1 under +30 ps launches without a buffer, so the rule has
no reference among them. The target takes the reference over the paths under
+100 ps instead, 90.0 ps from 60 lightly loaded launches, and classifies
those 388 paths: 301 launch fanout, 87 clock skew and none logic depth. The
other rows are the worst path of each kind, whatever its slack.

Slack histogram
---------------

Setup endpoints at SS in the functional mode, in 10 ps bins:

==============  ==========  ==========
slack (ps)      2.0 layout  2.1 layout
==============  ==========  ==========
-80 to -70      2           0
-70 to -60      13          0
-60 to -50      14          0
-50 to -40      17          0
-40 to -30      22          0
-30 to -20      25          0
-20 to -10      19          0
-10 to 0        26          0
0 to +10        29          0
+10 to +20      19          0
+20 to +30      34          10
+30 to +40      31          43
+40 to +50      30          51
+50 and above   12,813      12,990
==============  ==========  ==========

Groups under +30 ps
-------------------

A group is a unit with a register's base name. Both groups are the
equalizer's products, and every path in them has launch fanout as its main
cause:

==================  =========  ========  =============
group               endpoints  worst     cause
==================  =========  ========  =============
u_equalizer.low_6   9          +21.8 ps  launch fanout
u_equalizer.high_7  1          +28.6 ps  launch fanout
==================  =========  ========  =============

The worst path of each group (clock arrivals in ps as timed, fanout of the
launching pin and through its buffer):

==================  =====================  ======  ========  ======  =======  ========  =======
group               start                  stages  data      launch  capture  skew      fanout
==================  =====================  ======  ========  ======  =======  ========  =======
u_equalizer.low_6   sample[5][10]          16      780.3 ps  265.6   251.8    -13.9 ps  3 / 30
u_equalizer.high_7  high_byte_6[1][3]      18      756.5 ps  259.2   222.1    -37.1 ps  3 / 39
==================  =====================  ======  ========  ======  =======  ========  =======

They end at ``low_6[3][18]`` and ``high_7[1][17]``. On the first, the
sample bit drives 3 loads, one of them a ``BUFx2`` that drives 30 and takes
84 ps, and the first logic input is reached 225 ps after the launch clock.

What closed the gap
-------------------

The Booth-encoded multiplies in synthesis (run grade28-2) closed it. The
clock tree step and its settings are 2.0's, and no useful skew was added.
The worst paths of the two product groups, 2.0 against 2.1:

========================  ==========  ==========  ==========  ==========
figure                    high_7 2.0  high_7 2.1  low_6 2.0   low_6 2.1
========================  ==========  ==========  ==========  ==========
slack (ps)                -74.5       +28.6       -66.1       +21.8
stages                    22          18          25          16
data delay (ps)           863.8       756.5       880.9       780.3
launch stage (ps)         180.3       203.2       224.8       225.1
rest of the data (ps)     683.5       553.3       656.0       555.2
skew as timed (ps)        -44.3       -37.1       -4.4        -13.9
========================  ==========  ==========  ==========  ==========

The logic after the launch stage is 101 to 130 ps shorter, which is the
whole gain. The launch stages are no shorter. The clock still costs each of
the 10 paths under +30 ps 3 to 23 ps after CRPR, mostly from the derates
below the common point, since the tree itself gives 8 of them a later
capture clock. What is left near the limit is the launch nets of the
multiply operands, as in 2.0. The sums and outputs that failed on skew in
2.0 (``high_im_8`` and ``out_re``) and the forward transform's twiddle
products are now above +30 ps.

Damaged inputs
--------------

``make -j2 grade28-closure-faults`` repeats the target and then runs it on
four damaged inputs, where it must miss, each for that input's reason. It
did, with::

  MISS measure: read_sdc gave 1 warnings, the first: [WARNING STA-0366] port 'dac_vald' not found.
  MISS measure: the parasitics file build/grade28/closure/faults/no_such_folder/SS.spef does not exist
  MISS closure: build/grade28/closure/faults/report/func-SS/setup_paths.rpt:87: line not understood:                         -26.11 1067.71   library set-up time
  MISS closure: func-SS: max slack 21.78 ps against the sign-off's 22.38 ps (setup_slack_func_SS_ns)
  grade28-closure-faults: the closure report missed on every damaged input

The last one is a copy of the sign-off report with the setup figure moved
by 0.6 ps. The target also stops when the database is not the one that the
sign-off report names, when a session's TNS does not match ``report_tns``,
or when an endpoint under +100 ps has no path in the report.

The closure is an option of ``grade28/measure.py``, which now looks up the
signed database by its full path. The 2.1 sign-off lists the 2.0 database
as well (for its frozen check), under the same file name, and a lookup by
file name took that one. ``make -j2 grade28-measure-faults`` on the 2.0
layout afterwards gave ``measure.txt`` and ``paths.tsv`` byte-equal to
those that it gave before the change (md5 7642a41f... and 09b0f60a...) and
the same four misses as measure-2.1.

Not checked
-----------

- TT was not timed. The sign-off gives +228.5 ps setup and +13.75 ps hold
  there.
- The SRAMs have a typical view only, timed at every corner with a 10%
  derate, so the SRAM figures are estimates.
- Each session with ``func_28g.sdc`` logs ``STA-1010 No common period``
  for clk_dsp with clk_rx and clk_apb, and for clk_half with clk_apb, as in
  measure-2.1.
- The causes of 2.0 and 2.1 rest on different reference launch stages
  (72.7 and 90.0 ps). On the 10 paths under +30 ps the launch part leads the
  other two by 61 ps or more, and 2.0's reference would add 17.3 ps to it,
  so either reference gives the same cause.
