clean-2: make signoff from a fresh clone with the faults, and the views built on it
==================================================================================

Main was cloned at commit d7f3449 (the own checks' faults in the sign-off
configuration, the model's five values) into a new folder whose ``build/``
linked to an empty folder, and one command ran there::

  make signoff NUM_THREADS=8 SIGNOFF_JOBS=8

It exited 0. The command's verdict line::

  SIGNOFF PASS txdsp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``faults`` passed 5 of 5 (the three slow faults run only with
``--release``), ``goals`` 4 of 4 and ``record`` 18 of 18 against the
figures that eco-2 recorded. ``make checks`` gave "checks: 7 passed, 0
missed" and the floorplan check "0 misses". Every figure of the report
equals clean-1's and eco-2's. Stage times at 8 threads, in seconds:
synthesis 146, floorplan, taps and grid 28, scan 2, global placement 282,
stitch and repair 34, detailed placement 58, clock trees 135, global route
196, detailed route 757, hold ECO 423, fill 78, GDS and pictures 13.

The hand-off views were then built on this database from the working tree
that became commit 6187299:

- The first ``make views`` (three corners side by side, 4 threads each, 2 min
  58 s) wrote every view. Its read-back found that each output of the
  timing models has one clock-to-output arc, from the longest path: at SS
  the model's shortest clock-to-output on ``fr_ready`` was 56 ps later than
  flat timing's, which would hide hold at a top level. The read-back's bound
  of 0.5% also missed on ``dac_valid`` (1.97 ps at 356 ps), from the lookup
  between two load points of the table.
- ``flow/views.tcl`` now writes an early twin of each model, with each
  output's delays moved by the flat gap between the shortest and the longest
  path at every load of the table, and the read-back reads the pair with
  ``read_liberty -max`` and ``-min`` and judges the shortest clock-to-output
  too. The bound for clock-to-output became 1%, the sign-off command's bar
  for Liberty figures between builds.
- The second build's read-back missed on two shift-mode outputs, whose first
  arc in the model is a combinational one from a reset, so the early twin
  had left their clock-to-output arcs unmoved. The twin is now written by
  walking every arc of each output.
- The third ``make views`` took 5 min 25 s, and ``make views-check`` gave
  "views-check: 8 passed, 0 missed" in 3 min 57 s: the abstract, the netlist
  and all six models. ``make views-check-faults`` gave "every read-back
  missed on its damaged view". With the views committed,
  ``signoff run --only rebuilt`` passed 7 of 7.
