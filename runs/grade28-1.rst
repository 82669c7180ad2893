grade28-1: the 2.0 flow at 857 ps, stopped after global routing
================================================================

The first layout of the 28 GBd grade ran the 2.0 flow in
``build/grade28/flow`` with 7 threads and the grade's options: the
functional constraints ``constraints/func_28g.sdc``, a synthesis target of
857 ps and a hold ECO setup reserve of 30 ps (``make grade28-flow``, at
commit 33764c0). We stopped it at the start of detailed routing, because
global routing left the clk_dsp group at -55.8 ps.

Synthesis gave a netlist byte-equal to 2.0's (md5 2d46eeb5...). The flow's
ABC script maps for delay without reading the target, so the 857 ps target
changes nothing, and the cell area stays at 6,340.2 um2, inside the starting
budget of 6,398 um2.

======================  =========  ==========  =========
stage                   clk_dsp    TNS         failing
======================  =========  ==========  =========
detailed placement      +14.0 ps   0           0
clock tree              -21.1 ps   -70.3 ps    5
global route            -55.8 ps   -784.4 ps   42
======================  =========  ==========  =========

Placement repair met the placement margin on all but a few paths with 185
buffers and 1,394 swaps to SLVT. Every path under +15 ps after the tree was
in the equalizer's multiply, sample[6] and high_byte_6 into high_7 and
coefficients_5 into low_6. The worst one after the tree::

  u_equalizer.sample[6][2]$_DFF_P_/CLK     306.3 (launch clock)
  ... 24 cells, all SLVT, XNOR, MAJ and OA chains of an array multiply
  u_equalizer.high_7[3][19]$_DFF_P_/D     1083.3
  capture clock 239.7, CRPR +22.2, setup 30.9     slack -21.1 ps

The launch leaf (``clkbuf_leaf_123_clk_dsp_regs``) sits 76 um from its
parent and takes 77.5 ps, and the capture leaf hangs on a faster branch of
the tree. The data path alone is 777 ps, which leaves the cycle no room for
that skew. The measure-2.1 run found the same paths on the 2.0 layout.
Timing the synthesized netlist before placement at SS, with ideal clocks
and no wires, showed that the equalizer's products fit with 42 to 44 ps to
spare with the array multiplies and 125 to 139 ps with Booth-encoded ones
(``synth -booth``), for 3.4 um2 more area. The next run, grade28-2, took
that mapping.
