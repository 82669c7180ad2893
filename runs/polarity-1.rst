polarity-1: the first ECO databases of release 1.1 and their sign-off
=====================================================================

The ECO stages (``make eco-flow``) ran on the session's 1.0 build, and
``signoff run eco/polarity/txdsp.toml -j 8`` judged each ECO database. Four
rounds decided something.

Netlist size. Copying the whole changed cones from the patched netlist back
to the first nets with an equal function in 1.0 added 340 cells and removed
230: the patched netlist maps the DAC registers' 8:1 tap selects afresh, so
little of 1.0 was reused. Keeping each changed register's 1.0 cone and
putting an XOR2 in front of D with the difference of new and old next state
took it to 92 added and 5 removed. A difference that is the AND or NOR of two
existing nets now takes one gate (the four DAC terms are the NOR2 of the
held invert bit and the DAC registers' clear), and buffers of the patched
netlist are left to the repair: 85 added (8 flops, 77 gates).

Routing. The first sign-off found 138 nets open::

  fail opens: 138 of 51847 signal nets open: eco_net__45088_ (eco_cell__89839_/A on M1 ... does not reach eco_cell__90171_/A) ...

136 nets that had no wire when the incremental router's session began were
never routed; a net is now made again inside the session. The next round
found two clock leaf nets open (``clknet_leaf_292_clk_dsp_regs``,
``clknet_2_2__leaf_u_regs_dsp.config_clk``), where the new flops hang: the
route stage had gathered signal nets only. It now takes clock nets too,
keeping their type.

Electrical. New logic on ``rst_dsp_n`` met the port without its input
buffer (``port_buffers``), and 12 pins were up to 14.7 ps over the 320 ps
slew limit at SS, on a NOR2x1 that drives eight XOR2 and on copied INVx1.
Ports are now read through their buffer, and new gates are one drive
strength up from synthesis.

Hold. The 1.0 hold ECO's rule, applied again, gave a second delay cell to
seven input paths that 1.0 had already mended and signed off; such an
endpoint now takes one only below the plain 8 ps margin. A new scan flop
hung behind a flop of another leaf net missed hold on its shift path by
10.1 ps; new flops now go into the chain beside a flop of their own leaf
net.

========================  ==========  ==========  ==========
figure                    round 1     round 2     release-1.1
========================  ==========  ==========  ==========
cells added               764         750         750
open nets                 138         2           0
slew pins over (SS)       n/a         12          0
hold delay cells          9           2           2
setup WNS, SS (ps)        +34.4       +34.4       +34.7
hold WNS (ps)             n/a         +8.0        +8.0
========================  ==========  ==========  ==========

The record rows of ``txdsp-polarity`` in ``runs/signoff.csv`` were written
by ``--record`` in round 2, and release-1.1 is within 2% of every one.
