Integration notes
=================

These notes are for placing ``txdsp`` in the transmitter. The ports and
registers are in :doc:`interface` and the behaviour in :doc:`specification`.

Outline and pins
----------------

The block is a strip 4.5 times as wide as it is tall, with its height set by
the array pitch. The outline comes from the floorplan script at 52% starting
utilization. Pins sit by interface: the framer port on the western third of
the north edge, clk_dsp and clk_half in the middle of the north edge, the
feedback port and clk_rx on the west edge, APB and clk_apb on the east edge,
and the DAC port on the eastern third of the south edge. Scan pins are on the
north and south edges.

Supplies are the M9 straps of VDD and VSS, which run across the strip. The
top level feeds them from its own M9 or bumps above them. Signals use M2 to
M7, so the top can route over the block on M8 and above only where its power
grid allows.

Clocks
------

clk_half must be clk_dsp divided by two with rising edges aligned, since every
path between the two is timed as a single-cycle path on a common origin. The
block's clock tree balances clk_dsp and clk_half together, so the top should
deliver both with the same insertion delay at the pins. clk_rx and clk_apb are
asynchronous to everything else.

Port budgets count from the mean clock arrival at the block's registers: the
framer port may take 45% of the clk_half period outside the block, the DAC
port 50% of clk_dsp, the feedback port 40% of clk_rx and APB 40% of clk_apb.
Each input expects a driver no weaker than BUFx4_ASAP7_75t_R, and each output
drives up to 10 fF.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released inside the block. Every reset must be held for its minimum length
with the clocks of the domains that it clears running (see the specification,
Resets). Scan mode bypasses the reset synchronizers, so the tester drives the
reset ports directly.

Software
--------

Coefficients are loaded by the receiver through the feedback port and
switched by APB. A coefficient change for the whole transmitter goes:

1. Read LAST_BLOCK in each engine and choose a swap block number a well
   after all of them.
2. Send a full update (512 messages) for the shadow bank of every engine and
   wait until SWAP_STATUS shows the bank loaded.
3. Write ARM with the bank and a in every engine and read SWAP_STATUS back. A
   refusal flag names the engine that must be armed again.
4. Send the next update only after block a has passed in every engine.

After a reset of one engine's clk_dsp domain, that engine passes samples
through with no bank active. Load it with the set that the others will
activate next and arm it with the same bank and block number.

Views
-----

The hand-off is the GDS, the LEF abstract, Liberty views for SS, TT and FF
(each written in a session of its own), the scan netlist, SPEF per corner, and
the SDC files of both modes (``constraints/func.sdc`` and ``shift.sdc``). The
SRAMs are the kit's LEF-only fakeram and fakeregfile macros, so their timing
rests on typical-only views and is an estimate.
