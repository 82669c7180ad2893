gate-budget: sizing the macro clock gate from the kit's Liberty
===============================================================

Release 2.0 gates each idle macro clock pin with a clock gate of its own.
The 1.0 clock-gate wrapper fixes ``ICGx1_ASAP7_75t_R``, which cannot drive a
macro clock pin within the clock-pin slew bar, so before any RTL is written
we timed every ICG size of the kit, and ICGx1 or ICGx2 followed by a BUFx12
leaf buffer, into one SRAM clock pin at SS, TT and FF. The gate takes the
place of 1.2's SRAM leaf buffer (``BUFx12_ASAP7_75t_SL``, a sibling of the
nearest register leaf, from ``flow/cts.tcl``), with its CLK on the same net,
so each candidate is judged by how much later or earlier than that buffer
it brings the pin.

Command, from the checkout's root (under a second, one thread per corner)::

    sta -no_init -exit lowpower/gate_budget.tcl

The script writes a small netlist and SPEF for each corner into
``build/lowpower/gate_budget/CORNER/``, one chain per candidate and input
slew from its own clock port to the ``clk`` pin of a ``fakeram7_256x32``,
times the chains from the kit's NLDM libraries, and writes
``gate_budget.tsv`` (every figure) and ``gate_budget.txt`` (the verdict per
candidate). It ends with PASS or MISS for the chosen cell
(``GATE_BUDGET_CELL``, by default ``ICGx5_ASAP7_75t_SL``).

What it rests on
----------------

- Load: the clock pins of all five SRAM views are 0.025 pF in their Liberty
  (``fakeram7_256x32``, ``fakeram7_128x64``, ``fakeregfile_128x64``,
  ``fakeregfile_64x64``, ``fakeregfile_32x46``), on M4 at the macro edge in
  their LEF.
- Wire: 5 um of M4 from the gate to the pin, and 2 um from a gate to its
  leaf buffer, with the M4 values of the platform's ``setRC.tcl`` (20.3 ohm
  and 0.189 fF per um), the more capacitive of M4 and M5. In the 1.2 database
  the SRAM leaf nets carry 0.3 fF of wire beside the 25 fF pin, so 5 um is on
  the long side.
