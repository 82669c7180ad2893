route-1: first full pass to GDS and the whole sign-off run
==========================================================

The full design went from the placed database through the clock trees, hold
repair, global and detailed routing and fill to ``final.odb`` and
``final.gds``, and the whole sign-off command ran on it in both modes at SS,
TT and FF. The verdict was SIGNOFF FAIL, on five checks: rtl, structure, ir,
drc and record. Every timing check passed.

.. image:: route-1.png
   :width: 900

Timing
------

Worst slack over all path groups from the command's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), with extracted
parasitics and 5% OCV:

=====  ======  =====  ========  ===============================================
mode   corner  check  slack     worst path
=====  ======  =====  ========  ===============================================
func   SS      setup  31.3 ps   u_equalizer.sample to u_equalizer.low_6
func   TT      setup  271.1 ps  u_equalizer.high_byte_6 to u_equalizer.high_7
func   FF      setup  349.7 ps  u_output_stage.dac_yq[4] to port dac_yq[4]
func   SS      hold   19.5 ps   port scan_in[1] to u_equalizer.block[4][10]
func   TT      hold   10.8 ps   port scan_in[1] to u_equalizer.block[4][10]
func   FF      hold   2.4 ps    port scan_in[1] to u_equalizer.block[4][10]
shift  SS      setup  4.98 ns   port fr_valid to u_mapper.block_count[15]
shift  SS..FF  hold   2.4 ps    as in func (FF)
=====  ======  =====  ========  ===============================================

The clock tree spreads the clk_dsp and clk_half sinks together over 62.6 ps
at SS and 50.0 ps at FF (limit 80), with insertion delays of 241 to 304 ps
at SS (limit 350), from ``final_clock_arrivals.txt``. Hold repair added 823
cells of 84.0 um2, 1.2% of the 6,942 um2 of standard cells. The command's
``placed_cells`` is 50,981 and its utilisation 56.0%.

Failing checks, in the command's own words
------------------------------------------

rtl (equivalence of the final netlist with the RTL)::

  392 registers of the RTL have no partner: u_fft.u_pipeline.u_pair1_second.u_line.g_flops.line[5][22], ...
  540 registers of the final netlist have no partner: u_equalizer.high_7[0][20], ...
  270 of 5953 registers' next states differ from the RTL: u_equalizer.high_7[1][0], ...

The check ``equiv`` (final netlist against the synthesized one) passed, so
the difference lies between the RTL and synthesis. Register names such as
``u_equalizer.high_7[0][78]`` show that synthesis flattened the unpacked
arrays into one index, so registers were paired with the wrong partners.

structure::

  3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable

ir::

  drop/VDD 8.6844 % (at most 3), 60.8 mV at u_ifft.u_pipeline.u_pair0_second.u_line.g_macro.g_32.u_ram.u_macro (207.106, 10.704)
  drop/VSS 7.2133 % (at most 3), 50.5 mV at u_ifft.u_pipeline.u_pair0_second.u_line.g_macro.g_32.u_ram.u_macro (207.106, 9.936)

The supplies were taken at the 14 M9 pin shapes of each rail, with 3 mW in
every SRAM.

drc (on 42 of the die's 210 windows; the SRAMs are LEF-only black boxes)::

  rule/M6.W.2 142 of 'Max. vertical width of M6 : 640nm' at (34.86, 14.96) ...; stock blocks have none
  rule/V7.M7.EN.1 16 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (164.65, 49.18) ...; stock blocks have none

Both come from the power grid: M6 straps wider than the rule allows, and the
stacked vias from M5 to M8 through M7.

record::

  runs/signoff.csv has no row for txdsp: run once with --record, and commit it

Passed: lock, design, bench, coverage (100% of lines and branches), mutants
(28 of 30, 20 of 20 in control), gatesim, size, equiv, crossings (518),
placement, macros, grid, routing (0 router violations), power, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals.
antenna is not applicable (the kit has no antenna rules).
