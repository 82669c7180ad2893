gate-edges: an edge count at every clock-gate cell, and two test-enable faults
==============================================================================

The mutant draw of the function sign-off on 2.0's RTL left two survivors
that sit on a clock gate's SE pin. In one, SE of the assembly's entry gate
(``u_assembly.u_entry_gate.u_icg``, a unit gate through ``clock_gate.sv``)
is stuck at 1. The gate is then open on every cycle and the entry registers
take an edge they do not need, but they load the same value, so no port
changes. In the other, SE of the output stage's Y read gate
(``u_output_stage.u_ram_y.g_read_gate.u_gate.u_icg``) is inverted, so with
scan_en low that SRAM gate is open in function mode. Neither is a design
change to make. Each gets a fault patch on a copy of the 2.0 RTL and a
check that must miss on it.

Cause. The SRAM edge count (``make edges-rtl``) looks only at the 25 SRAM
clock pins. It sees the inverted SE at the Y read gate, because that pin then
gets an edge on every clk_dsp cycle. It cannot see a unit gate at all, since
a unit gate drives registers and no SRAM.

Fix. A counter (``lowpower/edges/clock_gate_counter.sv``) is bound into
every ICG cell model of the edge-count bench. The binds are made from the
cell models, so they work alike on the RTL and on a netlist written from a
final database (two ICG cells and 22 instances in each), and one bench build
per design serves both checks. Over the workload it
counts the rising edges at GCLK against the rising edges of CLK on which ENA
is high, and judges whether each GCLK edge falls on such a CLK edge. It also
counts the clock edges with SE or the bench's scan_en high.
``lowpower/edges/gates.py`` reads those lines against
``lowpower/clock_gate_cells.tsv`` (5 unit gates, 17 SRAM gates). A gate
fails on any extra or missing edge, on scan_en high at any of its edges, on a
CLK that does not count as many edges as the clock named in the table, and,
for an SRAM gate, when its GCLK edges differ from the edges at its SRAM pin
in the same run. A gate without a count, a cell counted but not in the
table, a table that disagrees with ``macro_clocks.tsv``, or a run without
``BENCH PASS`` and ``$finish`` all fail too.

Commands, from the checkout's root::

    make gate-edges-rtl
    make gate-edges-netlist ODB=build/lowpower/flow/final.odb
    make edges-faults-test-enable
    make gate-edges-faults

Results
-------

On the 2.0 RTL all 22 gates pass, and ``edges-rtl`` reads the same run::

  PASS u_assembly.u_entry_gate.u_icg clk_dsp unit: 1024 edges, 1024 enabled of 6767 clock edges, 0 extra, 0 missing
  PASS u_output_stage.u_ram_y.g_read_gate.u_gate.u_icg clk_dsp macro: 1760 edges, 1760 enabled of 6767 clock edges, 0 extra, 0 missing
  gate edges: 22 gates, 22 passed, 0 missed (build/lowpower/edges/rtl-lowpower/run.log)
  edges: 25 pins, 25 passed, 0 missed (build/lowpower/edges/rtl-lowpower/run.log)

On the netlist of the 2.0 final database::

  PASS u_assembly.u_entry_gate.u_icg clk_dsp unit: 1026 edges, 1026 enabled of 6767 clock edges, 0 extra, 0 missing
  PASS u_output_stage.u_ram_y.g_read_gate.u_gate.u_icg clk_dsp macro: 1761 edges, 1761 enabled of 6767 clock edges, 0 extra, 0 missing
  gate edges: 22 gates, 22 passed, 0 missed (build/lowpower/edges/netlist-lowpower-flow/run.log)
  edges: 25 pins, 25 passed, 0 missed (build/lowpower/edges/netlist-lowpower-flow/run.log)

The two fault targets::

  MISS u_output_stage.u_ram_y.u_macro/rclk clk_dsp gated: 6767 edges, 1760 accesses of 6767 clock edges, 5007 extra, 0 missing
  edges: 25 pins, 24 passed, 1 missed (build/lowpower/edges/rtl-macro_gate_test_enable/run.log)
  edges-faults-test-enable: the check missed on the inverted test enable, and on nothing else

  MISS u_assembly.u_entry_gate.u_icg clk_dsp unit: 6767 edges, 1024 enabled of 6767 clock edges, 5743 extra, 0 missing, SE high on 6767
  gate edges: 22 gates, 21 passed, 1 missed (build/lowpower/edges/rtl-unit_gate_test_enable/run.log)
  gate-edges-faults: the check missed on the tied test enable, and on nothing else

Each check on each RTL, from one bench build per RTL:

========================================  ==================  ====================
RTL                                       ``edges-rtl``       ``gate-edges-rtl``
========================================  ==================  ====================
2.0                                       25 of 25 passed     22 of 22 passed
SE of the Y read gate inverted            24 of 25, 1 MISS    21 of 22, 1 MISS
SE of the entry gate tied high            25 of 25 passed     21 of 22, 1 MISS
pilot RAM gate's ENA tied high            24 of 25, 1 MISS    22 of 22 passed
========================================  ==================  ====================

The last row is the older ``edges-faults`` copy. The gate check judges each
cell against its own ENA, so an enable that is wrong but reaches the cell
intact is seen only at the SRAM pins. The two checks are meant to run
together.

The RTL bench builds and runs in 1 min 24 s and the second check on the same
run takes under a second. The netlist build and run took 7 min 54 s, of
which the simulation is 23 s on one thread. The existing ``edges-faults``
target still passes on the changed bench build.

Not checked
-----------

- scan_en stays low on every edge of the workload, so a gate whose SE is
  stuck at 0 (shift would then not clock that SRAM or bank) is not seen.
- The fault copies are RTL only. No damaged netlist was run.
- The cell models have no delays apart from 10 ps at the flops, so runt
  pulses and the gates' clock-gating setup and hold are outside this check.
- The shadow coefficient bank is never enabled by the workload (0 edges on
  the RTL), so an enable stuck at 0 there goes unseen.
- The netlist counts are a few edges above or below the RTL's (1026 against
  1024 at the assembly, 2 against 0 at the shadow bank, 44 against 45 at the
  DSP configuration gate). Each still matches its own enable. We did not
  trace where they come from.
- Two ``make`` runs started at once failed in the shared source rule of
  ``mk/eco.mk`` (one run removed the other's ``sources.sha256.next``). The
  results above come from runs that did not overlap in that rule.
