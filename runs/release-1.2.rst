release-1.2: releases 1.0, 1.1 and 1.2 signed off from one clone in one run
==========================================================================

Main was cloned at commit 29ca650 into a new folder whose ``build/`` linked
to an empty folder, and one command ran there, with no pull and no other
command in between::

  make -j3 release NUM_THREADS=8 SIGNOFF_JOBS=4

with ``TMPDIR=/tmp``, from 22:36:33 to 00:20:45 UTC (6,252 s, 1 h 44 min). After the 1.0
flow, three chains ran side by side: the 1.0 views and sign-off; the 1.1 ECO,
its views and sign-off, then ``eco-checks-faults`` and
``eco-views-check-faults``; and, once the 1.1 database existed, the 1.2 ECO,
the GDS and DEF comparisons of 1.1 and 1.2, the 1.2 views and sign-off, then
``swapdone-checks-faults`` and ``swapdone-views-check-faults``. Every
sign-off ran with ``--release``, and each was followed by the floorplan
check, the own checks (``make checks`` on that release's database and RTL)
and the read-back of its views. The command exited 0, with its last line "release: 1.0, 1.1 and 1.2 signed
off, with the damaged-input runs on the 1.1 and 1.2 databases".

An earlier start of the same command at cfbd063 was stopped by hand during
the 1.0 detailed route, before any sign-off: the patch of the 1.2 faults no
longer matched the list of used spares that cfbd063 had renewed
(``git apply --check``: "patch does not apply"), so the ``faults`` check of
txdsp-swapdone could not have planted them. 29ca650 made the patch again,
and the run started afresh from a new clone with an empty ``build/``.

Verdicts
--------

The three sign-off commands, at the release bars::

  SIGNOFF PASS txdsp: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS txdsp-polarity: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS txdsp-swapdone: 32 passed; not applicable: antenna, levels

For txdsp-swapdone: ``lock`` 2 of 2, ``frozen`` 11 of 11, ``equiv`` 6 of 6,
``rtl`` 7 of 7, ``rebuilt`` 7 of 7 (the committed 1.2 views equal the rebuilt
ones), ``goals`` 8 of 8, ``faults`` 2 of 2 (the list of used spares without
the flag's flop makes the scan shift check and the floorplan check miss)
and ``record`` 18 of 18, with ``bench`` 18 of 18, ``coverage`` 5 of 5,
``mutants`` 2 of 2 (28 of 30 and 20 of 20 caught), ``slack`` 42 of 42,
``electrical`` 13 of 13, ``clocks`` 28 of 28, ``drc`` 3 of 3 and ``lvs``
7 of 7. For txdsp-polarity ``frozen`` 7 of 7, ``faults`` 1 of 1; for txdsp
``faults`` 8 of 8; ``record`` 18 of 18 and ``rebuilt`` 7 of 7 in both.

The project's own steps, each three times (1.0, 1.1, 1.2): the floorplan
check "0 misses", ``make checks`` "checks: 7 passed, 0 missed" and the
read-back "views-check: 8 passed, 0 missed". On the 1.1 and 1.2 databases
``checks-faults`` gave "checks-faults: every check missed on its damaged
input" (the four-state fault damaging each release's own ``regs.sv``) and
``views-check-faults`` "views-check-faults: every read-back missed on its
damaged view".

Frozen figures of 1.2
---------------------

=================  =====  ===============================================
figure             value  what
=================  =====  ===============================================
cells_added        0      bar: at most 0
cells_removed      0      bar: at most 0
cells_moved        0      bar: at most 0
cells_resized      0      bar: at most 0
frozen             11/11  ports, pins, pin_order, outline, placement,
                          base_layers, clock_tree (one listed exception:
                          ``spare_2_6_flop0`` as a new clk_dsp sink),
                          layers M8, V8 and M9, and the exception list
=================  =====  ===============================================

Spares used, by kind and group
------------------------------

The plan (``build/eco/swapdone/records/plan.json``) needs one flop and 19
gates: 2 AOI21x1, 5 INVx2, 7 NAND2x1, 3 NOR2x1 and 2 OAI21x1. Each is the
nearest free spare of its kind (``records/used_spares.txt``, with the
distance of each):

=====  ==========================================  =====================
group  spares used                                 kinds emptied here
=====  ==========================================  =====================
2_5    aoi0, nor1                                  aoi
2_6    flop0, aoi0, oai0, inv0, inv1, nor1, nand1  flop, aoi, oai, inv
2_7    inv0, inv1, nor0, nand0, nand1              inv, nand
2_8    nand1
3_0    nand0, nand1, oai0, inv1                    nand, oai
3_1    nand0
=====  ==========================================  =====================

The spare stage reports "groups emptied: aoi 2, flop 1, inv 2, nand 2,
oai 2", within the bound of two groups a kind. The flop is 1.0 um from the
driver of its set and hangs on ``clknet_leaf_21_clk_dsp_regs`` beside
``u_feedback.armed_block[8]`` (0.6 um, ``records/clock.txt``). The farthest
gate is ``spare_2_8_nand1`` at 19.8 um; no x1 branch reached the 60 um bound,
so no repeater was used. 643 of the 663 spares are left. 46 nets were
touched, 20 of them new.

Masks
-----

``make swapdone-masks`` (``scripts/compare_gds_layers.py``, the project's own
comparison of the 1.1 and 1.2 GDS, 43 layers)::

  compared 43 layers in 168 s
  layers whose labels alone differ: none
  layers that differ: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0),
    M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0),
    V5 drawing (55/0), M6 drawing (60/0)

