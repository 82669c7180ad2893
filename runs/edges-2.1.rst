edges-2.1: edge counts over a bank-1 swap, and an equalizer saturation case
===========================================================================

Release 2.0 left two gaps in its function checks. Its edge counts
(``mk/edges.mk``) run the workload only, and the workload loads and reads
coefficient bank 0 alone, so bank 1's clock pin gets 0 edges against 0
accesses and a gate enable stuck at 0 there passes. And no locked case drives
the equalizer's sum past W bits, so 2.0's coverage stops at 99.586% of lines
(963 of 967) and 99.415% of branches, the misses being the two saturation
branches of ``equalizer.sv`` (lines 237 to 238 and 241 to 242 of the 2.0
copy). Every run below is on the 2.0 RTL (``build/lowpower/src``), which is
2.1's, with the 2.0 bench at clk_dsp 857 ps unless it says otherwise, on the
development build and the working tree at commit 33764c0 with the files of
this record added.

Edge counts over a bank-1 swap
------------------------------

``make grade28-edges-rtl`` builds the 2.0 edge-count bench once
(``edges_simulate`` of ``mk/edges.mk``) and runs it twice: on the workload,
and on the locked case ``feedback``. ``lowpower/edges/check.py`` and
``lowpower/edges/gates.py`` judge each log, and the target fails if either
log fails. ``feedback`` loads both banks back to back, loads bank 1 again
while abandoning an update of bank 0, swaps to bank 1 for six blocks and back
to bank 0 for six, so bank 1's pin sees 1024 accesses (256 writes, 768
reads). ``swaps`` also loads bank 1 and swaps to it, but for 512 accesses
(one run of the same bench build, not kept). The netlist targets do the same
on ``G28_EDGES_ODB``, by default the 2.0 final database.

Commands, from the checkout's root::

    make grade28-edges-rtl
    make grade28-gate-edges-rtl
    make grade28-edges-netlist
    make grade28-gate-edges-netlist
    make grade28-edges-faults
    make grade28-gate-edges-faults

On the 2.0 RTL all 25 pins and 22 gates pass in both runs::

  PASS u_equalizer.g_bank[1].u_coefficients.u_macro/clk clk_dsp gated: 0 edges, 0 accesses of 6942 clock edges, 0 extra, 0 missing
  edges: 25 pins, 25 passed, 0 missed (build/grade28/verify/edges/rtl-lowpower/run.log)
  PASS u_equalizer.g_bank[1].u_coefficients.u_macro/clk clk_dsp gated: 1024 edges, 1024 accesses of 8143 clock edges, 0 extra, 0 missing
  edges: 25 pins, 25 passed, 0 missed (build/grade28/verify/edges/rtl-lowpower/feedback.log)
  gate edges: 22 gates, 22 passed, 0 missed (build/grade28/verify/edges/rtl-lowpower/run.log)
  gate edges: 22 gates, 22 passed, 0 missed (build/grade28/verify/edges/rtl-lowpower/feedback.log)

On the netlist of ``build/lowpower/flow/final.odb``::

  PASS u_equalizer.g_bank[1].u_coefficients.u_macro/clk clk_dsp gated: 2 edges, 2 accesses of 6942 clock edges, 0 extra, 0 missing
  PASS u_equalizer.g_bank[1].u_coefficients.u_macro/clk clk_dsp gated: 1026 edges, 1026 accesses of 8143 clock edges, 0 extra, 0 missing
  edges: 25 pins, 25 passed, 0 missed (build/grade28/verify/edges/netlist-lowpower-flow/run.log)
  edges: 25 pins, 25 passed, 0 missed (build/grade28/verify/edges/netlist-lowpower-flow/feedback.log)
  gate edges: 22 gates, 22 passed, 0 missed (build/grade28/verify/edges/netlist-lowpower-flow/run.log)
  gate edges: 22 gates, 22 passed, 0 missed (build/grade28/verify/edges/netlist-lowpower-flow/feedback.log)

The fault ``grade28/faults/bank_enable_stuck_low.patch`` ties bank 1's gate
enable to 0 at its ENA pin in a copy of the 2.0 RTL. 2.0's own target on
that copy passes, at 2.0's period::

    make edges-rtl EDGES_SOURCE=build/grade28/verify/faults/bank_enable_stuck_low/src \
      EDGES_DIR=build/grade28/verify/edges-2.0

  edges: 25 pins, 25 passed, 0 missed (build/grade28/verify/edges-2.0/rtl-bank_enable_stuck_low/run.log)

