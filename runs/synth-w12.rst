synth-w12: first synthesis of the full design
==============================================

Yosys with read_slang, flat, mapped at SS with LVT first and RVT and SLVT
available, no adder map, DFFHQx4 barred because it has no scan twin. The
transform word was the planned 12 bits. The run took 141 s.

Cells by unit, counted by instance name after flattening
(``build/flow/reports/synth_units.tsv``):

============  =======  ========
unit          cells    um2
============  =======  ========
fft           14,651   1,789.7
ifft          13,876   1,721.4
equalizer     13,858   1,753.2
mapper        2,000    247.8
output_stage  1,723    222.5
feedback      1,578    199.1
reorder       877      123.1
assembly      706      90.0
regs          595      76.7
regs_dsp      413      50.2
regs_half     211      26.0
regs_rx       98       11.7
reset_sync    63       8.4
top           15       0.9
total         50,664   6,320.7
============  =======  ========

The two transforms and the equalizer hold 83% of the cells. Each transform
has 720 flip-flops of short delay lines and two W x (W + 1) twiddle
multipliers, and the equalizer has eight W x 16 multipliers split into byte
products. 900 of the cells are tie cells, most of them on the unused data
and mask pins of the SRAMs.

At 52% utilization the core is (6,320.7 + 3,532) / 0.52 = 18,950 um2, which
the floorplan script snaps to 291.60 x 64.80 um.
