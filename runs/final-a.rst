final-a: new synthesis, and an SRAM clock hung behind a clock gate
===================================================================

The rtl check of route-1 and route-2 failed because synthesis named the
registers of unpacked arrays after merged memory words (``high_7[0]`` held
four elements), so the check paired registers wrongly. Synthesis now maps
register arrays one flop per element before synth's memory passes
(``memory -nowiden``). With that change alone, rtl, equiv and structure
passed on a placed netlist.

The full flow was rebuilt from synthesis. The new netlist moved the cells,
and the clock tree script then hung the clk_half pin of the X assembly buffer
on the nearest clk_half leaf, which was a leaf behind the mapper's clock gate
(``clkbuf_2_3__f_u_mapper.header_clk``). The macro's write clock then ran only
while the mapper loaded a header. The whole sign-off run said so in several
checks:

::

  FAIL equiv: fail macros: 1 of 1673 macro inputs differ from the synthesised netlist: u_assembly.u_buffer_x.u_macro/wclk
  FAIL rtl: fail macros: 1 of 1673 macro inputs differ from the RTL: u_assembly.u_buffer_x.u_macro/wclk
  FAIL gatesim: fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL workload at 2214.190 ns:
       DAC sample 0 (block 0, position 0): expected tag 025 xi ef xq ef yi 08 yq 00, got tag 025 xi fa xq 07 yi 08 yq 00
  ERROR power, ir: the workload test=workload fails on the final netlist

Only the X codes were wrong, as the X buffer alone was affected. Timing
passed, since a gated clock is still a clock to the timer.

The clock tree script now takes as SRAM leaves only buffers whose input comes
from the clock port through buffers and inverters, with no clock gate on the
way. In the next build the same macro hangs on ``clkbuf_leaf_21_clk_half_regs``.
