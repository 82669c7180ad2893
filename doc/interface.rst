Rathlin-TXDSP interface
=======================

This document gives what is seen at the ports and registers of ``txdsp``. The
formats of header words, feedback messages and pilot RAM words, and the
arithmetic behind the DAC codes, are in :doc:`specification`.

It covers releases 1.0, 1.1, 1.2 and 2.0. Release 1.1 adds a polarity
inversion of each DAC tributary, and it differs from 1.0 only in the SKEW and
ID registers and in the codes of an inverted tributary. Release 1.2 adds a
swap-done flag to SWAP_STATUS, and it differs from 1.1 only in the SWAP_STATUS
and ID registers. Release 2.0 is 1.2 laid out again with gated SRAM clocks.
Its ports and registers are 1.2's, ID included, and it differs from 1.2 only
in the scan chains. Those places are marked 1.1, 1.2 or 2.0 below, and
everything else holds for every release. The ports are the same in all four.

Ports
-----

Every input is driven by BUFx4_ASAP7_75t_R and every output loads 10 fF. The
budget is the share of the clock period taken outside the block.

===============  =====  ====  =========  ======  ===================================
port             dir    bits  clock      budget  meaning
===============  =====  ====  =========  ======  ===================================
clk_dsp          in     1                        1.0417 GHz, north edge middle
clk_half         in     1                        clk_dsp / 2, phase-aligned
clk_rx           in     1                        781.25 MHz, asynchronous, west edge
clk_apb          in     1                        100 MHz, asynchronous, east edge
rst_dsp_n        in     1     async              clk_dsp domain reset, active low
rst_half_n       in     1     async              clk_half domain reset
rst_rx_n         in     1     async              clk_rx domain reset
rst_apb_n        in     1     async              clk_apb domain reset
fr_valid         in     1     clk_half   45%     framer word valid
fr_first         in     1     clk_half   45%     word is a block's first header word
fr_data          in     16    clk_half   45%     framer word
fr_ready         out    1     clk_half   45%     word accepted when high with fr_valid
fb_valid         in     1     clk_rx     40%     feedback message valid, no flow control
fb_data          in     32    clk_rx     40%     feedback message
apb_psel         in     1     clk_apb    40%     APB select
apb_penable      in     1     clk_apb    40%     APB access phase
apb_pwrite       in     1     clk_apb    40%     APB write
apb_paddr        in     12    clk_apb    40%     byte address, bits [1:0] ignored
apb_pwdata       in     32    clk_apb    40%     write data
apb_prdata       out    32    clk_apb    40%     read data, valid with apb_pready
apb_pready       out    1     clk_apb    40%     transfer completes
apb_pslverr      out    1     clk_apb    40%     transfer failed, valid with apb_pready
dac_valid        out    1     clk_dsp    50%     codes and tag are valid
dac_xi           out    8     clk_dsp    50%     X in-phase code, two's complement
dac_xq           out    8     clk_dsp    50%     X quadrature code
dac_yi           out    8     clk_dsp    50%     Y in-phase code
dac_yq           out    8     clk_dsp    50%     Y quadrature code
dac_tag          out    12    clk_dsp    50%     low 12 bits of the block number
scan_en          in     1     all        40%     scan shift enable, also clock gates' test enable
scan_mode        in     1     all        40%     test mode, bypasses reset synchronizers
scan_in          in     8     per chain  40%     chain inputs
scan_out         out    8     per chain  40%     chain outputs
===============  =====  ====  =========  ======  ===================================

Scan chains 0 to 4 are in clk_dsp, 5 in clk_half, 6 in clk_rx and 7 in
clk_apb. In the functional mode ``scan_en`` and ``scan_mode`` are 0.

With ``scan_en`` and ``scan_mode`` at 0, every port of 2.0 other than
``scan_out`` carries in every cycle the same value as in 1.2 for the same
inputs. 2.0's chains are stitched again and hold the swap-done flag as well,
so its chain lengths and ``scan_out`` differ, and 1.2's test patterns do not
apply to it. The chain lengths, in flops, are:

=====  ========  ==========================  ===============================
chain  clock     1.2 (run release-1.2)       2.0 (run lowpower-3)
=====  ========  ==========================  ===============================
0      clk_dsp   1,095                       1,097
1      clk_dsp   1,099                       1,097
2      clk_dsp   1,096                       1,097
3      clk_dsp   1,099                       1,097
4      clk_dsp   1,096                       1,098
5      clk_half  381                         381
6      clk_rx    96                          96
7      clk_apb   123                         123
=====  ========  ==========================  ===============================

Framer port
~~~~~~~~~~~

A word is accepted at a rising clk_half edge with ``fr_valid`` and
``fr_ready`` both high. ``fr_ready`` may fall while ``fr_valid`` is high, and
``fr_valid`` may fall at any time, so the framer may pause between any two
words. ``fr_ready`` is low while rst_half_n or rst_dsp_n is asserted, from the
edge at which the reset asserts. After either reset is released, ``fr_ready``
stays low until the third clk_half edge, so the first word is accepted at the
fourth edge at the earliest.

