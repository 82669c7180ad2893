swapdone-1: the first whole sign-off of the 1.2 database, and the plan's proof
==============================================================================

``make swapdone-signoff SIGNOFF_FLAGS=--record`` ran on a build made from
an empty ``build/`` at commit e6b17c5 (1.0 flow, 1.1 ECO, 1.2 ECO, views,
sign-off, own checks and read-back), 8 threads for the stages and ``-j 4``
for the sign-off command. The sign-off command gave::

  FAIL  equiv        5 of 6 items passed, 461 s
        fail registers: 1 of 6100 registers' next states differ from the synthesised netlist: u_regs.prdata[8]
  FAIL  rtl          5 of 6 items passed, 940 s
        fail registers: 1 of 6346 registers' next states differ from the RTL: u_regs.prdata[8]
  SIGNOFF FAIL txdsp-swapdone (not signed off): 28 passed; failed: equiv, rtl; not applicable: antenna, levels, faults, record

Every other check passed on that database, among them ``frozen`` 11 of 11,
``goals`` 8 of 8, ``slack`` 42 of 42 and ``drc`` 3 of 3; the own checks gave
7 passed and the read-back 8 of 8.

Cause. ``u_regs.prdata[8]`` is the ID bit that 1.2 sets (ID [15:8] 0x02 to
0x03). Its change has 31 leaves, too many for a truth table, so the plan
stage compared base nets with the change on random values only, and took
the complement of ``_44624_`` (an OR2 output that feeds eleven read-data
bits) as the change. The address decode of ID is an equality over the APB
address, which random values rarely meet, so the net passed the comparison
and is a different function. The function checks could not see it: they
judge the RTL, not the layout.

Fix. The plan stage (``eco/swapdone/netlist.py``) now proves every planned
function with z3 against the patched netlist's next state over the shared
registers, ports and macro outputs, with scan_en and scan_mode held at 0,
and takes the first candidate that is proved; where none is, it builds the
whole next state over cut points and proves that. A plan that is not proved
stops the stage. On the same inputs the log shows the old candidate refused
and the whole next state taken::

  pin u_regs.prdata[8]$_SDFFE_PP0P_/D: NOT proved over 31 leaves and 140 gates
  u_regs.prdata[8]$_SDFFE_PP0P_/D: whole next state over 8 cut points
  pin u_regs.prdata[8]$_SDFFE_PP0P_/D: proved over 31 leaves and 140 gates

The flag's flop (43 leaves) and ``u_regs_dsp.read_data[7]`` (14 leaves) were
proved as planned before. The plan grows from 14 gates and a flop to 19
gates and a flop (2 aoi, 5 inv, 7 nand, 3 nor, 2 oai), and the spare stage
touches 46 nets, 20 of them new. The figures of the rebuilt 1.2 database are
in the release record.