``EDGES_DIR`` keeps it out of ``build/lowpower``. The workload half of the
new target passes too, while its ``feedback`` half names the pin::

  edges: 25 pins, 25 passed, 0 missed (build/grade28/verify/edges/rtl-bank_enable_stuck_low/run.log)
  MISS u_equalizer.g_bank[1].u_coefficients.u_macro/clk clk_dsp gated: 0 edges, 530 accesses of 5526 clock edges, 0 extra, 530 missing
  MISS the bench did not print BENCH PASS
  edges: 25 pins, 24 passed, 1 missed, 1 other failures (build/grade28/verify/edges/rtl-bank_enable_stuck_low/feedback.log)
  grade28-edges-faults: the workload's counts passed, the feedback case's counts missed on the tied enable

The second MISS is the bench's own: bank 1 never clocks, so the first block
through it reads zeros, and the run stops there::

  BENCH FAIL feedback at 4741.687 ns: DAC sample 0 (block 0, position 0): expected tag 103 xi 0c xq f3 yi fb yq f0, got tag 103 xi 00 xq 00 yi 00 yq 00

So the 2.0 sign-off's bench runs ``feedback,swap_meet`` and
``swaps,swap_done`` would have failed on this fault. The gap was in the edge
counts alone. The gate counts pass on it in both runs, since ENA reaches the
cell intact and the cell is judged against its own ENA (as
:doc:`gate-edges` notes). ``grade28-gate-edges-faults`` therefore uses 2.0's
``lowpower/faults/unit_gate_test_enable.patch``, and misses in both runs::

  MISS u_assembly.u_entry_gate.u_icg clk_dsp unit: 6942 edges, 1024 enabled of 6942 clock edges, 5918 extra, 0 missing, SE high on 6942
  MISS u_assembly.u_entry_gate.u_icg clk_dsp unit: 8143 edges, 384 enabled of 8143 clock edges, 7759 extra, 0 missing, SE high on 8143

=====================================  =====================  ========================
RTL                                    2.0 ``edges-rtl``      ``grade28-edges-rtl``
=====================================  =====================  ========================
2.0                                    25 of 25 passed        25 of 25, twice
bank 1's gate enable tied low          25 of 25 passed        workload 25 of 25,
                                                              feedback 1 MISS and
                                                              BENCH FAIL
=====================================  =====================  ========================

The RTL bench builds and runs both cases in 1 min 17 s. The netlist took
9 min 22 s, mostly in the Verilator build.

Saturation case
---------------

A coefficient is Q14 (16384 is 1), so A reaches 32767/16384, just under 2,
and W = 12 clips each component at -2048 and +2047. A 16-QAM level of 3
enters the transform as 3 x 448 = 1344. If every slot pair carries the symbols
(3, 3) and (-3, 3), Alamouti makes X constant at 1344 + 1344j and Y alternate
between -1344 + 1344j and 1344 - 1344j, so the forward transform, which
scales by 1/64, gives one bin each: bin 0 of X and bin 32 of Y, both of
magnitude 1344 per component. Bins 0 and 32 are their own partners, so with
A = 32767 and B = 0 each component becomes 32767 x 1344 / 16384 = 2688,
which saturates to 2047 (or -2048). The inverse transform takes a lone 2047
to about 256 in every sample, which is DAC code 64, so nothing wraps
downstream. In a block of random symbols each bin component has a standard
deviation of about 125 (448 x sqrt(5) / 8), far below the limit.

``grade28/cases/gen_saturation.py`` builds the case with the locked model
and generator: no pilots, bank 1 loaded with A = 32767 and B = 0, an arm at
the first block, then block 0A05 with the pair above, a random block, block
0A85 with (-3, -3) and (3, -3), and another random block. It writes the files
as ``model/gen_cases.py`` does, but allows saturation (8 outputs, one per
component, polarization and saturating block) and still refuses a wrap. The
SWAP_STATUS check after the swap leaves out bit 7, the swap-done flag, which
the locked model predates. With the 1.2 copy of the model the four files are
the same, apart from that bit in one masked line of ``apb.hex``.

The bench reads a case from ``+cases`` and the case's own name, so
``+test=saturation`` runs it with the default settings (10% framer stalls,
each sample compared). A run reads all its cases from one folder, and the
sign-off allows twelve runs, which 2.0's list already uses. The case
therefore joins the ``apb`` run, and ``make grade28-cases`` gathers 2.0's
cases and this one in ``build/grade28/verify/cases``.

