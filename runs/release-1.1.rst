release-1.1: both releases signed off from one clone
====================================================

Main was cloned at commit 5169e8e into a new folder whose ``build/`` linked
to an empty folder, and release 1.0 was built there with
``make flow NUM_THREADS=8`` (31 min 3 s). Fixes kept landing while it ran,
so the checkout was brought forward with ``git pull`` before each later
step. Every stage reruns when the hash of its inputs' content changes, and
the logs show which stages each step ran.

1. At f8cdae6, ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8
   SIGNOFF_FLAGS=--release`` (26 min 28 s). It reran no flow stage, built
   the views, and gave::

     SIGNOFF PASS txdsp: 31 passed; not applicable: frozen, antenna, levels

   with ``rebuilt`` 7 of 7 (the renewed 1.0 models equal the rebuilt ones)
   and ``record`` 18 of 18. The own checks gave "checks: 7 passed, 0
   missed", the floorplan check "0 misses" and the read-back "views-check:
   8 passed, 0 missed".
2. At c2d57c9, ``make eco-signoff`` with the same settings (40 min 5 s):
   synthesis of the patched RTL, the ECO stages and views, then the ECO's
   sign-off. It passed every item but ``rebuilt``, because the committed 1.1
   views were from an earlier ECO database (``runs/polarity-1.rst``). The
   views of this build were committed (7b83082). Its read-back of the views
   then started the 1.0 flow in the ECO's folder, since the inner makes lost
   their ``-o``, and was stopped; 22dd063 fixed that.
3. At 22dd063, ``make eco-signoff`` again. The ECO stages and views were up
   to date by their hashes and did not rerun. The sign-off command gave::

     SIGNOFF PASS txdsp-polarity: 32 passed; not applicable: antenna, levels

   ``lock`` 2 of 2, ``frozen`` 7 of 7, ``equiv`` 6 of 6, ``rtl`` 7 of 7,
   ``rebuilt`` 7 of 7, ``goals`` 7 of 7, ``faults`` 1 of 1 (a spare flop
   hung on the clock tree must make the scan shift check miss) and
   ``record`` 18 of 18. The own checks on the ECO database gave "checks: 7
   passed, 0 missed", the floorplan check "0 misses" and the read-back of
   the 1.1 views "views-check: 8 passed, 0 missed". The step took 17 min
   35 s and exited 0.

Frozen figures
--------------

===================  =====  ===========================================
figure               value  what
===================  =====  ===========================================
cells_added          750    85 ECO cells, 663 spare cells, 2 delay cells
cells_removed        5      the 1.0 cone of ``apb_prdata`` bits 8 and 9
cells_moved          0
cells_resized        0
nets_rerouted        375
===================  =====  ===========================================

The 85 ECO cells: 36 XOR2x1, 9 NAND2x2, 9 INVx2, 8 SDFHx1 (the new flops),
6 OA211x2, 4 OA21x2, 4 NOR2x2, 4 AND3x1, 2 OAI21x1, and one each of AOI211x1,
AO22x2 and AO21x2. The 663 spare cells are 51 groups of 13 (a tie cell, two
each of NAND2, NOR2, inverter and buffer, one each of XOR2, AOI21, OAI21 and
a plain flop), 5, 7, 9, 14, 9 and 7 groups in the six bands, 69.2 um2 or
0.99% of the standard-cell area. The place stage took fill out of 133
windows (6,396 fill cells) and legalized the new cells with every 1.0 cell
locked, a mean move of 2.9 um from their targets and 33.8 um at most. The
repair after the ECO route added two delay cells (``u_equalizer.swap_block[1]``
at +7.6 ps and a shift path into ``u_ifft`` at +7.8 ps, both under the 8 ps
margin at FF).

============================  =============  =============
figure                        release-1.1    release-1.0
============================  =============  =============
setup WNS, func SS            +34.7 ps       +34.5 ps
hold WNS                      +8.0 ps (FF)   +7.8 ps (TT)
shift setup, SS               +5.08 ns       +5.08 ns
skew, insertion at SS         54, 282 ps     54, 282 ps
hold cells                    1,009, 1.42%   1,007, 1.42%
SLVT share                    18.4%          18.4%
IR drop VDD, VSS              2.91%, 2.21%   2.91%, 2.21%
power at the workload, TT     138.4 mW       138.4 mW
placed cells                  51,950         51,205
utilization, final            57.3%          56.8%
chain lengths 0 to 4          1,095, 1,099,  1,095, 1,095,
                              1,096, 1,099,  1,096, 1,095,
                              1,096          1,096
============================  =============  =============

Wall times
----------

=========================================  ==========
step                                       time
=========================================  ==========
``make flow`` (1.0)                        31 min 3 s
``make signoff`` (1.0 views and sign-off)  26 min 28 s
``make eco-signoff``, first                40 min 5 s
``make eco-signoff``, second               17 min 35 s
ECO stages: netlist, spares, place         70 s
ECO route, extraction                      6 min 26 s
repair with its route                      6 min 18 s
fill and final extraction, GDS             1 min 15 s
=========================================  ==========

Not run here: ``make views-check-faults`` on the 1.1 views (it ran on a copy
of the 1.0 build when the read-back changed), ``make checks-faults`` and the
function checks outside the sign-off command, which CI runs.
