Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. A second set of cases came from
a later reading of the plan against the requirements. Each finding below
holds a failing case of the plan as it was first written, the fix now in
:doc:`specification`, and the bench run (``+test=NAME``) or flow run that
covers it. The last table holds the findings of the hand-off views' read-back
against the routed block, with the fix in the view scripts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``fr_ready`` high whenever a buffer is free, a framer that runs
       ahead finishes a block every 66 to 68 clk_dsp cycles, each slot waits
       for the one before, and latency climbs past 640 with a spread of up to
       308 cycles. A pause shifts every later block.
     - serious
     - The engine paces its port: a block's last word waits 64 clk_half
       cycles after the previous one, and the slot starts a fixed time after
       it.
     - ``pacing`` (random stalls and pauses, every block's latency equal),
       ``workload`` (spread 0)
   * - R2
     - A read-modify-write per 16-bit field on the single-port bank drains
       at most 521 M messages/s against 781 M/s in, so a full update
       overflows the FIFO after about 96 messages, silently.
     - serious
     - Fields arrive in order and are staged in a 64-bit register, so one
       whole-entry write serves four messages and the FIFO drains one
       message per clk_dsp cycle. Overflows are counted and flagged.
     - ``feedback`` (512 messages back to back, no loss), ``overflow``
       (clk_dsp stopped, count and flag read)
   * - R3
     - Banks are undefined after power-up, a partial update is reverted at
       the second swap, and after rst_dsp_n alone the bank select differs
       from the other engines.
     - serious
     - Every update rewrites all 128 entries, loaded flags gate arming, no
       bank is active after reset (pass-through), and the arm names the bank.
     - ``swaps`` (pass-through first, two updates and swaps), ``reset_dsp``
   * - R4
     - A header that says only "data" makes the mapper code framer words into
       the overlap of the first data block after a preamble, which must
       repeat the preamble's tail. The mirror case fails the same way.
     - serious
     - The header gives the overlap and new kinds separately, with the
       preamble block index.
     - ``bursts``, compared with the model at every sample
   * - R5
     - The latency table was about 167 cycles short: an interleaved SDF
       delays a block by 126 cycles of delay lines, and a natural-order read
       from sample 9 as soon as sample 63 is written reads samples that are
       not yet written.
     - serious
     - The table is recomputed, and the output read starts about 11 cycles
       before the inverse transform's last write.
     - ``workload`` (latency figure), every strict run (each sample against
       the model)
   * - R6
     - "At or after within half of 4096" covers only 2048 blocks, so a number
       armed 4 us ahead is read as passed and the engine swaps at once.
     - serious
     - Each engine swaps at its block b with (b - a) mod 65536 < 64. The
       16-bit number allows arming 32767 blocks ahead, and a late arm is
       refused.
     - ``swaps`` (across the wrap, far ahead, already passed)
   * - R7
     - Engines meet the armed number over 64 blocks, so a message arriving
       between the first and last engine's swap lands in different sets in
       different engines.
     - serious
     - Each message names its bank, and messages for the active bank or
       the bank of an armed swap are dropped and counted.
     - ``swaps`` (messages for the armed bank after arming, DROP_ACTIVE)
   * - R8
     - Bins 0 and 32 are their own partners, so the other half of the entry
       gives a wrong DC and Nyquist bin.
     - minor
     - The partner is bin (64 - k) mod 64, the same bin at k = 0 and 32.
     - ``workload`` (non-zero B at bins 0 and 32)
   * - R9
     - Pilot slots make a data block shorter than 16 words, so a mapper that
       expects 16 takes the next header as data.
     - minor
     - The word count is 2 + ceil(D/2), from the kinds and the pilot map.
     - ``bursts`` (pilots in both sections, odd D)
   * - R10
     - A word or APB transfer can be accepted on the edge at which its
       domain's reset asserts, and the framer then resumes mid-block.
     - minor
     - ``fr_ready`` and ``apb_pready`` are gated by the asynchronously
       asserted synchronizer outputs, and the mapper drops words until
       ``fr_first``.
     - ``reset_half``, ``reset_all`` (reset in each cycle of a transfer)
   * - R11
     - With clk_rx stopped during rst_rx_n, the write pointer keeps its old
       value and the read side can later see stale entries.
     - minor
     - The write side clears its pointer from the third clk_rx edge of its
       reset until its hold ends, four clk_rx edges after the release, and
       can leave reset only on clk_rx edges, and the read side waits for the
       write side's acknowledge.
     - ``reset_rx`` (clk_rx stopped during the reset)
   * - R12
     - The band for the reorder, banks and equalizer is the densest, with
       about 3.7 um of channel and over 60% of its free area used.
     - minor
     - Bands are sized from each unit's synthesized area and macros.
     - placement check of the floorplan script, congestion at global route
   * - R13
     - Paths between clk_half and clk_dsp share no clock path, so the budget
       is about 777 ps, not 800.
     - minor
     - The plan states 777 ps as the pipelining budget.
     - placed timing at SS by path group

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After an odd number of swaps bank 1 is active everywhere. An engine
       reset alone returns to bank 0 active with both banks unloaded, drops
       the next update (for bank 0) and swaps to its empty bank 1, so it is
       out of step after every later update, and status hides it.
     - serious
     - No bank is active after reset and both take messages. The arm names
       the bank to activate, and SWAP_STATUS shows the active bank.
     - ``reset_dsp``, ``swaps``
   * - S2
     - Arming 64 engines inside a 7.7 us window is not assured on a shared
       bus. An engine armed after its block has passed swaps 4096 blocks
       later, and status shows the expected number.
     - serious
     - H1 carries a 16-bit block number, compared in full. An arm whose block
       is not after the last block seen is refused as late, and LAST_BLOCK
       shows where the engine is.
     - ``swaps`` (arm already passed, unloaded and late together),
       ``reset_half`` (b_last kept, a later arm refused as late)
   * - S3
     - The loaded flag stays set while a second update overwrites the shadow
       bank, so software arms a half-written bank and the active set becomes
       a mixture.
     - serious
     - The flag is cleared at an update's first message and set after its
       last, arming an unloaded bank is refused, and messages for an armed
       bank are dropped.
     - ``swaps`` (update restarted while loaded, then arm refused)
   * - S4
     - A 16-bit header has no room for the preamble block index next to a
       12-bit block number and two kinds.
     - serious
     - Two header words: H0 holds the kinds and a 6-bit preamble index, H1
       the block number.
     - ``bursts`` (several preamble indices)

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The timing model gives each output one clock-to-output arc, from the
       longest path. A top level that reads it times hold at the outputs on
       that path too: at SS the model's shortest clock-to-output on
       ``fr_ready`` was 56 ps later than flat timing's (run clean-2).
     - serious
     - Each model has an early twin with each output's delays moved by the
       flat gap between the shortest and the longest path at every load of
       the table, read with ``read_liberty -min``.
     - ``make views-check`` (shortest clock-to-output judged within 1% in
       all six models), runs clean-2 and release-1.0
   * - V2
     - The models are nominal inside the block, so the top's on-chip
       variation does not reach the block's internal paths: with 5% OCV flat
       port slack at SS is up to 35.0 ps (setup) and 20.0 ps (hold) below the
       model's.
     - serious
     - Since release 1.1 (and in the renewed 1.0 models) each input setup
       arc of the model and hold arc of the early twin carries the gap
       between flat slack with and without the block's derates. See E2 for
       clock-to-output.
     - ``make views-check`` (setup and hold with derates within 0.01 ps in
       all six models), ``make views-check-faults`` (a model with nominal
       input arcs misses)

Release 1.1
-----------

The plan of release 1.1 (tributary polarity by a functional ECO on the 1.0
database, spare cells and models with on-chip variation) was reviewed in the
same way before the work started.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan put the 1.1 RTL into ``rtl/`` and rebuilt 1.0 from a
       reversed patch. ``design.json`` feeds both the flow and the 1.0
       configuration, so 1.0's own sign-off would compare the 1.0 layout with
       the 1.1 RTL: ``rtl`` fails on ID [15:8] (0x01 in the layout, 0x02 in
       the RTL), on the SKEW read-back and on the DAC registers, and the
       bench and mutants judge the wrong RTL.
     - serious
     - ``rtl/``, ``tb/``, ``flow/`` stages and ``signoff/txdsp.toml`` stay
       at 1.0. The change is a forward patch in ``eco/polarity/`` applied to
       a copy in ``build/``, and the ECO has its own configuration
       (``txdsp-polarity``) with its own views and record rows.
     - ``make signoff`` and ``make eco-signoff`` from one clone
       (release-1.1)
   * - E2
     - Building the block's OCV into clock-to-output counts it twice, since
       the reader's ``set_timing_derate -late 1.05 -cell_delay`` derates the
       model's arcs again (dac_valid at SS: about 367 ps in the model against
       350 ps flat).
     - serious
     - Only input setup arcs (late models) and input hold arcs (early twins)
       carry the derates. Clock-to-output stays nominal and the top derates
       it.
     - ``make views-check`` (clock-to-output judged with and without
       derates), ``make views-check-faults`` (a model with derated
       clock-to-output misses)
   * - E3
     - Spare scan flops on no chain stop ``make views`` and make the
       floorplan check miss.
     - serious
     - Spare flops are plain non-scan flops with clock and data tied low,
       outside the chains, and the scan view, the floorplan check and the
       scan shift check count them apart.
     - ``make eco-signoff`` (scan view, floorplan check, scan shift on the
       ECO database), ``tests/spares/run.sh``, the ECO's fault
       ``clocked_spare_flop``
   * - E4
     - The plan repaired hold before the ECO database was extracted, so new
       nets would be timed on the base's stale SPEF, and cells inserted after
       detailed routing need their own route.
     - minor
     - The base flow's order: ECO route, extraction in a session of its
       own, repair with its own incremental route, fill, GDS and the final
       extraction.
     - ``make eco-flow`` stages 4 to 7
   * - E5
     - Hold repair limited to new paths can miss paths that the router
       disturbed, with hold margin at +7.8 ps.
     - minor
     - Repair wherever the extracted timing of the whole block misses after
       the ECO route, with the margins of the 1.0 hold ECO.
     - the ECO's whole sign-off at SS, TT and FF in both modes

