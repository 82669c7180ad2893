release-1.0: make signoff at the release bars from a fresh clone
===============================================================

Main was cloned at commit 6187299 (the hand-off views through make) into a
new folder, whose ``build/`` linked to an empty folder, and one command ran
there::

  make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

It built the flow from synthesis to GDS, built the views (``make -j3 views
NUM_THREADS=4``), ran ``signoff run signoff/txdsp.toml -j 8 --release``, the
floorplan check, ``make checks`` and ``make views-check``, and exited 0 after
70 min 16 s. The sign-off command's verdict line::

  SIGNOFF PASS txdsp: 31 passed; not applicable: frozen, antenna, levels

The three items not applicable, with the command's reasons: ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna rules)
and ``levels`` (no macro is a hardened block). ``lock`` passed 2 of 2,
``rebuilt`` 7 of 7 (the committed LEF and functional models equal the
rebuilt ones, and a byte compare found them equal too), ``goals`` 4 of 4
(die area 20,288.6 um2 against at most 20,289), ``faults`` 8 of 8 (the three
release faults included) and ``record`` 18 of 18 against ``runs/signoff.csv``.
Its figures equal those of the record (eco-2) and of runs clean-1 and
clean-2, all of them, except the RTL simulation time (2.79 s against 2.68 s
in clean-2). After it, the whole command ran once more on the same build with
``--record`` (``signoff run signoff/txdsp.toml -j 6 --record``, 12 min 42 s),
which gave "SIGNOFF PASS txdsp: 30 passed; not applicable: frozen, antenna,
levels, record" (a recording run does not judge the record) and wrote a
``runs/signoff.csv`` equal byte for byte to the committed one.

The project's own checks: "checks: 7 passed, 0 missed" (scan shift, xprop,
clock skew, utilization, hold cells, SLVT share, routing layers), the
floorplan check "0 misses", and "views-check: 8 passed, 0 missed".

Wall times
----------

=======================================  ==========
step                                     time
=======================================  ==========
synthesis                                162 s
floorplan, taps, grid, scan              32 s
global placement, stitch, repair         314 s
detailed placement                       58 s
clock trees                              132 s
global route                             189 s
detailed route                           799 s
hold ECO (extract, ECO)                  459 s
fill and extraction                      104 s
GDS and pictures                         19 s
views, three corners side by side        7 min 28 s
whole sign-off command, release bars     15 min 57 s
floorplan check and ``make checks``      4 min 46 s
``make views-check``                     4 min 12 s
=======================================  ==========

Views written
-------------

Into ``build/flow/views/``: ``txdsp.gds``, ``txdsp.lef``, ``txdsp.v``,
``txdsp_chains.txt``, ``txdsp_func.sdc``, ``txdsp_shift.sdc``, and for each
of SS, TT and FF ``txdsp_<corner>.spef``, ``txdsp_<mode>_<corner>.lib``,
``txdsp_<mode>_<corner>_min.lib`` and
``txdsp_<mode>_<corner>_propagated.sdc`` for both modes. The three SPEF
files are equal, since the kit has one set of extraction rules.

Read-back
---------

==============  ===========================================================
view            ``make views-check``
==============  ===========================================================
abstract        294.678 x 68.85 um, 206 pins as placed, obstructions on M1
                to M7, VDD and VSS 14 shapes each on M9
netlist         54,664 instances linked with the routed connections
                (taps without Liberty), 8 chains of 6,077 flops as described
func, SS        206 setup and hold paths within 0.01 ps, 88 longest and 88
                shortest clock-to-output paths within 1%
shift, SS       140 setup and hold paths, 89 longest and 87 shortest
                clock-to-output paths, same bounds
func, TT, FF    as func at SS
shift, TT, FF   as shift at SS
==============  ===========================================================

The largest clock-to-output difference was 1.97 ps (``dac_valid``, SS,
longest path) and -1.67 ps (``dac_valid``, SS, shortest). Reported and not
judged: with the specification's 5% OCV in both sessions, flat port slack was
below the model's by up to 35.0 ps for setup (``fr_valid``, SS, both modes)
and 20.0 ps for hold (``apb_paddr[8]``, SS, shift), since the models are
nominal; and the paths from the resets. Not read back: the GDS (the file that
the sign-off judged, copied) and the propagated-clock SDC files.
``make views-check-faults`` was run on clean-2's database, not in this run.

The routed picture ``doc/images/routed.png`` was made from this run's build
by ``make images``.
