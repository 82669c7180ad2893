Runs
====

One row per run that decided something. Setup is at SS in the functional
mode with 5% OCV and the specification's uncertainty, hold at FF, or at the
worst corner where the sign-off command timed all three. Placement
rows use ideal clocks and estimated parasitics; rows that reached GDS give
the sign-off command's own figures, with extracted parasitics. Cell counts leave out taps and fill,
as the sign-off command's ``placed_cells`` does, and include the 14 macros.

.. list-table::
   :header-rows: 1

   * - run
     - W
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS / TNS (ps)
     - overflow
     - DRC
     - std-cell area (um2)
     - cells
     - record
   * - synth-w12
     - 12
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,321
     - 50,664
     - :doc:`synth-w12`
   * - place-w12
     - 12
     - detailed placement
     - +46.1
     - 0
     - -11.3 / -1,026
     - 0
     - not run
     - 6,788
     - 49,168
     - :doc:`place-w12`
   * - place-w11
     - 11
     - detailed placement
     - +36.2
     - 0
     - -10.8 / -1,114
     - 0
     - not run
     - 6,326
     - 45,331
     - :doc:`place-w11`
   * - route-1
     - 12
     - GDS, whole sign-off run
     - +31.3
     - 0
     - +2.4 / 0
     - 0
     - 158
     - 6,942
     - 50,981
     - :doc:`route-1`
   * - route-2
     - 12
     - GDS, whole sign-off run
     - +31.6
     - 0
     - +0.4 / 0
     - 0
     - 0
     - 7,043
     - 
     - :doc:`route-2`
   * - final-a
     - 12
     - GDS, whole sign-off run
     - +32.9
     - 0
     - +1.4 / 0
     - 0
     - 0
     - 7,008
     - 51,118
     - :doc:`final-a`
   * - final-b
     - 12
     - GDS, whole sign-off run
     - +34.6
     - 0
     - -3.7 / -4.0
     - 0
     - 0
     - 7,009
     - 51,131
     - :doc:`final-b`
   * - eco-1
     - 12
     - GDS, hold ECO, whole sign-off run
     - +34.6
     - 0
     - -0.3 / -0.3
     - 0
     - 0
     - 7,012
     - 51,179
     - :doc:`eco-1`
   * - eco-2
     - 12
     - GDS, hold ECO, whole sign-off run: PASS
     - +34.5
     - 0
     - +7.8 / 0
     - 0
     - 0
     - 7,013
     - 51,205
     - :doc:`eco-2`
   * - clean-1
     - 12
     - make signoff from a fresh clone: PASS
     - +34.5
     - 0
     - +7.8 / 0
     - 0
     - 0
     - 7,013
     - 51,205
     - :doc:`clean-1`
   * - clean-2
     - 12
     - make signoff from a fresh clone with faults judged: PASS; views built and read back
     - +34.5
     - 0
     - +7.8 / 0
     - 0
     - 0
     - 7,013
     - 51,205
     - :doc:`clean-2`
   * - release-1.0
     - 12
     - make signoff from a fresh clone at the release bars: PASS; views rebuilt equal and read back
     - +34.5
     - 0
     - +7.8 / 0
     - 0
     - 0
     - 7,013
     - 51,205
     - :doc:`release-1.0`
   * - polarity-1
     - 12
     - ECO of release 1.1 on the 1.0 database, sign-off of txdsp-polarity: FAIL (open nets, slew), fixed in four rounds
     - +34.4
     - 0
     - +8.0 / 0
     - 0
     - 0
     - 7,095
     - 51,950
     - :doc:`polarity-1`
   * - release-1.1
     - 12
     - make signoff and make eco-signoff from one clone at the release bars: PASS for txdsp and txdsp-polarity
     - +34.7
     - 0
     - +8.0 / 0
     - 0
     - 0
     - 7,095
     - 51,950
     - :doc:`release-1.1`
   * - swapdone-1
     - 12
     - 1.2 ECO database and its sign-off: FAIL (equiv, rtl at u_regs.prdata[8]); the plan stage gained its proof
     - +34.7
     - 0
     - +8.0 / 0
     - 0
     - 0
     - 7,096
     - 51,950
     - :doc:`swapdone-1`
   * - keep-wires-1
     - 12
     - ECO route of 1.2 with the touched nets' wires left in place: 483 of 1,438 segments kept against 409; not adopted
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 
     - :doc:`keep-wires-1`
   * - release-1.2
     - 12
     - make -j3 release from one clone at 29ca650: SIGNOFF PASS for txdsp, txdsp-polarity and txdsp-swapdone at the release bars
     - +34.7
     - 0
     - +8.0 / 0
     - 0
     - 0
     - 7,096
     - 51,950
     - :doc:`release-1.2`
   * - gate-budget
     - 12
     - the SRAM clock gate timed into its pin from the kit's Liberty at SS, TT and FF: ICGx5_ASAP7_75t_SL chosen
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`gate-budget`
   * - measure-1.2
     - 12
     - duty of every SRAM port on the 1.2 RTL and 1.2's power by group: ideal 106.20 mW against 138.45 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`measure-1.2`
   * - lowpower-1
     - 12
     - first 2.0 flow and sign-off: all checks passed but rebuilt and record (nothing committed yet); hold +5.5 ps under the +8.0 ps target
     - +25.4
     - 0
     - +5.5 / 0
     - 0
     - 0
     - 7,150
     - 52,530
     - :doc:`lowpower-1`
   * - lowpower-2
     - 12
     - 2.0 hold ECO with a shared delay cell: slew 0.348 ns at SS over the limit, run stopped
     - +25.4
     - 0
     - 
     - 0
     - 0
     - 
     - 
     - :doc:`lowpower-2`
   * - lowpower-3
     - 12
     - 2.0 with a delay cell for each load at risk: SIGNOFF PASS txdsp-lowpower, 104.15 mW, record rows written
     - +25.4
     - 0
     - +8.0 / 0
     - 0
     - 0
     - 7,150
     - 52,531
     - :doc:`lowpower-3`
   * - gate-edges
     - 12
     - edge counts at every SRAM clock pin and clock gate on the 2.0 RTL and netlist, and on the two surviving gate mutants as patches
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`gate-edges`
   * - release-2.0-a
     - 12
     - make -j4 release from one clone at 8d31543: SIGNOFF PASS for txdsp, txdsp-polarity, txdsp-swapdone and txdsp-lowpower; exit 2, 2.0's reports raced its sign-off and its damaged-input runs did not start
     - +25.4
     - 0
     - +8.0 / 0
     - 0
     - 0
     - 7,150
     - 52,531
     - :doc:`release-2.0-a`
   * - release-2.0-b
     - 12
     - make -j4 release from one clone at 3e98f30: SIGNOFF PASS for all four configurations; exit 2, two damaged-input runs of 2.0's edge count collided in a shared source stamp
     - +25.4
     - 0
     - +8.0 / 0
     - 0
     - 0
     - 7,150
     - 52,531
     - :doc:`release-2.0-b`
   * - release-2.0-c
     - 12
     - make -j4 release from one clone at ef2c0a8: exit 0 and SIGNOFF PASS for all four configurations, but the clone stood where the sign-off command found no locked copies, so lock was not applicable; not the release run
     - +25.4
     - 0
     - +8.0 / 0
     - 0
     - 0
     - 7,150
     - 52,531
     - :doc:`release-2.0-c`
   * - release-2.0
     - 12
     - make -j4 release from one clone at ef2c0a8: exit 0 in 1 h 54 min, SIGNOFF PASS for txdsp, txdsp-polarity, txdsp-swapdone and txdsp-lowpower with lock passed, every own check, read-back and damaged-input run passed; the release run of 2.0
     - +25.4
     - 0
     - +8.0 / 0
     - 0
     - 0
     - 7,150
     - 52,531
     - :doc:`release-2.0`
   * - measure-2.1
     - 12
     - the 2.0 layout timed at 857 ps (STA only): 138 failing endpoints, all in the equalizer and forward-transform multiplies
     - -74.5
     - -4,332.2
     - +8.05 / 0
     - 
     - 
     - 
     - 
     - :doc:`measure-2.1`
   * - grade28-1
     - 12
     - the 2.0 flow at 857 ps, stopped after global routing
     - -55.8
     - -784.4
     - 
     - 0
     - 
     - 
     - 
     - :doc:`grade28-1`
   * - grade28-2
     - 12
     - Booth-encoded multiplies, routed and signed off with --record: VDD drop 3.05% and a floorplan-check miss
     - +21.8
     - 0
     - +7.998 / 0
     - 0
     - 0
     - 7,175
     - 52,973
     - :doc:`grade28-2`
   * - edges-2.1
     - 12
     - edge counts over the bank-1 case and the saturation case, with their faults, on the 2.1 RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`edges-2.1`
   * - grade28-4
     - 12
     - M7 straps over the narrow register files, mask buffers at their pin side, hold ECO margin 9 ps: SIGNOFF PASS with --record
     - +10.6
     - 0
     - +8.47 / 0
     - 0
     - 0
     - 7,179
     - 53,043
     - :doc:`grade28-4`
   * - closure-2.1
     - 12
     - the 2.1 layout timed at 857 ps against its sign-off, endpoint groups under +30 ps with their causes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure-2.1`
   * - release-2.1
     - 12
     - make -j4 release from one clone at 586b98b: exit 0 in 2 h 19 min, SIGNOFF PASS for txdsp, txdsp-polarity, txdsp-swapdone, txdsp-lowpower and txdsp-28g with lock passed, every own check, read-back and damaged-input run passed; the release run of 2.1
     - +10.6
     - 0
     - +8.47 / 0
     - 0
     - 0
     - 7,179
     - 53,043
     - :doc:`release-2.1`
   * - measure-3.0
     - 12
     - 2.1's netlist and settings in the 3.0 outline, to the tree (runs A and B), and tree-stage trials E1 to E3: repair to a 30 ps margin kept
     - +10.3
     - 0
     - +8.02 / 0
     - 0
     - not run
     - 
     - 
     - :doc:`measure-3.0`
   * - h58-1
     - 12
     - E1's settings to GDS, sign-off: floorplan-check miss at equalizer bank 1, hold under +8 ps, two slew misses; shared scripts checked against release-2.1
     - +29.9
     - 0
     - +6.87 / 0
     - 0
     - 0
     - 7,211
     - 
     - :doc:`h58-1`
   * - h58-2
     - 12
     - cells behind the SRAMs moved to their pin side, setup ECO of SLVT swaps, hold margin 11 ps with padded delay cells, slew and clock-leaf repair in the ECO: SIGNOFF PASS with --record
     - +21.1
     - 0
     - +8.30 / 0
     - 0
     - 0
     - 7,233
     - 53,742
     - :doc:`h58-2`