``fr_ready`` is low in three cases: while the mapper reads the pilot map and
writes the non-data slot pairs after H0 (3 + N cycles for N non-data pairs),
for one cycle after each data word (whose two slot pairs take two cycles to
write, and also after a last word that carries one pair), and while the next
word is a block's last word and fewer than 64 clk_half cycles have passed
since the previous block's last word was accepted.

Feedback port
~~~~~~~~~~~~~

A message is taken at every rising clk_rx edge with ``fb_valid`` high. There
is no flow control. Messages taken while rst_rx_n or rst_dsp_n holds the FIFO's
write side, which lasts until the fourth clk_rx edge after the release, are
dropped without being counted.

APB port
~~~~~~~~

The port follows APB3. A transfer is a setup cycle (``apb_psel`` high,
``apb_penable`` low) and then access cycles (both high) until ``apb_pready``
is high. Registers of the clk_apb domain complete in the first access cycle.
Registers and memory of the other domains are reached through a request and
acknowledge handshake, and complete after several clk_apb cycles, with the
domain's clock running.

A transfer completes with ``apb_pslverr`` high, without effect and with read
data 0, when its address is not in the map below, or when the target domain is
seen in reset at the start. A transfer to a domain that enters reset while the
transfer waits also ends with ``apb_pslverr``, and what its write does is
given under Register handshakes and resets. The APB side sees a domain's reset
through the domain's reset synchronizer and two more flip-flops on clk_apb. It
sees an assertion from the second clk_apb edge after it: a waiting transfer
ends with ``apb_pslverr`` at the fourth edge at the latest, one that the
domain has already acknowledged can complete without error up to then, and
RESET_STATUS shows the reset in a read whose setup is sampled from the third
edge on. A domain counts as in reset until up to 10 clk_apb cycles after its
reset port is released. An access in that window, such as one in the first
clk_apb cycle after the release, completes with ``apb_pslverr``, and later ones
are served. RESET_STATUS shows the same window. Writes to
read-only registers are ignored without an error.

DAC port
~~~~~~~~

Each block gives 48 consecutive cycles with ``dac_valid`` high. The codes and
tag are 0 whenever ``dac_valid`` is low.

In 1.1 a tributary whose invert bit is set in SKEW drives the bitwise
complement of its 1.0 code in all 48 valid cycles of the block, as
:doc:`specification` explains under Polarity. Its code is still 0 while
``dac_valid`` is low, and ``dac_valid`` and ``dac_tag`` do not depend on the
invert bits. With every invert bit 0, each port of 1.1 carries the same value
as in 1.0 in every cycle, apart from ``apb_prdata`` on a read of ID.

Register map
------------

Addresses are byte offsets. All registers are 32 bits, and fields not listed
read as 0.

======  ===============  ========  ======  ==========================================
offset  name             domain    access  fields
======  ===============  ========  ======  ==========================================
0x000   ID               clk_apb   RO      [31:16] 0x5458, [15:8] release (0x01
                                           in 1.0, 0x02 in 1.1, 0x03 in 1.2
                                           and 2.0), [7:0] W
0x004   RESET_STATUS     clk_apb   RO      [0] clk_half registers in reset (rst_half_n
                                           or rst_dsp_n), [1] clk_dsp registers in
                                           reset (rst_dsp_n), [2] clk_rx registers in
                                           reset (rst_rx_n or rst_dsp_n)
0x100   FRAMER_ERRORS    clk_half  RO/WC   [15:0] framer error count, saturating
0x104   BLOCK_COUNT      clk_half  RO      [15:0] blocks whose last word was accepted since
                                           reset, wrapping (abandoned blocks not counted)
0x200   SKEW             clk_dsp   RW      [2:0] xi, [6:4] xq, [10:8] yi,
                                           [14:12] yq delay, and in 1.1 [3] xi,
                                           [7] xq, [11] yi, [15] yq invert
0x204   ARM              clk_dsp   RW      write: [15:0] block number a, [16] bank t,
                                           [31] cancel; read: [15:0] a, [16] t of the
                                           armed swap or the last one armed,
                                           [31] armed
0x208   SWAP_STATUS      clk_dsp   RO      [0] a bank is active, [1] active bank
                                           (0 while none is active),
                                           [2] bank 0 loaded, [3] bank 1 loaded,
                                           [4] swap armed, [5] last arm refused as late,
                                           [6] last arm refused as unloaded,
                                           in 1.2 [7] swap done (cleared by any
                                           write), [31:16] block number of the last
                                           swap
0x20C   LAST_BLOCK       clk_dsp   RO      [15:0] b_last, [16] a block has been seen
0x210   DROP_ACTIVE      clk_dsp   RO/WC   [15:0] messages dropped for their bank
0x214   DROP_SEQUENCE    clk_dsp   RO/WC   [15:0] messages dropped out of sequence
0x300   FIFO_OVERFLOW    clk_rx    RO/WC   [15:0] messages lost to a full FIFO,
                                           saturating,
                                           [31] a message has been lost