Release 1.2
-----------

The plan of release 1.2 (a swap-done flag by a metal-only ECO on the 1.1
database, made from the spare cells) was reviewed in the same way before the
work started.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - No base netlist names the 1.1 database. With the 1.1 synthesis as
       base, its numbered gates resolve to unrelated gates of the same names
       in the database; with the 1.0 synthesis the 1.1 flops count as new;
       with the database's own netlist the spare flops' D pins have no
       partner.
     - serious
     - The base is the netlist written from the 1.1 final database, with the
       spares, their ties and the physical cells left out and scan_en and
       scan_mode held at 0. Cut points are found by function in its nets and
       recorded with the net each took, and each planned function is proved
       by z3 against the patched netlist before it is taken.
     - ``equiv`` and ``rtl`` of ``txdsp-swapdone`` (run swapdone-1 failed
       both at ``u_regs.prdata[8]`` before the proof was added), and the
       plan stage's records (``records/cut_points.txt``,
       ``records/cut_nets.txt``) and log
   * - F2
     - A flop near the register block would hang a long branch and a spare
       input on the one-cycle swap loop between the equalizer and the bank
       state; a flop near the bank state clocked from a register-block leaf
       would get a long clock branch.
     - serious
     - The flop is the spare flop nearest the driver of its set (the swap),
       on the nearest ungated clk_dsp leaf there; only its output and the
       clear decode cross to the register block.
     - the swap loop's setup at SS before and after
       (``reports/timing_base.txt``, ``reports/timing_route.txt``), and the
       sign-off's ``clocks`` and ``slack`` on the 1.2 database
   * - F3
     - ``checks-faults`` damaged the working tree's ``rtl/regs.sv`` only, so
       on an ECO's patched copy nothing was damaged.
     - serious
     - The four-state fault damages the ``regs.sv`` of the release's own RTL
       list, and fails where that list has none or the patch does not apply.
     - ``make eco-checks-faults`` and ``make swapdone-checks-faults`` in the
       release run
   * - F4
     - The spares are x1 and x2 cells at fixed places; in 1.1, x1 gates on
       long branches broke the 320 ps slew bar at SS.
     - minor
     - The spare stage bounds the wire of each x1 output at 60 um and puts
       an unused BUFx2 spare on a longer branch; slew and capacitance are
       read on the whole block after the ECO route.
     - the sign-off's ``electrical`` on the 1.2 database
   * - F5
     - The plan's RTL change did not reach the swap event inside the bank
       state, so the patch would not compile.
     - minor
     - ``bank_state`` and ``feedback`` each get one output port for it.
     - the 1.2 function checks (``make swapdone-function``)
   * - F6
     - The 1.1 route stage deletes and remakes every touched net, so the
       clock leaf, the swap net and the tie nets move all their wires.
     - minor
     - The first branch is not met: the detailed router routes every net
       that the global router marks changed again, so no touched net keeps
       its wires. An ECO route with the wires left in place (run
       keep-wires-1) kept 483 of the 1,438 old segments of the 16 changed
       nets, against 409 with the nets made again, and the 1.2 route stage
       stays as 1.1's. The other branch stands: the mask list names every
       layer that changed (M1 to M6, V1 to V5), the wiring of 26 existing
       nets changed, all of them touched and none other, and every sink of
       the clock leaf is timed again by the sign-off.
     - the project's GDS comparison of 1.1 and 1.2
       (``make swapdone-masks``), its net-by-net DEF comparison
       (``make swapdone-nets``), run keep-wires-1, and the 1.2 sign-off's
       timing

