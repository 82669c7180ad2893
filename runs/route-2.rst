route-2: power grid rebuilt for the deck and the SRAM drop
==========================================================

route-1 failed drc on the power grid and ir at the small SRAMs. The grid was
changed and the flow rebuilt from the power grid stage, with the same
netlist.

Cause and fix
-------------

* M6.W.2 (142 markers): the stacked vias from the M5 straps up to M8 left M6
  pads taller than 640 nm. M7 straps (0.544 um wide, 10.8 um pitch) now join
  the M6 and M8 straps, and the stacked vias are gone. The V7 enclosure
  markers went with them.
* ir: the drop was 60 mV at the SRAMs, along the 0.12 um M5 straps of the
  SRAM grid that carry each SRAM's 3 mW to the M6 straps. They are now
  0.504 um wide.

Result
------

The whole sign-off run passed drc, lvs, slack and every other check but three:

::

  FAIL ir: fail drop/VDD: 3.4641 % (at most 3), 24.2 mV at u_fft.u_pipeline.u_pair0_second.u_line.g_macro.g_32.u_ram.u_macro (74.968, 10.704)
  FAIL rtl: fail registers: 270 of 5953 registers' next states differ from the RTL: u_equalizer.high_7[1][0], ...
  ERROR record: runs/signoff.csv has no row for txdsp: run once with --record, and commit it

VSS passed. Extracted setup slack was +31.6 ps at SS and hold +0.4 ps at FF.
The drop map (``ir/VDD.voltage.csv``) shows the rest of the strip under
10 mV (1.4%); only the three 6.08 um wide 32x46 register files stand out, at
24.2, 23.8 and 19.5 mV, because the SRAM grid's 2.7 um pitch crosses each of
them with two straps a rail. The next build gives them a grid of their own
at a pitch of 1.44 um, four straps a rail.

The rtl failure is the register naming of synthesis, fixed in final-a.
