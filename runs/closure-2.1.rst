closure-2.1: the 2.1 layout timed at 857 ps
============================================

We timed the 2.1 layout with the grade's constraints in the same way that
run measure-2.1 timed the 2.0 layout, to see what is left near the limit
and why, and to compare the two. No flow step ran. The database is
``build/grade28/flow/final.odb`` of run grade28-4 on the development build
(sha256 6447950c...), byte-equal to the one that run release-2.1 built, with
the extracted parasitics of grade28-4's sign-off (``parasitics/SS.spef`` and
``FF.spef``). A first run of the target on grade28-2's layout is kept at the
end. Command, from the checkout's root::

  make -j2 grade28-closure

``G28C_ODB``, ``G28C_SPEF_DIR`` and ``G28C_SIGNOFF`` name the database, the
parasitics folder and the sign-off report, and default to the files above.
The four OpenSTA sessions of ``grade28/measure.tcl`` (func and shift, SS and
FF, with ``constraints/func_28g.sdc`` and ``constraints/shift.sdc``) ran
with four threads, two at a time, and ``grade28/measure.py --closure`` wrote
``build/grade28/closure/closure.txt`` and ``paths.tsv``. The release run
runs the target among 2.1's own checks.

Calibration
-----------

Each session gives the 2.1 sign-off's own figures (its ``report.json``, at
857 ps) to within 0.001 ps. The target stops if any of them differs by
more than 0.5 ps:

========  =====  =============  ============
session   check  sign-off (ps)  closure-2.1
========  =====  =============  ============
func SS   setup  +10.589        +10.589
func SS   hold   +23.557        +23.557
func FF   setup  +280.516       +280.516
func FF   hold   +8.473         +8.473
shift SS  setup  +4,980.527     +4,980.527
shift SS  hold   +23.557        +23.557
shift FF  setup  +5,299.188     +5,299.188
shift FF  hold   +8.473         +8.473
========  =====  =============  ============

Before and after
----------------

The 2.0 column is run measure-2.1, the 2.0 layout at 857 ps. Setup is at SS
in the functional mode, over the 13,094 setup endpoints of each layout:

==========================================  ===============  ===============
figure                                      2.0 layout       2.1 layout
==========================================  ===============  ===============
worst setup                                 -74.5 ps         +10.6 ps
TNS                                         -4,332.2 ps      0
failing endpoints                           138              0
endpoints under +10 ps                      167              0
endpoints under +30 ps                      220              20
worst hold (FF, func and shift)             +8.05 ps         +8.47 ps
mean clock arrival, clk_dsp / clk_half      247.6 / 243.6    245.5 / 241.9
==========================================  ===============  ===============

Worst path of each class:

=================================  ===============  ===============
class                              2.0 layout       2.1 layout
=================================  ===============  ===============
launch fanout                      -74.5 ps         +10.6 ps
clock skew                         -57.1 ps         +34.5 ps
logic depth                        none             none
SRAM access                        +362.2 ps        +358.4 ps
input port                         +184.0 ps        +171.8 ps
output port                        +160.4 ps        +142.7 ps
crossing clk_half to clk_dsp       +417.7 ps        +410.7 ps
crossing clk_dsp to clk_half       no path          no path
crossing under set_max_delay       +345.1 ps        +414.6 ps
=================================  ===============  ===============

The first three rows are the main causes of measure-2.1 (launch stage, clock
skew and the rest of the data path against a reference launch stage). For
2.0 they cover the paths under +30 ps with a reference of 72.7 ps. None of
the paths of 2.1 under +30 ps launches without a buffer, so the rule has no
reference among them. The target takes the reference over the paths under
+100 ps instead, 77.5 ps from 55 lightly loaded launches, and classifies
those 402 paths. The other rows are the worst path of each kind, whatever
its slack.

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
+10 to +20      19          6
+20 to +30      34          14
+30 to +40      31          41
+40 to +50      30          53
+50 and above   12,813      12,980
==============  ==========  ==========

Groups under +30 ps
-------------------

A group is a unit with a register's base name. All four are multiply
products, and every path in them has launch fanout as its main cause:

============================================  =========  ========  =============
group                                         endpoints  worst     cause
============================================  =========  ========  =============
u_fft.u_pipeline.u_pair0_twiddle.partial_re   3          +10.6 ps  launch fanout
u_equalizer.low_6                             12         +11.4 ps  launch fanout
u_fft.u_pipeline.u_pair0_twiddle.partial_im   2          +24.3 ps  launch fanout
u_equalizer.high_7                            3          +24.6 ps  launch fanout
============================================  =========  ========  =============

The worst path of each group (clock arrivals in ps as timed, fanout of the
launching pin and through its buffer):

===========================  ======================  ======  ========  ======  =======  ========  =======
group                        start                   stages  data      launch  capture  skew      fanout
===========================  ======================  ======  ========  ======  =======  ========  =======
twiddle partial_re           twiddle_im[10]          16      763.5 ps  276.1   223.1    -52.9 ps  3 / 70
u_equalizer.low_6            coefficients_5[36]      19      784.2 ps  293.6   255.6    -38.0 ps  3 / 55
twiddle partial_im           terms[351]              15      756.9 ps  277.3   229.8    -47.5 ps  3 / 77
u_equalizer.high_7           high_byte_6[1][0]       19      755.9 ps  259.4   221.4    -38.0 ps  3 / 52
===========================  ======================  ======  ========  ======  =======  ========  =======

Each launching flop drives three loads, one of them a buffer with 52 to 77
loads behind it, and each capture clock arrives 38 to 53 ps before its
launch clock as timed. These are the paths to take up first if the grade
is pushed further: duplicated operand registers or a later capture clock.

What closed the gap
-------------------

The Booth-encoded multiplies in synthesis (run grade28-2) closed it. The
clock tree step and its settings are 2.0's, and no useful skew was added.
The first run of this target, on grade28-2's layout (+21.8 ps, 10 endpoints
under +30 ps, all in ``u_equalizer.low_6`` and ``high_7``), compared the
worst paths of the two product groups with 2.0's:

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
whole gain. The launch stages are no shorter. The final layout (grade28-4)
differs from grade28-2 by its grid, two moved buffers and its hold ECO, and
its tree and routing landed 11.2 ps worse on the forward transform's
twiddle products, whose launch leaf sits behind a long wire.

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

- TT was not timed.
- The damaged-input runs above were made on grade28-2's layout. The release
  run repeats them on its own build.
- The SRAMs have a typical view only, timed at every corner with a 10%
  derate, so the SRAM figures are estimates.
- Each session with ``func_28g.sdc`` logs ``STA-1010 No common period``
  for clk_dsp with clk_rx and clk_apb, and for clk_half with clk_apb, as in
  measure-2.1.
- The causes of 2.0 and 2.1 rest on different reference launch stages
  (72.7 and 77.5 ps).