The plan of release 2.0 (the 1.2 function laid out again with each idle SRAM
port's clock gated) was reviewed in the same way before any RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The 1.0 clock-gate wrapper fixes ICGx1_ASAP7_75t_R, and the flow
       keeps ICG cells dont_use, so nothing sizes it. Into a 25 fF SRAM
       clock pin it gives about 294 ps of slew at SS against the clock-pin
       slew bar of 60 ps, and the pin would land far behind the registers.
     - serious
     - The SRAM gate has a wrapper of its own around ICGx5_ASAP7_75t_SL,
       timed into the pin at SS, TT and FF before the RTL was written: pin
       slew at least 12 ps under the bar at every corner, 6 to 10 ps later
       than 1.2's leaf buffer at SS.
     - run gate-budget (``make lowpower-gate-budget``); the sign-off's
       ``clocks`` and ``electrical`` and the own skew and insertion check on
       the 2.0 database
   * - G2
     - The released tree step takes every SRAM clock pin off its net and
       hangs it on a new leaf buffer, so a gated pin would leave its gate
       (``equiv`` fails at the pin) or the gate would drive nothing.
     - serious
     - The tree step leaves a pin that is driven by a clock gate on it, and
       takes the gate's clock input off instead. After the tree the gate
       moves to its pin and hangs on the input net of the nearest ungated
       register leaf. The step checks every pin's driver and stops on a
       miss. With no gate at any pin, 1.0 to 1.2 take the released path.
     - the tree step's own query; ``make lowpower-macro-clocks`` on the
       final database; the edge counts on the final netlist
       (``make edges-netlist gate-edges-netlist``); ``equiv`` and ``rtl`` of
       txdsp-lowpower; the record rows and rebuilt views of 1.0 to 1.2 in
       the release run
   * - G3
     - A leakage step gains almost nothing: of 1.94 mW of leakage at TT,
       1.8 mW is in the SRAM views, and a swap by slack would slow the SLVT
       clock buffers.
     - minor
     - No leakage step.
     - none needed
   * - G4
     - CI cannot take a fourth release's function checks and flow within
       its 20-minute aim.
     - minor
     - CI runs 2.0's function checks and its flow to detailed placement.
       The function checks of 1.0, 1.1 and 1.2 run in their sign-off
       targets and in the release run.
     - ``.ci/run`` timed on a fresh clone
   * - G5
     - "Drop-in" claimed more than 2.0 keeps: the chains are stitched
       again, so scan_out and the chain lengths differ and 1.2's patterns
       do not apply, and the clocks' mean arrival may move.
     - minor
     - Equality with 1.2 is claimed on the functional ports with scan_en
       and scan_mode at 0. The integration notes give each clock's mean
       arrival at SS for 1.2 and 2.0, and the chain lengths.
     - the locked bench on 2.0's RTL and netlists; the 2.0 models' port
       arcs against 1.2's

The plan of release 2.1 (release 2.0 as a 28 GBd speed grade, clk_dsp at
857 ps in the same outline and pins) was reviewed in the same way before
the first layout of the grade.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A configuration file named ``txdsp.toml`` fails ``lock``. The check
       asks a configuration to include the locked limits named after its
       file as well as those named after its name, so it asks for
       ``signoff/txdsp.limits.toml`` (960 ps) beside
       ``signoff/txdsp-28g.limits.toml`` (857 ps), and the first clock
       entry that matches binds.
     - serious
     - The configuration is ``grade28/txdsp-28g.toml``, name
       ``txdsp-28g``, and includes only ``signoff/txdsp-28g.limits.toml``.
       Its ``lock`` passed 3 of 3 in the commit that added the limits.
     - ``lock`` of txdsp-28g in CI (``make grade28-function``) and in the
       release run
   * - H2
     - The starting utilization leaves about 56 um2 of synthesized area
       for all of closure. 2.0 starts at 52.7%, and the floorplan and
       utilization checks hold the start within one point of 52%, so an
       11% shorter synthesis target, duplication in synthesis or a stage of
       224 flops would make them miss.
     - serious
     - A budget of about 6,398 um2 of synthesized cells. The 857 ps target
       gave a netlist byte-equal to 2.0's, since the flow's ABC script does
       not read it. The grade maps its multiplies with Booth encoding,
       6,343.6 um2, and leaves buffering, duplication and sizing to
       placement repair. No stage was added.
     - runs grade28-1 and grade28-2; the floorplan check and the
       ``utilization`` check on the 2.1 databases in CI and the release run
   * - H3
     - The released hold ECO skips endpoints with under +100 ps of setup,
       a reserve set before its settings file is read. At 857 ps most
       multiply endpoints sit under that, so hold misses there after
       routing would stay.
     - minor
     - The reserve is an option of the ECO (``HOLD_SETUP_RESERVE_PS``),
       30 ps for the grade and unset for 1.0 to 2.0. Hold cells on paths
       under +30 ps of setup at SS are listed with the hold path that each
       one delays.
     - the 2.1 hold ECO log; ``make grade28-hold-setup``; the sign-off's
       hold at FF
   * - H4
     - The sign-off's window for registers on port paths shrinks with the
       period (5% of 857 ps, 42.9 ps, for clk_dsp, against 48.0 ps in
       2.0), and the plan budgeted only the 80 ps skew window while adding
       late capture.
     - minor
     - The window is part of the tree budget. The grade keeps 2.0's tree
       step and adds no useful skew, so the DAC, framer and scan port
       registers take none.
     - the sign-off's ``clocks`` check of txdsp-28g
   * - H5
     - The shared flow fixes the synthesis target at 960 ps and the
       functional SDC by name, so a change in place for 857 ps would
       rebuild 1.0 to 2.0 differently and fail their record and rebuilt
       checks.
     - minor
     - The functional SDC (``FUNC_SDC``), the synthesis target
       (``SYNTH_PERIOD_PS``) and the synthesis options (``SYNTH_OPTIONS``)
       are flow options that 1.0 to 2.0 leave unset. Each adds a line to its
       stage's input hash only when it is set.
     - the record rows and rebuilt views of 1.0 to 2.0 in the release run

The plan of release 3.0 (release 2.1 laid out again in the second
transmitter's outline, die 351.324 x 58.320 um) was reviewed in the same way
before its first layout, and the plan and locked limits were fixed after it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The plan's own fixes break the one-point utilization check again.
       The 3.0 core leaves 0.53 x 18,738.2 - 3,532 = 6,399 um2 for
       synthesized cells, 55 um2 over 2.1's 6,343.6 um2, while the plan
       allowed an added stage over the equalizer's products and register
       duplication in synthesis.
     - serious
     - 2.1's netlist unchanged, 52.7% at the floorplan. No stage is added,
       so the latency stays 560 cycles. Timing is closed in placement
       repair after the floorplan's figure is taken.
     - the floorplan check and the ``utilization`` check on the 3.0
       database, in CI and the release run
   * - J2
     - The floorplan check rejects any core aspect more than 0.05 from 4.5,
       so every 3.0 database would miss at 6.43, and the floorplan stage's
       hash is built from files only, so an outline option alone would not
       rebuild it.
     - serious
     - One option, ``FLOW_OUTLINE``, sets the core and die of the
       floorplan and the outline and aspect that the check expects. It adds
       a line to the floorplan stage's hash only when set. The
       specification's 3.0 section gives the outline.
     - the floorplan check on the 3.0 database and on the byte-equal 1.0
       to 2.1 databases in the release run; ``make h58-floorplan-faults``
   * - J3
     - The sign-off did not judge the outline. The locked goals only capped
       die and core area, ``[frozen]`` keeps only ports and pin order, and
       the project's check holds whatever outline its build sets.
     - serious
     - The locked limits hold the die height (58.31 to 58.33 um), the die
       area (20,480 to 20,490 um2) and the core area (at most 18,740 um2).
     - the sign-off's ``goals`` check of txdsp-h58
   * - J4
     - The setup risk had the wrong cause and was understated. On 2.1's
       worst path the derate explains at most about 25 ps of the 52.9 ps of
       skew, and the twiddle products lost at least 19 ps between two runs.
     - serious
     - The first runs split each group's skew into the tree's own skew,
       the derate below the common point and the leaf wire, and measured
       the swing between two placements. The fix was chosen from that split
       (repair to a 30 ps margin with the scan flops free to be sized). A
       leaf-cluster bound and a fanout bound were tried and dropped.
     - run measure-3.0; ``make h58-closure`` beside run closure-2.1
   * - J5
     - Each transform's 64x64 and 32x46 register files no longer share an
       x range with a 10 um channel (9.2 um left), and the pilot RAM's pin
       channel pushes the feedback FIFO into its band.
     - minor
     - Stated in the plan's height risks. The floorplan script moves each
       32x46 file east of its 64x64 file and the FIFO east of the channel.
     - the floorplan check and the 3.0 picture
   * - J6
     - With 2.1's flow out of CI, a change to the shared scripts reaches
       1.0 to 2.1 only in the release run.
     - minor
     - Each change to a shared script was checked against 2.1's stage
       outputs before it landed (run h58-1's record), and CI stays within
       20 minutes on a fresh clone.
     - the release run's byte-equal databases of 1.0 to 2.1, and CI's time