``make grade28-saturation`` generates the case again and compares it with
the committed files, then runs ``+test=apb,saturation`` at 857 ps with
``grade28/cases/saturation_counter.sv`` bound into the equalizer, which
counts the outputs whose sum is clipped, by component and sign::

  case saturation: 4 DAC blocks checked, 192 samples compared, 0 blocks cut by resets
  BENCH PASS
  PASS txdsp_tb.dut.u_equalizer.u_saturation re_high: 2 of 1920 samples
  PASS txdsp_tb.dut.u_equalizer.u_saturation re_low: 2 of 1920 samples
  PASS txdsp_tb.dut.u_equalizer.u_saturation im_high: 2 of 1920 samples
  PASS txdsp_tb.dut.u_equalizer.u_saturation im_low: 2 of 1920 samples
  saturation: 4 of 4 counts above 0 (build/grade28/verify/saturation/run.log)

The sign-off command was run on a scratch configuration in
``build/grade28/verify/signoff/`` (2.0's configuration and design file with
the grade's limits and clocks and the ``apb`` run changed as below) with
``--only design,bench,coverage -j 4``::

  PASS  bench        18 of 18 items passed, 74 s
  PASS  coverage     5 of 5 items passed, 76 s
  lines     100 % (at least 90), 967 of 967 covered
  branches  100 % (at least 90), 342 of 342 covered

In that run's coverage data each of the two clipping lines is reached 4 times
in ``test=apb,saturation`` and 0 times in the other eleven runs. The bench
item for clk_dsp reads "period_ns is 0.857; the runs applied 0.858 ns".

``make grade28-saturation-faults`` must see three failures::

  BENCH FAIL saturation at 2095.615 ns: DAC sample 0 (block 0, position 0): expected tag a05 xi 41 xq 40 yi c0 yq 40, got tag a05 xi 40 xq 40 yi c0 yq 40
  saturation: 0 of 4 counts above 0 (build/grade28/verify/saturation/damaged/workload.log)
  BENCH FAIL saturation at 9350.863 ns: DAC sample 0 (block 0, position 0): expected tag a05 xi 40 xq 40 yi c0 yq 40, got tag a05 xi d4 xq d4 yi 2c yq d4

The first is ``expect.hex`` with one code changed, the second the counter's
check on the workload, and the third ``grade28/faults/equalizer_wraps.patch``,
an equalizer without saturation. There 2688 wraps to -1408 and the sample
becomes code -44 (d4). The same faulty build passes ``workload``,
``feedback,swap_meet``, ``swaps,swap_done``, ``apb`` and ``bursts``.

The sign-off's own fault check, on the scratch configuration with the two
entries below for ``build/lowpower/src``, passed 2 of 2 in 95 s: the edge
fault "exited with 2 and printed 'MISS u_equalizer.g_bank[1].u_coefficients.u_macro/clk'",
and the wrap fault was "caught by bench:run/test=apb,saturation,cases=cases".

For the sign-off of txdsp-28g, ``grade28/design.json`` needs this run in
place of ``+test=apb +cases=build/eco/swapdone/src/tests/cases``::

  +test=apb,saturation +cases=build/grade28/verify/cases

with ``build/grade28/verify/cases`` added to the bench's ``data``, and
``make grade28-cases`` ahead of the sign-off. Fault entries for
``grade28/txdsp-28g.toml``, with the bench's RTL at ``build/grade28/src``::

  [[fault]]
  name = "bank_gate_enable_stuck_low"
  build = "sh -c 'patch -d build/lowpower/src -p1 --batch < grade28/faults/bank_enable_stuck_low.patch'"
  command = "make --no-print-directory grade28-edges-rtl"
  says = "MISS u_equalizer.g_bank[1].u_coefficients.u_macro/clk"
  needs = ["build/lowpower/src/patched.sha256"]

  [[fault]]
  name = "equalizer_wraps"
  build = "sh -c 'patch -d build/grade28/src -p1 --batch < grade28/faults/equalizer_wraps.patch'"
  fails = "bench:run/test=apb,saturation,cases=cases"
  needs = ["build/grade28/src/patched.sha256", "build/grade28/verify/cases/cases.sha256"]

Not checked
-----------

- The design file, the configuration and its fault entries are not changed
  here. The second fault entry was run only with ``build/lowpower/src``, as
  the scratch design file used it.
- The new targets read ``build/lowpower/src`` (``G28_EDGES_SOURCE``,
  ``G28_SATURATION_SOURCE``). If 2.1 gets an RTL patch of its own, they must
  read ``build/grade28/src`` instead.
- The netlist counts are of the 2.0 final database. 2.1's has not been built.
  The fault copies are RTL only.
- On the netlist bank 1 gets 2 edges and 2 accesses in the workload, against
  0 on the RTL, as 2.0's netlist did. We did not trace them.
- The saturation case clips only at bins 0 and 32 with B = 0. A bin clipped
  through its partner's B term is not reached. Mutants were not run.
- The case lives in ``grade28/cases/`` because ``tests/cases/`` is locked.