- Input slew at the gate's CLK, two cases per corner. "leaf" is the worst
  register clock-pin slew in the 1.2 sign-off's timing reports
  (``signoff/txdsp-swapdone/timing/func/*/setup.rpt`` and ``hold.rpt``):
  32.6, 29.1 and 28.5 ps at SS, TT and FF. The TT figure is the sign-off's
  own ``clock_slew_ps`` of 29.085 ps over all 6,100 pins, while SS and FF
  come from the 85 or so paths in those reports. "far" is the worst slew at
  the A pin of 1.2's 17 SRAM leaf buffers, taken from the 1.2 final database
  with its extracted SPEF and no derates: 114.4, 113.1 and 116.4 ps (all at
  ``clkbuf_sram_8_clk_dsp``). That is where the gate's CLK will hang, and it
  is far above the register pins' slew, since the register leaf's input net
  runs out to the macro.
- The clock-pin slew bar is the sign-off's ``clock_slew_ps``, 60 ps for ASAP7
  (``signoff help limits``: "slew at registers' clock pins, at the typical
  corner"; ``signoff help timing``: "clock-pin slew at typical at most 150
  ps (ASAP7 60)"). ``signoff/txdsp.limits.toml`` sets no tighter value. The
  release 2.0 budget holds it at every corner, and so does the script. The
  electrical bar is the kit's 320 ps ``max_transition``, together with each
  output's ``max_capacitance``.
- 1.2's clock at SS and FF over the clk_dsp and clk_half sinks, from the same
  database and parasitics and counted the way ``scripts/clock_skew.tcl``
  counts them:

  ======  ===================  ===================  ========================
  corner  registers, ps        macro pins, ps       skew / insertion, ps
  ======  ===================  ===================  ========================
  SS      228.3 to 282.1       243.6 to 282.2       54 / 282
  FF      139.6 to 190.8       150.4 to 187.6       51 / 191
  ======  ===================  ===================  ========================

  The latest sink at SS is a macro pin, ``u_feedback.u_fifo.u_messages.u_macro/rclk``,
  which the plan gates. So every ps that a gate adds at SS goes straight into
  skew, which leaves 26 ps of room under 80 ps at SS and 29 ps at FF. The
  budget moves every macro pin by the candidate's shift against BUFx12 at the
  same input slew. It then checks insertion against 350 ps and skew against
  80 ps, at both ends of the range.

The 1.2 figures were read by two small OpenROAD queries written into
``build/lowpower/gate_budget/release12/`` (``macro_pins.tcl`` and
``register_sinks.tcl``). They are not part of the repository. Their numbers
are set in the script, with their source.

Results
-------

These are the SLVT candidates and the best R and L single gates at the
"leaf" input slew. Delay is CLK to GCLK (or A to Y) on the rising edge, and
"at pin" includes the wire. Slew is the worse of rise and fall at the macro
pin, and "drv" is the slew at the driver's output. CLK cap is the Liberty
rise capacitance of the clock input, and energy is the chain's cells per
clock edge (see below). All figures are in ps, fF, um² and fJ.

=================================  ======  =======  ======  ======  ======  ======  ========  =========
cell                               area    CLK cap  delay   at pin  slew    drv     shift SS  energy TT
=================================  ======  =======  ======  ======  ======  ======  ========  =========
SS (input 32.6 ps)
BUFx12_ASAP7_75t_SL (1.2)          0.233   1.20     34.1    36.7    25.4    33.1    0         10.0
ICGx1_ASAP7_75t_R (1.0 wrapper)    0.262   2.01     186.5   189.1   294.3   392.3   +152      6.9
ICGx1_ASAP7_75t_SL                 0.262   2.14     122.2   124.8   205.0   273.3   +88       7.2
ICGx2_ASAP7_75t_SL                 0.277   2.13     69.3    71.9    104.1   138.7   +35       7.3
ICGx3_ASAP7_75t_SL                 0.292   2.13     53.5    56.1    71.7    95.4    +19       7.4
ICGx4_ASAP7_75t_SL                 0.306   2.13     46.6    49.1    55.2    73.3    +12       7.6
ICGx5_ASAP7_75t_SL                 0.321   2.13     43.6    46.2    46.2    61.3    +9.5      7.7
ICGx5_ASAP7_75t_L                  0.321   2.06     53.3    55.9    53.3    70.7    +19       7.5
ICGx5_ASAP7_75t_R                  0.321   2.00     69.1    71.7    65.2    86.7    +35       7.4
ICGx8DC_ASAP7_75t_SL               0.700   5.87     27.6    30.1    29.7    39.0    -6.6      9.1
ICGx1_SL + BUFx12_SL               0.496   2.14     18.5    52.7    25.0    32.7    +16       11.0
ICGx2_SL + BUFx12_SL               0.510   2.13     17.3    49.7    25.0    32.6    +13       11.1
TT (input 29.1 ps)
BUFx12_ASAP7_75t_SL (1.2)          0.233   1.30     25.6    28.1    18.8    24.1
ICGx4_ASAP7_75t_SL                 0.306   2.28     32.8    35.4    37.8    50.0
ICGx5_ASAP7_75t_SL                 0.321   2.28     31.2    33.8    32.1    42.3
ICGx1_SL + BUFx12_SL               0.496   2.28     13.5    39.1    18.4    23.6
FF (input 28.5 ps)
BUFx12_ASAP7_75t_SL (1.2)          0.233   1.45     20.6    23.2    15.5    19.5
ICGx4_ASAP7_75t_SL                 0.306   2.51     25.0    27.5    28.5    37.5
ICGx5_ASAP7_75t_SL                 0.321   2.51     24.2    26.7    24.6    32.1
ICGx1_SL + BUFx12_SL               0.496   2.52     10.7    31.4    15.1    18.9
=================================  ======  =======  ======  ======  ======  ======  ========  =========

For ``ICGx1 + BUFx12`` the delay column gives the gate alone, and the leaf adds
30 to 33 ps at SS. The script's own summary for the chosen cell:

.. code-block:: text

    SS leaf (input 32.6 ps): delay 43.6 ps, arrival at the pin 46.2 ps, slew at the pin 46.2 ps, +9.5 ps against BUFx12_ASAP7_75t_SL, insertion 291.7 ps, skew 63.4 ps
    SS far (input 114.4 ps): delay 50.4 ps, arrival at the pin 53.0 ps, slew at the pin 47.9 ps, +6.4 ps against BUFx12_ASAP7_75t_SL, insertion 288.6 ps, skew 60.3 ps
    TT leaf (input 29.1 ps): delay 31.2 ps, arrival at the pin 33.8 ps, slew at the pin 32.1 ps
    TT far (input 113.1 ps): delay 36.5 ps, arrival at the pin 39.0 ps, slew at the pin 33.4 ps
    FF leaf (input 28.5 ps): delay 24.2 ps, arrival at the pin 26.7 ps, slew at the pin 24.6 ps, +3.5 ps against BUFx12_ASAP7_75t_SL, insertion 191.1 ps, skew 51.5 ps
    FF far (input 116.4 ps): delay 28.8 ps, arrival at the pin 31.4 ps, slew at the pin 26.0 ps, +1.8 ps against BUFx12_ASAP7_75t_SL, insertion 190.8 ps, skew 51.2 ps
    PASS gate_budget: ICGx5_ASAP7_75t_SL (clock-pin slew 60 ps, insertion 350 ps, skew 80 ps)

These single gates fit every bound in both slew cases: ICGx4, ICGx4DC, ICGx5
and the larger sizes in SLVT; ICGx5 and up in LVT; and only the DC sizes
from x5p33 up in RVT. ICGx1 or ICGx2 of L or SL followed by BUFx12 also fits,
but ``ICGx1_R + BUFx12`` and ``ICGx2_R + BUFx12`` miss the SS skew (84.9 and
80.4 ps). The 1.0 wrapper's ``ICGx1_ASAP7_75t_R`` misses everything at SS: 294
ps at the pin, 392 ps at its own output (over the kit's 320 ps), and skew
206 ps with insertion 435 ps.

Choice
------

We take ``ICGx5_ASAP7_75t_SL``. It is the smallest single gate that keeps
the clock-pin slew 12 ps or more under the bar at every corner, including
SS (46 to 48 ps), where ``ICGx4_ASAP7_75t_SL`` has only 3 to 5 ps to spare.
Its shift against 1.2's BUFx12 is small: +6.4 to +9.5 ps at SS and +1.8 to
+3.5 ps at FF. It loads the register leaf's net with 2.1 to 2.5 fF, about
1 fF more than the BUFx12 did, and the DC sizes would load it with 6 to 7
fF. Gate and leaf together give the pin 1.2's slew, but they cost two cells
and 0.5 um² per pin and arrive 16 ps later than 1.2 at SS. The 25 new SLVT
cells do not move the SLVT share noticeably.

With the gated pins up to 9.5 ps later at SS and 3.5 ps later at FF, the
SRAM inputs' hold gets tighter by the same amount (chiefly at FF, about
2 to 4 ps), so a few more hold cells may be needed there. The SRAM outputs
launch later, so paths from the SRAM outputs to nearby flops lose up to
about 10 ps of setup at SS, and paths into the SRAM inputs gain as much.
Both are within the margins that the 2.0 plan re-closes after the tree, but
the output paths that already had less than 10 ps of setup at SS in 1.2 need
a look. If the tree step balances the gated pins back to 1.2's arrival,
none of this applies.

Seen to fail
------------

With ``GATE_BUDGET_CELL=ICGx1_ASAP7_75t_R`` the script ends with ``MISS
gate_budget: ICGx1_ASAP7_75t_R: SS leaf slew 294.3 ps, SS leaf 1 electrical
violations, SS leaf insertion 434.6 ps, SS leaf skew 206.3 ps, ...`` and exit
status 1. With ``FLOW_HOME`` pointing nowhere, the SS session stops at the
first library and the script ends with ``MISS gate_budget: the SS session
did not finish`` and exit status 1. A cell outside the candidate list also
gives a MISS.

Not checked
-----------

- When case analysis holds ENA at 1, OpenSTA turns off the kit ICG's only
  GCLK rise arc, and no rise arrival reaches the pin, because the kit
  library puts conditions on the GCLK fall arcs. The script therefore leaves
  the enables free, as the sign-off does. The sign-off reads its own copy of
  the SEQ libraries, which drops the ``when`` on those fall arcs. The tables
  are the same.
- Energy per edge is OpenSTA's internal power plus the switching power of
  the nets the cells drive, at the clk_dsp period, with the gate's output
  activity set by hand to the clock's. The ICG's internal power comes out
  below the BUFx12's. With the enables free, the ICG's conditional power
  tables are averaged, so the comparison between ICG and buffer is rough.
  The switching part is the same for all candidates. None of this includes
  the SRAM view's 1.345 pJ per pin edge, which is what the gating saves.
- The slew at the pin comes out below the driver's own slew, by the timer's
  reduction of the RC net. The sign-off reads the pin's figure the same way
  (1.2's ``clkbuf_sram_8_clk_dsp``: 36.5 ps at its output, 27.9 ps at the pin
  at SS).
- The SS and FF leaf slews are the worst of the paths in the sign-off
  reports, not of every pin. The "far" case bounds them from above.
- The budget takes 1.2's tree as it is, with every macro pin moved by the
  same shift. The tree step of 2.0 will be balanced with the gates in it. The
  gate's clock-gating setup and hold on ENA, the placement of the gate at
  the pin, and on-chip variation derates were not timed here.
- Only one SRAM clock pin per gate was timed. The two-port register files
  had both their clocks on one BUFx12 in 1.2 (50 fF), and each port gets its
  own gate in 2.0.

Make target line, for a file under ``mk/``::

    gate-budget: ; sta -no_init -exit lowpower/gate_budget.tcl
