lowpower-1: the first 2.0 flow and its sign-off
===============================================

``make lowpower-flow`` (7 threads) and then ``make lowpower-signoff`` ran on
the working tree that commit e989c37 recorded, before the hold ECO settings
of the 2.0 flow existed (``flow/eco_hold.tcl`` as in 1.0 and no
``lowpower/hold_eco.tcl``). The flow took 37 minutes from synthesis to GDS.

The flow
--------

Synthesis gave 50,948 cells, with the 17 SRAM gates (ICGx5_ASAP7_75t_SL)
beside the five unit gates. Stitching put 6,086 scan flops on the eight
chains (1,097, 1,097, 1,097, 1,097, 1,098, 381, 96 and 123), one more in
clk_dsp than 1.1, which is the swap-done flag. The spare stage placed 59
groups, 767 cells, 1.18% of the standard-cell area, with the eight groups of
``lowpower/spare_near.txt`` in the fft band beside the register block and
the bank state. The first try of the detailed placement stopped at the
flow's check of unclocked pins, which named the 59 spare flops. Their clock
is tied low on purpose, so ``check_constraints`` now drops them, and only
them, from that list.

The tree step logged::

  SRAM clock pins taken off: 8
  SRAM clock gates taken off: 17
  SRAM clock pins: 17 on their own gates, 8 on register-tree leaves

Each gate sat 2.2 to 3.7 um from its pin after legalization. Global route
had no overflow, and detailed route ended with 0 violations.

======================================  ==============  ==============
flow stage report (slow max, fast min)  1.2 (1.0 flow)  lowpower-1
======================================  ==============  ==============
placement, clk_dsp setup                +20.2 ps        +22.2 ps
tree, clk_dsp setup                     +15.3 ps        +10.3 ps
tree, dsp+half spread at SS             54.0 ps         61.5 ps
global route, clk_dsp setup             +10.4 ps        +9.0 ps
final, clk_dsp setup                    +34.5 ps        +25.4 ps
final, worst hold at FF                 +8.0 ps         +5.5 ps
======================================  ==============  ==============

The sign-off
------------

Every check passed but three. ``rebuilt`` and ``record`` had nothing to
compare yet, since no 2.0 views or record rows were committed. The third was
the hold target of the release, not a check of the command: hold at FF was
+5.5 ps against the target of +8.0 ps::

  Startpoint: u_mapper.write_x[6]$_SDFF_PP0_ (clk_half)
  Endpoint: u_assembly.u_buffer_y.u_macro (wdata_in[54])
     ... 0.1600 ^ u_assembly.u_buffer_y.g_write_gate.u_gate.u_icg/GCLK (ICGx5_ASAP7_75t_SL)
         0.0500  library hold time
         0.0055  slack (MET)

Figures of the run: power 104.15 mW at the workload (SRAMs 76.81, clock
7.52, registers 9.89, logic 9.93, leakage 1.94), setup +25.4 ps at SS, skew
50 ps, IR drop 2.84%, 52,530 placed cells, bench 18 of 18, mutants 26 of 30
and 20 of 20. The own checks passed 7 of 7, the floorplan check had no miss,
and the edge-count check passed on the final netlist.

Cause and fix. Before the hold ECO the endpoint read +9.2 ps, above the
ECO's margin of 8 ps, so it got no delay cell. The ECO put a delay cell on
another load of the same net (``u_assembly.u_buffer_x.u_macro/wdata_in[6]``)
and routed that net again, and the new wire left this pin at +5.5 ps. The
hold ECO now takes an optional settings file. The 2.0 flow names
``lowpower/hold_eco.tcl``, whose ``hold_net_margin`` of 14 ps gives every
other load of a delay cell's net that is within 14 ps of hold, and has the
setup to spare, a delay cell too. 1.0 names no file and keeps its ECO as it
was. The first form of this fix put such loads behind the same delay cell,
which broke the slew limit (run lowpower-2).

Setup against 1.2
-----------------

The worst setup path lost 9.3 ps. ``make lowpower-setup-compare`` lists 80
endpoints under +100 ps that lost more than 10 ps against 1.2, all flop to
flop inside the multiply pipelines of the equalizer (62, worst
``high_byte_6[0][0]`` to ``high_7[0][19]``, +45.5 to +25.4 ps) and of the fft
twiddle multiply (18). None is at an SRAM input, a gate enable or a port.
