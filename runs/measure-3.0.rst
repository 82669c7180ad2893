measure-3.0: 2.1's netlist in the 3.0 outline, before any change
==================================================================

Before changing anything for the lower strip, we placed 2.1's netlist in the
3.0 outline with 2.1's floorplan rules and flow settings as they are. Only the
outline option was set (``FLOW_OUTLINE=347.004x54.000``). The synthesized
netlist is 2.1's, byte for byte: 6,343.6 um2 of cells, 52.7% at the floorplan.
Both runs used seven threads and stopped after the clock tree::

  make h58-cts                                                   # run A
  make h58-cts H58_FLOW_DIR=build/h58-b/flow H58_PLACE_HOOK=     # run B

Run B leaves out 2.1's placement hook, which moves the fan-out buffers behind
an SRAM to its pin side. That hook should not touch the equalizer and
transform paths. In run A it moved two buffers. The difference between A and B
therefore gives the swing from one placement to the next. Each database was
then timed with ``make h58-measure``. This runs the four sessions of
``grade28/measure.tcl`` (func and shift at SS and FF) with wires estimated from
the placement. ``h58/split.py`` then groups the setup endpoints under +30 ps
and splits their skew. The placed database (``7_detail.odb``) was timed with
ideal clocks (``H58M_IDEAL=1``).

The floorplan script placed the bands and macros in the new outline without
a conflict. The pilot RAM's pin channel pushes the feedback FIFO's 32x46
register file to x 22.7 um, so the first band needs 38.6 um against 26.7 um
in 2.1. The fft's and ifft's 32x46 files move east of their 64x64 files,
since the two no longer share an x range with a 10 um channel.

.. image:: measure-3.0.png

Results
-------

==============================  ============  ============  ==============
figure                          A, placed     A, tree       B, tree
==============================  ============  ============  ==============
setup, func SS                  +26.1 ps      +10.3 ps      +10.8 ps
endpoints under +30 ps          9             68            68
hold, func FF                   -9.8 ps       +8.02 ps      +8.02 ps
setup, shift SS                 +4,974.4 ps   +4,941.9 ps
skew / insertion, SS                          67 / 312 ps
global route overflow           0 (18.0%)
==============================  ============  ============  ==============

Hold before the tree is timed with ideal clocks. The misses are repaired
after the tree, as in every release. Skew and insertion come from
``scripts/clock_skew.tcl`` (``make h58-clock-tree``) with the SRAM pins and
without derates. They compare with 2.1's 56 and 287 ps after extraction. The
tree step's own report gave 70.1 ps of spread over clk_dsp and clk_half
(2.1: 57.7 ps) and a latest clk_dsp sink at 327.8 ps (2.1: 315.9 ps).

Every endpoint under +30 ps after the tree is in the equalizer (run A,
medians over each group, in ps):

=====================  ====  ======  ======  =====  ======  ======  ============  ===========
group                  ends  worst   skew    tree   derate  CRPR    fanout        launch part
=====================  ====  ======  ======  =====  ======  ======  ============  ===========
``high_7``             10    +10.3   -47.2   -3.6   -17.6   +26.0   4 / 27        +79.6
``low_6``              33    +10.8   -40.1   -5.7   -23.0   +11.1   3 / 27        +111.3
``out_re``             11    +11.1   -77.9   -38.4  -21.2   +18.3   3 / 3         -16.4
``out_im``             8     +11.2   -80.7   -41.7  -20.7   +18.3   3 / 3         -19.0
``high_re_8``          4     +16.1   -49.1   -5.6   -17.4   +26.0   4 / 4         +0.3
``low_im_8``           1     +24.1   -39.0   -3.6   -17.1   +18.3   3 / 3         +0.0
``high_im_8``          1     +28.4   -50.1   -6.6   -17.5   +26.0   2 / 2         +25.5
=====================  ====  ======  ======  =====  ======  ======  ============  ===========

Skew is as timed (late launch, early capture). "Tree" is the tree's own skew
at the midpoints of early and late arrival. "Derate" is the derate below the
common point, that is skew + CRPR - tree. The estimated leaf wires were
0.4 to 1.1 ps at every pin, so at this stage the leaf wire is not the cause.
The launch part is the launch stage (clock pin to the first logic input)
less the reference of 92.6 ps, the median launch of light flops.

Two causes stand out:

- ``low_6`` and ``high_7`` (the equalizer's partial products) launch from an
  ``SDFHx1`` flop through two buffers to 18 to 27 loads. Their launch stage
  takes 180 to 211 ps, 80 to 118 ps over the reference. The worst path is
  ``sample[5][37]`` through ``BUFx5`` (fanout 18, 57 ps) and ``BUFx3``
  (fanout 13, 48 ps). The tree costs them only the derate below the common
  point, about 18 to 23 ps.
- ``out_re`` and ``out_im`` capture 38 to 42 ps ahead of their launch in the
  tree's own skew, plus about 21 ps of derate. Their launch is light.

Timing repair had stopped at its margin. The flow repairs setup to +10 ps
after the tree and +20 ps at placement, so these paths stay near +10 ps
whatever they could reach. 2.1's twiddle groups (``partial_re``,
``partial_im``) are not under +30 ps in this placement.

Swing: between A and B, the 68 endpoints under +30 ps moved by a median of
0.0 ps and by at most 2.2 ps after the tree. A move of two buffers is thus
almost free before routing. Run grade28-4 shows that routing and the hold ECO
added up to 19 ps on 2.1's twiddle products. We therefore take about 20 ps
as the swing that "setup nearly met" must allow for after routing.

What followed from it
---------------------

Three tree-stage runs from A's placement, each judged with the same sessions:

============================================  ==========  ===========  ======
run                                           setup SS    spread SS    area
============================================  ==========  ===========  ======
A: 2.1's settings                             +10.3 ps    70.1 ps      10,811
E1: repair margin 30 ps (40 at placement),    +30.1 ps    69.9 ps      10,812
scan flops sized by repair
E2: E1 and sink clusters of at most 30 um     +30.2 ps    73.8 ps      10,745
E3: E1 and a fanout of at most 12 left by     +30.1 ps    67.9 ps      11,050
the electrical repair
============================================  ==========  ===========  ======

Area is the design area in um2 after the tree, macros included. E1 reaches
+30.1 ps for 1 um2: repair sized 397 cells to a faster threshold voltage and
152 cells up. It left the seven groups at +30.1 to +55.0 ps. The launch part
of ``low_6`` and ``high_7`` is still +98 to +102 ps. Repair shortened their
logic instead. E2 bounds the leaf clusters (177 clusters of up to 30 sinks in
place of 348 of up to 20). It gave no setup and 4 ps more spread, so it was
dropped. E3 splits every net of more than 12 loads into a buffer tree in
the electrical repair (``set_max_fanout``). It needed a new global
placement and left +18.6 ps at placement, where E1 had +40.2 ps. After the
tree it reached the same +30.1 ps with 238 um2 more. The deeper buffer trees
cost as much as the split saves, so it was dropped too. The 3.0 flow takes
E1's settings (run h58-1).