0x400   PILOT_RAM        clk_half  RW      word (offset - 0x400) / 4 of the pilot RAM,
to                                         through 0x7FC
0x7FC
======  ===============  ========  ======  ==========================================

RO/WC registers are cleared by any write. Every register of a domain is
cleared by that domain's reset, except the pilot RAM, whose contents are
undefined after power-up and kept through every reset.

Software tells the releases apart by ID [15:8], except 1.2 and 2.0, which
have the same registers and the same ID. The chip's own revision register
tells those two layouts apart. In 1.0, bits 3, 7, 11 and 15
of SKEW are ignored and read as 0. In 1.1 they read back as written, and
rst_dsp_n clears them with the delays. Software that wrote ones to those bits
under 1.0 will invert the matching tributaries under 1.1. For example, 0xFFFF
sets every delay to 7 in 1.0 but also inverts all four tributaries in 1.1, so
such software must write 0x7777 instead.

In 1.2, SWAP_STATUS [7] is set in the clk_dsp cycle in which an armed swap
takes effect, which is also the cycle that records the block number in
[31:16]. It stays set through later blocks until software writes SWAP_STATUS.
Any write clears it, whatever the data, and leaves the other bits of the
register as they are, since they stay read-only. rst_dsp_n clears it, and
rst_half_n, rst_rx_n and rst_apb_n alone leave it. A cancel, a refused arm and
an arm whose block has not yet reached the equalizer do not set it. Software
that arms a swap clears the flag first, then reads SWAP_STATUS until bit 7 is
set, which tells it that this swap took place even when the 16-bit block
number has wrapped or an earlier arm at the same number was cancelled. In 1.0
and 1.1 bit 7 reads as 0 and a write to SWAP_STATUS is ignored.

With the flag unread and SWAP_STATUS never written, each port of 1.2 carries
the same value as in 1.1 in every cycle, apart from ``apb_prdata`` on a read
of ID or on a read of SWAP_STATUS after a swap.

Where requests meet
-------------------

Pilot RAM, APB and mapper
  The pilot RAM has one port. The mapper reads it while it writes a block's
  non-data slot pairs, and an APB access waits for a clk_half cycle in which
  the mapper does not read. Each mapper read sees a whole word, either before
  or after an APB write to it. The order between the two is free, so software
  changes pilot or preamble words only while no block that uses them is sent.

Shadow-bank writes around a swap
  A message is judged against the bank state at the start of the clk_dsp cycle
  in which it leaves the FIFO. A swap at a block's first bin takes effect for
  later messages. An arm and an update start for the same bank in the same
  cycle refuse the arm. Messages for a bank with an armed swap are dropped, so
  no write reaches a bank between its arming and its activation.

FIFO full
  A message that finds the FIFO full is lost and counted, and the overflow flag
  is set. Messages already in the FIFO are kept.

Assembly buffer ownership
  The mapper owns a buffer from H0 until the block's slot starts, and the
  clk_dsp side owns it for the 128 cycles of the slot. With the pacing rule
  neither waits for the other.

Same-address read and write in a delay-line macro
  The transforms read each delay-line macro one address ahead of where they
  write, so the two ports never meet on one address. The macro models return
  unknown data if they do.

Half-entry writes in the reorder
  Each bin is written into its half of an entry by the write mask, leaving the
  other half unchanged. A block's entries are read only after all its bins are
  written, and the next block's writes go to the other half of the macro.

Register handshakes and resets
  A transfer to a domain that enters reset before the transfer completes ends
  with ``apb_pslverr``, and a write that it carried may or may not take
  effect. The request of a transfer that ended this way stays raised, and it is served
  once the domain leaves reset, so its write (a clear, an ARM or a pilot word)
  can still take effect after the reset. The next transfer to that domain waits
  for that handshake to finish. After rst_apb_n is released, no transfer
  completes before the fourth clk_apb edge; a transfer whose setup is sampled
  at the first, second or third edge completes at the fourth edge at the
  earliest.

Swap against a write to SWAP_STATUS (release 1.2)
  A swap sets bit 7 and a write to SWAP_STATUS clears it. When both take
  effect in the same clk_dsp cycle, the flag is left set, so that no swap is
  lost. This is the rule of a count that is cleared in the cycle in which it
  would increment. A write that takes effect one cycle after the swap clears
  the flag, and the block number in [31:16] still shows the swap. The clear
  acts in the clk_dsp cycle in which the register block takes the write,
  whereas an ARM write reaches the bank state one cycle after it is taken. So
  a SWAP_STATUS write meets a swap when it is taken one cycle later than the
  first ARM write that is checked after that swap.

SKEW writes and block reads
  The output stage takes the four delays, and in 1.1 the four invert bits,
  from SKEW in the cycle in which a block's read starts, and holds them for
  the whole block. A SKEW write applies from the first block whose read starts
  after the write has completed. A block whose read starts while the write is
  in progress gets either the old or the new value, and takes every field from
  that one value, so no block mixes two settings.
