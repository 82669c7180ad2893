keep-wires-1: an ECO route of release 1.2 that keeps the touched nets' wires
===========================================================================

The design review of release 1.2 (F6) asks the route stage to keep the
existing wires of a touched net and to add only its new branches where the
router allows. The 1.2 route stage (``eco/swapdone/route.tcl``) deletes each
touched net and makes it again under its name, as 1.1 does, so that the
incremental global router sees it changed. This run tried the other way on
the same spare database (``build/eco/swapdone/2_spares.odb`` of the session's
build at commit f3504d9).

Script: ``runs/keep-wires-1.tcl``. Inside ``global_route
-start_incremental`` it disconnects and connects again every pin of the 31
touched nets, destroying neither a net nor a wire (16 of the 31 had wires;
the other 15 are new), then ``global_route -end_incremental`` and
``detailed_route``, on 6 threads. Detailed routing took 5 min 14 s and ended
with 0 violations.

The wiring was compared with the 1.1 final DEF by
``scripts/compare_def_nets.py``, which counts for each changed net the
routing segments that are the same in both DEF files:

==========================================  ===================  ==================
                                            1.2 route stage      this run
                                            (nets made again)    (wires kept)
==========================================  ===================  ==================
nets whose wiring changed                   16, all touched      16, all touched
untouched nets whose wiring changed         0                    0
segments of the 16 nets kept                409 of 1,438 (28%)   483 of 1,438 (34%)
detailed-route violations                   0                    0
==========================================  ===================  ==================

The detailed router rips up and routes again every net that the global
router marks changed, whatever wire it had. A net made again still comes out
with some of its old segments (the router draws the same wire where nothing
else changed), and leaving the wires in place added 74 more, spread over the
nets: the clock leaf ``clknet_leaf_21_clk_dsp_regs`` kept 45 of its 81
segments against 42, ``net1702`` (on the swap loop) 71 of 278 against 40. A split
segment counts as not kept, so both figures are lower bounds.

Decision: the difference is small and both runs change the wires of every
touched net, so the route stage stays as it was, and the review's other
branch stands: the project's GDS comparison lists every mask that changed,
and the sign-off times every sink of the clock leaf again. This run made no
GDS and was not timed.