Every layer below M1 (well, fin, Gate, GCut, Active, the selects, LIG, LISD
and V0), the threshold-voltage and boundary layers, V6, M7, V7, M8, V8, M9
and every pin and label layer have the same shapes in both. The largest
difference is on M3 (XOR area 6.51 um2) and M4 (6.41 um2).

``make swapdone-nets`` (``scripts/compare_def_nets.py``)::

  nets before 51850, after 51870; added 20, removed 0; wiring changed 26 (26 touched, 0 untouched);
    segments of the changed nets kept 762 of 2303

The route stage made each of the 46 touched nets again (review item F6; run
keep-wires-1 tried keeping their wires). No untouched net's wiring changed.
Detailed routing ended with 0 violations.

Swap loop and whole block
-------------------------

Setup at SS, functional mode, through the nets of the flag's set
(``reports/timing_base.txt`` on the 1.1 database and
``reports/timing_route.txt`` after the ECO route, both on extracted
parasitics):

=========================================  =======  =======
path through                               1.1      1.2
=========================================  =======  =======
``_14464_`` (worst, to the equalizer's     80.0 ps  78.9 ps
bank address)
``net1702`` (to ``u_feedback``'s armed     141.3 ps 134.6 ps
block)
whole block, setup / hold                  +34.7 /  +34.7 /
                                           +8.0 ps  +8.0 ps
=========================================  =======  =======

No slew or capacitance violator after the ECO route.

=====================  ==============  ==============  ==============
figure (this run)      1.0             1.1             1.2
=====================  ==============  ==============  ==============
setup WNS, func SS     +34.5 ps        +34.7 ps        +34.7 ps
hold WNS               +7.8 ps         +8.0 ps         +8.0 ps
placed cells           51,205          51,950          51,950
timed endpoints        26,111          26,144          26,147
wire length            245,900 um      248,974 um      249,307 um
power, workload, TT    138.42 mW       138.45 mW       138.45 mW
nets rerouted                          375             46
=====================  ==============  ==============  ==============

Wall times
----------

The run printed no time for each chain; these are from the files' times
in ``build/`` (UTC) and the stage logs.

============================================  ==========  =============
step                                          ended       stage times
============================================  ==========  =============
1.0 flow to the GDS                           23:12:32    35 min 59 s
1.0 views and sign-off                        23:38:25
1.1 ECO stages (final database)               23:33:47    route 8 min 42 s,
                                                          repair 6 min 43 s
1.1 sign-off                                  23:55:32
1.1 own checks, read-back, damaged inputs     00:00:15
1.2 ECO stages (GDS)                          23:46:25    synthesis 160 s,
                                                          plan 11 s,
                                                          spares 3 s,
                                                          route 399 s,
                                                          final 70 s
1.2 GDS comparison                            23:49:57    168 s
1.2 sign-off                                  00:13:37
1.2 own checks, read-back, damaged inputs     00:20:20
============================================  ==========  =============
