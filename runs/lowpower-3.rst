lowpower-3: 2.0 signed off on the development build
====================================================

The same 2.0 flow as lowpower-2 from the hold ECO on, with each other load of
a delay cell's net that is within 14 ps of hold given a delay cell of its
own (``flow/eco_hold.tcl`` with ``lowpower/hold_eco.tcl``). Then
``make -j3 lowpower-views NUM_THREADS=4``, ``make lowpower-views-update``
and ``make lowpower-signoff-run SIGNOFF_FLAGS=--record`` with the own checks,
on the working tree that commit 1f9ec2f recorded. The ECO log shows the one
load that the setting added::

  delay cell at u_assembly.u_buffer_y.u_macro/wdata_in[54], beside u_assembly.u_buffer_x.u_macro/wdata_in[6]: hold 9.2 ps
  delay cells inserted: 67

The sign-off command gave::

  PASS  electrical   13 of 13 items passed, 203 s
  PASS  slack        42 of 42 items passed, 204 s
  PASS  faults       2 of 2 items passed, 93 s
  SIGNOFF PASS txdsp-lowpower: 31 passed; not applicable: antenna, levels, record

``record`` wrote the 16 rows of txdsp-lowpower into ``runs/signoff.csv``.

=================================  ============  ============  ============
figure                             lowpower-1    lowpower-2    lowpower-3
=================================  ============  ============  ============
hold, worst (FF)                   +5.5 ps       not reached   +8.05 ps
slew at SS                         within        0.348 ns      within
setup, worst (SS, func)            +25.4 ps      +25.4 ps      +25.4 ps
power at the workload              104.15 mW     not reached   104.15 mW
placed cells                       52,530                      52,531
=================================  ============  ============  ============

The release run repeats this flow from a fresh clone, so its figures are the
ones that the documents give.
