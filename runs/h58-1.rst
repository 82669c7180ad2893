h58-1: the first 3.0 layout to GDS, and the check of the shared scripts
========================================================================

The flow of run measure-3.0's E1 to GDS: 2.1's netlist and floorplan rules
in the 3.0 outline, timing repair to a setup margin of 30 ps after the tree
(40 ps at placement), and scan flops that repair may size. Its tree-stage
database is E1's, and the later stages ran with seven threads::

  make h58-flow
  make -j3 h58-views NUM_THREADS=4
  make h58-signoff-run SIGNOFF_JOBS=4

Repair after global routing reached +27.4 ps against its 30 ps margin, with
no overflow (18.7% of the routing resources used). Detailed routing ended
with no violations, and the hold ECO inserted 263 delay cells.

=============================  =============  ==============
figure                         h58-1          2.1 (release)
=============================  =============  ==============
setup, func SS                 +29.9 ps       +10.6 ps
setup, shift SS                +4,939.1 ps    +4,980.5 ps
hold, FF                       +6.87 ps       +8.47 ps
hold cells                     1,320 (1.68%)  1,084 (1.47%)
clock spread, flow's report    79.5 ps
=============================  =============  ==============

Setup and hold are the sign-off command's, from its timing tables. Two
results stopped this run from becoming 3.0.

The project's floorplan check missed once: equalizer bank 1's coefficient
RAM (south, pins west) had 43 of the cells on its signal pins behind it and
40 in front. The 43 are its address inverters, 17 of its write-data buffers
and the coefficient registers that capture its read data. Global placement
left them just east of the macro, at x 244 to 256 um, so each wire runs
round the macro to a pin on its west edge. 2.1's step for fan-out buffers
moves only buffers that drive four or more of a macro's pins, so it moved
none of them. On this placement, assembly's two register files and the
feedback FIFO also had more cells behind than in front before detailed
placement. Run h58-2 therefore moves every cell on an SRAM's signal pin that
lies behind the SRAM to its pin side, after 2.1's step
(``h58/macro_front.tcl``, the 3.0 placement hook).

Hold at FF was +6.87 ps on ``u_assembly.out_re[0]``, under the budget of
+8.0 ps. The hold ECO works to 9 ps in its own timing, but routing its 263
cells moved that endpoint. The same ECO with a margin of 11 ps on a copy of
this routed database (``build/h58-h11``) inserted 547 cells and left +9.9 ps
at FF in the flow's final timing, with setup unchanged at +29.9 ps and hold
cells at 1.91%. 3.0 takes a margin of 11 ps.

Shared scripts against 2.1
--------------------------

The 3.0 options change shared files. The outline option is in
``flow/floorplan.py`` and ``flow/check_floorplan.py``. The repair, slew and
ECO options are in ``flow/load.tcl``, ``flow/detail_place.tcl``,
``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/eco_hold.tcl`` and
``flow/flow.mk``. ``grade28/measure.tcl`` gained the placement-parasitics
mode. Before they landed, we checked the flow changes against 2.1's released
stage outputs:

- A copy of 2.1's build folder was run again through the tree step with the
  changed scripts and 2.1's options (``build/j6``, seven threads). The
  ``2_floorplan``, ``3_taps``, ``4_pdn``, ``5_scan``, ``6_place``,
  ``7_detail`` and ``8_cts`` databases are byte-equal to run release-2.1's.
- 2.1's hold ECO stage, run with the changed ``flow/eco_hold.tcl`` on run
  release-2.1's ``10_drt.odb`` (``build/j6b``), inserted the same 147 delay
  cells. Its ``10_eco.odb`` is byte-equal to release-2.1's.
- 2.1's global route stage, run with the changed ``flow/global_route.tcl``
  on release-2.1's ``8_cts.odb``, gave a database that differs from
  release-2.1's. So do the ``9_grt.odb`` files of runs grade28-4 and
  release-2.1, which had the same inputs: they differ in 12 bytes and in
  length, while their final databases are byte-equal. This stage is
  therefore judged only by the release run's byte-equal final databases.
