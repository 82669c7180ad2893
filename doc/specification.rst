Rathlin-TXDSP specification
===========================

Rathlin-TXDSP (level ``txdsp``) is one of the 64 transmit engines of a 100G
coherent ONU. Each engine takes every 64th overlap-save block of the 25 GBd
stream as 16-QAM symbol words from the framer, codes symbol pairs across the X
and Y polarizations (Alamouti), inserts pilots and the burst preamble,
transforms each 64-point block, applies one widely-linear multiply per bin,
transforms back, discards the overlap and drives four 8-bit DAC codes. It is
one flat hard block in ASAP7 at 1.0417 GHz, with 14 SRAM macros and about
50,000 placed cells.

Release 1.1 adds one function to release 1.0, a polarity inversion of each DAC
tributary that software sets in the SKEW register (see `Polarity (release
1.1)`_). It is made as a functional ECO on the 1.0 layout, and the same ECO
places spare cells for later metal-only changes (see `Spare cells (releases
1.1 and 2.0)`_). Release 1.2 adds one function to release 1.1, a sticky
swap-done flag in SWAP_STATUS (see `Swap done (release 1.2)`_), made as a
metal-only ECO on the 1.1 layout from those spare cells.

Release 2.0 keeps the function of 1.2 and lowers the power. Each SRAM clock
pin whose port has idle cycles gets a clock gate of its own (see `SRAM clock
gates (release 2.0)`_), and the block is laid out again from its RTL inside
the 1.2 outline and pins. The swap-done flag is then an ordinary scan flop,
and the spare cells are placed again in the new layout.
Everything else in this document holds for every release, and what holds for
1.1, 1.2 or 2.0 alone is marked.

Release 2.1 is the 28 GBd speed grade of 2.0, the same design laid out again
for a faster clk_dsp and clk_half (see `28 GBd grade (release 2.1)`_).
Its clocks, budgets and bounds are given in that section, and where another
section gives a period or a figure derived from one, it is 2.0's.

Release 3.0 is release 2.1 laid out again in the lower, longer outline of
the family's second transmitter (see `Second transmitter's outline (release
3.0)`_). Its function, clocks and ports are those of 2.1, and where another
section gives the outline, it is that of 1.0 to 2.1.

This document is the plan of record. The ports and registers are in
:doc:`interface`, and the review findings and their tests are in
:doc:`design_review`. Where a number below is needed by the testbench or the
reference model, it is given once, here or in the interface document.

Rates and blocks
----------------

A block has 64 slots per polarization. The first 16 slots are overlap, which
repeat the last 16 new slots of the previous block of the stream, and the
other 48 are new. The previous block went to another engine, so the framer
delivers all 64 slots of every block and the engine keeps no history between
blocks.

Slots are handled in slot pairs (slots 2j and 2j+1, j = 0 to 31). Slot pairs 0
to 7 are the overlap section and 8 to 31 the new section. Each section has a
kind, given by the block header:

====  ==========  ============================================================
code  kind        contents of each slot pair of the section
====  ==========  ============================================================
0     data        framer symbols, except where the pilot map marks a pilot
1     preamble    symbols from the preamble table of the pilot RAM
2     idle        zero samples
3     idle        reserved code, handled as idle
====  ==========  ============================================================

A 16-QAM symbol is a 4-bit code. Bits [1:0] give the in-phase level and bits
[3:2] the quadrature level, Gray coded: 00 is -3, 01 is -1, 11 is +1 and 10 is
+3. A slot pair is coded from two symbols s1 and s2 (Alamouti across the
polarizations):

========  ============  ============
slot      X             Y
========  ============  ============
2j        s1            s2
2j+1      -conj(s2)     conj(s1)
========  ============  ============

A symbol pair byte holds s1 in bits [3:0] and s2 in bits [7:4]. A framer data
word holds two symbol pairs, the earlier slot pair in bits [7:0].

Samples enter the transform as W-bit signed integers per component, where a
level L becomes L x 7 x 2^(W-6). At W = 12 the levels are -1344, -448, 448
and 1344. The largest modulus (3 x 7 x 2^(W-6) x sqrt 2) stays below 2^(W-1),
so the forward transform cannot overflow.

Header and data words
~~~~~~~~~~~~~~~~~~~~~

Each block is sent as two header words and then its data words. The first
header word (H0) is marked by ``fr_first``:

=========  ==================================================================
H0 bits    field
=========  ==================================================================
[1:0]      kind of the overlap section
[3:2]      kind of the new section
[9:4]      preamble block index p (0 to 63)
[15:10]    reserved, ignored
=========  ==================================================================

The second header word (H1) is the 16-bit block number. ``dac_tag`` carries
its low 12 bits, and the coefficient swap compares all 16 (see `Coefficient
updates and swaps`_). The block number is in a word of its own because the
three header fields and a number wide enough to arm a swap well ahead do not
fit in 16 bits.

A data slot pair is one whose section kind is data and whose bit in the pilot
map is clear. With D data slot pairs in the block, the framer sends
ceil(D/2) data words after H1, and the block takes 2 + ceil(D/2) words. When D
is odd, bits [15:8] of the last word are ignored. Data words fill the data
slot pairs in increasing j. For example, with an all-data block and pilots at
slot pairs 4 and 28, D is 30 and the block is 17 words long.

The pilot RAM
~~~~~~~~~~~~~

The pilot RAM (fakeram7_256x32) holds the pilot map, the pilot symbols and the
preamble table. Byte b of a word is bits [8b+7:8b].

=============  ==============================================================
word           contents
=============  ==============================================================
0              pilot map: bit j set means slot pair j is a pilot in a data section
1 to 8         pilot symbols: slot pair j is byte (j mod 4) of word 1 + j/4
9 to 13        unused
14 to 255      preamble table
=============  ==============================================================

The preamble is stored as one stream of slot pairs, so that a preamble
section of any block is read from the same table. Slot pair j of a block with
preamble index p reads preamble position q = 24p + j - 8, which is byte (j mod
4) of word (14 + 6p + j/4) mod 256. The new section of preamble block p is
positions 24p to 24p + 23, and its overlap section is the 8 positions before
them, which are the end of preamble block p - 1. The first data block after a
preamble of P blocks sends overlap kind preamble with p = P, so its overlap
repeats the end of the last preamble block. Words 14 and 15 are the overlap of
preamble block 0. The table holds up to 39 preamble blocks (p = 0 to 38, and 39
for the following block's overlap). Larger indices are accepted, and their
addresses wrap into the other words of the RAM.

Pilots in the overlap section must be consistent with the stream: bits 0 to 7
of the pilot map must equal bits 24 to 31, and the pilot symbols likewise.
This is a rule for software, and the engine does not check it.

Pacing
~~~~~~

The block slot is 128 clk_dsp cycles (64 clk_half cycles). 64 engines that
each emit 48 samples per 122.9 ns make 25 GS/s per tributary. The engine paces
its own framer port: a block's last word is accepted no sooner than 64 clk_half
cycles after the previous block's last word, and the block's slot starts a
fixed number of cycles after its last word. The first block after a reset has
no previous block and is not held.

A framer that runs ahead is held back by ``fr_ready``, and a framer that
pauses delays only its own block. Because the slot starts a fixed time after
the last word, the latency from the last word to the first sample out is the
same for every block, and the same in every engine, within the limit of 640
clk_dsp cycles (see `Latency`_).

The mapper
----------

The mapper runs on clk_half. It takes one word per accepted cycle
(``fr_valid`` and ``fr_ready`` both high) and writes one slot pair per cycle
into each polarization's assembly buffer. A block is handled in this order:

1. H0 is accepted. A word with ``fr_first`` low while H0 is expected is
   accepted and dropped, and the framer error count increments. This is also
   how the mapper recovers after its reset: it drops words until ``fr_first``.
2. The pilot map is read from the pilot RAM, in three cycles, and then the
   non-data slot pairs (idle, preamble and pilot) are written, one per cycle
   in increasing j, with ``fr_ready`` low throughout. Pilot and preamble
   symbols are read from the pilot RAM.
3. H1 is accepted.
4. Data words are accepted and each one's one or two slot pairs are written.

A word with ``fr_first`` high that arrives where H1 or a data word is expected
abandons the block in progress: the word is taken as the next block's H0 and
the framer error count increments. The abandoned block's buffer is reused, and
every slot pair of the new block is rewritten.

The last word of a block (H1 when D = 0) is accepted only after the pacing
interval has passed. A block takes at most 2 + 3 + 32 + 1 = 38 cycles of
mapper work, well inside its 64-cycle slot.

The assembly
------------

The assembly keeps four block buffers in each polarization's two-clock
fakeregfile_128x64. An entry is one slot pair: sample 2j in bits [31:0] and
2j+1 in [63:32], each with its in-phase part in the lower 16 bits, sign
extended from W bits. Buffer i holds entries 32i to 32i + 31, and block n of the
engine's count since reset uses buffer n mod 4.

A buffer belongs to the mapper from the acceptance of its block's H0 until the
slot starts, and to the clk_dsp read side for the 128 cycles of the slot. With
the pacing above at most three buffers are in use at once, so the mapper never
waits for one. The read side presents the block to the forward transform in
natural order, X and Y interleaved (X0, Y0, X1, Y1, ...), one sample per
clk_dsp cycle for 128 cycles.

The transforms
--------------

Both transforms are 64-point radix-2^2 single-path delay feedback pipelines
carrying X and Y interleaved, so their delay lines are 64, 32, 16, 8, 4 and 2
samples long. The 64 and 32 lines are two-clock macros (fakeregfile_64x64 and
fakeregfile_32x46, both ports on clk_dsp) and the rest are flip-flops. Each
transform takes its input in natural order and gives its output in
bit-reversed order: output position m (0 to 63) is bin (or sample) rev6(m),
the 6-bit reversal of m. The blocks of a stream may follow each other directly
or with any gap, and each block is transformed on its own.

Arithmetic
~~~~~~~~~~

All values are W-bit two's complement integers per component. Every result is
wrapped to W bits (the low W bits are kept), so an overflow wraps rather than
saturates. Scaling by one half rounds half up: h(x) = floor((x + 1) / 2).

The pipeline is three stage pairs, p = 0, 1 and 2, on groups of N_p = 64, 16
and 4 points. Within a group, index m is written as m = a N_p/2 + b N_p/4 + c,
with a and b each 0 or 1 and c from 0 to N_p/4 - 1. A stage pair does:

1. BF2I: for each b and c, with s = x(0,b,c) and t = x(1,b,c):
   y(0,b,c) = S(s + t) and y(1,b,c) = S(s - t).
2. The trivial rotation: y(1,1,c) is multiplied by -j in the forward
   transform, (re, im) becomes (im, -re), and by +j in the inverse one,
   (re, im) becomes (-im, re). The negated part is wrapped like every other
   result, so -(-2^(W-1)) stays -2^(W-1).
3. BF2II: for each a and c, with s = y(a,0,c) and t = y(a,1,c):
   z(a,0,c) = S2(s + t) and z(a,1,c) = S2(s - t).
4. The twiddle, for p = 0 and 1: z(a,b,c) is multiplied by
   T(e) with e = c(a + 2b) for p = 0 and e = 4c(a + 2b) for p = 1.

After stage pair p, the groups of the next pair are the runs of N_p/4
consecutive indices. S and S2 are the scalings:

==========  =====================  ==============================
transform   S (BF2I)               S2 (BF2II)
==========  =====================  ==============================
forward     h, on each component   h, on each component
inverse     h, on each component   none (plain sum and difference)
==========  =====================  ==============================

The forward transform scales by 1/64 in all and cannot overflow on mapped
symbols. The inverse transform scales by 1/8, so that a block passed through
unchanged leaves it at 1/8 of its input level and the output keeps enough
bits. The coefficients must keep the inverse transform's input small enough
not to wrap, which is a system rule.

Twiddles
~~~~~~~~

For e from 0 to 63, with theta = 2 pi e / 64:

* C(e) = round(2^(W-1) cos theta) and S(e) = round(2^(W-1) sin theta), rounded
  to nearest with ties away from zero. Both need W + 1 bits, since C(0) is
  2^(W-1).
* The forward twiddle is T(e) = C(e) - j S(e) and the inverse one
  T(e) = C(e) + j S(e).

The product of z = zr + j zi and T = tr + j ti is formed exactly,
pr = zr tr - zi ti and pi = zr ti + zi tr, and each part is then rounded as
floor((p + 2^(W-2)) / 2^(W-1)) and wrapped to W bits. A twiddle with e = 0
leaves z unchanged, so the hardware may skip those multiplies.

The reorder
-----------

The forward transform's bins go into two fakeregfile_128x64 macros, one per
polarization, two blocks deep. Entry k of a block (k = 0 to 31) holds bins k
and 64 - k, with entry 0 holding bins 0 and 32. The lower half, bits [31:0],
holds the bin with the smaller index, and each bin is written on its own with
the write mask. Once a block's last bin is written, its 128 bins are read in
natural order, X and Y interleaved, and each read also gives the bin's partner,
bin (64 - k) mod 64. Bins 0 and 32 are their own partners. The reads of one
block and the writes of the next never use the same half of the macro.

The equalizer
-------------

For each polarization and bin k, with x = in[k] and p = in[(64 - k) mod 64]:

  out[k] = A[k] x + B[k] conj(p)

A and B are complex with 16-bit signed components in Q2.14 (1.0 is 16384). The
four products of each output component are summed exactly:

* re = Ar xr - Ai xi + Br pr + Bi pi
* im = Ar xi + Ai xr + Bi pr - Br pi

and each is rounded as floor((sum + 2^13) / 2^14) and saturated to W bits. The
saturation keeps a large coefficient from wrapping the sample's sign.

While no bank is active, A is 1 (16384) and B is 0, which passes every sample
through unchanged. The coefficients of the active bank are read for the
polarization and bin of each sample, at entry address pol x 64 + k, where pol
is 0 for X and 1 for Y. A bank entry holds A.re in bits [15:0], A.im in
[31:16], B.re in [47:32] and B.im in [63:48].

Coefficient updates and swaps
-----------------------------

Two banks of coefficients (fakeram7_128x64, single port) are kept. At most one
is active and is read by the equalizer, and the others take updates from the
receiver. After rst_dsp_n no bank is active, and the equalizer passes samples
through until the first swap.

Feedback messages
~~~~~~~~~~~~~~~~~

The receiver sends 32-bit messages on ``fb_data`` with ``fb_valid``, one per
clk_rx cycle at most, with no flow control.

=========  ==================================================================
bits       field
=========  ==================================================================
[15:0]     value
[17:16]    field: 0 A.re, 1 A.im, 2 B.re, 3 B.im
[23:18]    bin k
[24]       polarization (0 X, 1 Y)
[25]       bank
[31:26]    reserved, ignored
=========  ==================================================================

Bits [24:16] form the message's sequence index q, from 0 to 511. An update
rewrites one bank completely with 512 messages in order of q, so each entry's
four fields arrive together and in order.

Messages pass through a 32-entry Gray-pointer FIFO (fakeregfile_32x46, written
on clk_rx and read on clk_dsp). A message that finds the FIFO full is lost, and
the overflow count and overflow flag record it. The read side takes one
message per clk_dsp cycle, faster than clk_rx can write, so an overflow needs a
stopped or slowed clk_dsp.

Judging a message
~~~~~~~~~~~~~~~~~

A bank accepts messages when it is neither active nor the target of an armed
swap. Each message taken from the FIFO is judged in this order:

1. If its bank does not accept messages, it is dropped and the active-drop
   count increments.
2. If q is 0, an update of its bank starts. The bank's loaded flag is cleared
   and the message is staged. An update of another bank that was in progress
   is abandoned.
3. If an update of its bank is in progress and q is the next index expected,
   the message is staged. The fourth field of an entry writes the whole 64-bit
   entry into the bank. The entry with q = 511 completes the update and sets
   the bank's loaded flag.
4. Otherwise it is dropped, and the sequence-drop count increments. The update
   in progress stays in progress, still expecting the same q.

Counts are 16 bits and saturate. A message is judged against the bank state
at the start of its cycle, and a swap in the same cycle takes effect for the
next message.

Arming and swapping
~~~~~~~~~~~~~~~~~~~

Software arms a swap by writing the ARM register with the bank t to activate
and the block number a at which to swap. The arm is checked when it reaches
clk_dsp:

* It is refused as unloaded when bank t's loaded flag is clear, or when bank t
  is already active. A message that starts an update of bank t in the same
  cycle counts as clearing the flag first.
* It is refused as late when a block has already reached the equalizer since
  the last reset, with number b_last, and (a - b_last - 1) mod 65536 is 32768
  or more. In other words, a is not after b_last.
* Otherwise the swap is armed, replacing any swap that was armed before, and
  both refusal flags are cleared. A refusal leaves an earlier armed swap in
  place, sets the flag of its reason and clears the other. The unloaded check
  comes first, so an arm that is both unloaded and late shows as unloaded.

Writing ARM with bit 31 set cancels an armed swap and leaves the refusal
flags as they are.

Some requests meet in one clk_dsp cycle. An arm that arrives in the cycle of
a block's first bin is checked after that block's swap decision and its
update of b_last. An arm that arrives in the cycle in which the message with
q = 511 is judged is refused as unloaded, since the loaded flag is set from
the next cycle, after the last entry write. A count that is cleared in the
cycle in which it would increment becomes 1. In 1.2, a swap and a write to
SWAP_STATUS in the same cycle leave the swap-done flag set.

At the first bin of each block, with block number b, the equalizer checks an
armed swap. If (b - a) mod 65536 is less than 64, bank t becomes active from
this bin on, the bank that was active loses its loaded flag and starts taking
messages, the swap is disarmed, and b is recorded as the last swap block. In
every block, b is recorded as b_last.

Each engine sees only every 64th block number, so it swaps at the first of its
blocks at or after a, and every engine changes at block a of the stream.
Software can arm up to 32767 blocks (63 us) ahead, and an arm that is too late
is refused and visible in status instead of waiting for the number to wrap.
Software arms every engine, checks each one's status, and sends the next
update only after the swap block has passed in every engine. Messages for the
bank being activated are dropped while the swap is armed, so a late message
can never reach a bank that is about to go live (finding R7).

After a lone rst_dsp_n, the reset engine has no active bank and both banks
take messages. It passes samples through until software arms it with the bank
that the others will also activate, and it rejoins at that swap.

Swap done (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~

Software learns that a swap took place by comparing SWAP_STATUS [31:16] with
the number that it armed. That comparison cannot tell two swaps at the same
block number apart once the 16-bit number has wrapped, and it cannot tell a
swap from a cancelled arm followed by an arm at the same number. Release 1.2
therefore adds a sticky flag, SWAP_STATUS [7].

The flag is set in the clk_dsp cycle in which an armed swap takes effect, the
first bin of the block at which bank t becomes active. This is the same event
that records b as the last swap block, so the flag and [31:16] always change
together. Later blocks leave the flag set. A cancel, a refused arm and an arm
whose block has not yet reached the equalizer do not set it.

Any write to SWAP_STATUS clears the flag, whatever its data, as any write
clears the RO/WC registers. The other bits of SWAP_STATUS stay read-only, and
the write leaves them unchanged. rst_dsp_n clears the flag with the rest of
the bank state, and rst_half_n, rst_rx_n and rst_apb_n leave it. When a swap
and a clearing write take effect in the same cycle, the flag is left set, so
that no swap is lost. For example, software clears the flag, arms every engine
with bank 1 at block 0x1200, and reads SWAP_STATUS in each engine until bit 7
is set. A write that was still on its way when the swap came either clears
the flag before the swap or meets it, and in both cases the flag reads 1.

The flag is one flip-flop of the register block (``regs_dsp``) on the
ungated clk_dsp, since the configuration clock gate opens only for register
writes. In the 1.2 layout it is a used spare flop in the feedback band,
beside the logic that sets it, and only its output and the clear decode
cross to the register block. In 2.0 it is synthesized and placed like every
other flop of ``regs_dsp``. ID [15:8] reads 0x03 in 1.2 and 2.0. With the
flag unread and SWAP_STATUS never written, every port of 1.2 carries the same
value as in 1.1 in every cycle, apart from reads of ID and reads of
SWAP_STATUS after a swap.

Feedback FIFO resets
~~~~~~~~~~~~~~~~~~~~

The write side is held in reset by rst_rx_n and by rst_dsp_n, each through its
own synchronizer on clk_rx. The read side is held by rst_dsp_n and also by the
write side's reset state, passed to clk_dsp through a synchronizer, so it
restarts only after the write side has cleared its pointer and left reset (the
write side's acknowledge). Because the write side clears its pointer from the
third clk_rx edge of its reset until the hold ends, and it can leave reset
only on clk_rx edges, a clk_rx that stops during the reset cannot leave a
stale pointer behind. Messages that arrive while the write side is held are
dropped and not counted. The write side is held until the fourth clk_rx edge
after its reset is released (two synchronizer stages, then two cycles that
clear its pointer), and the read side for four clk_dsp cycles after the
acknowledge falls, so messages taken at the first four clk_rx edges after the
release are dropped too. The overflow count and flag are cleared by both
resets of the write side.

The inverse transform and the output
------------------------------------

The inverse transform's output, in bit-reversed order, is written into the
output reorder (two fakeregfile_128x64, one sample per entry, two blocks deep)
and read in natural order, both polarizations at once. Each sample is rounded
to 8 bits:

  code = sat8(floor((y + 2^(r-1)) / 2^r)), with r = W - 10

where sat8 limits to -128 to 127 (for W = 10, code = sat8(y)). A pass-through
block at W = 12 gives codes near -42, -14, 14 and 42, within two codes, since
the rounding in each stage of both transforms leaves a small error.

Skew delays
~~~~~~~~~~~

Each tributary (xi, xq, yi, yq) has its own delay d from 0 to 7 samples, from
the SKEW register. The output reads samples 9 to 63 of each block and shows
undelayed samples 16 to 63 in the valid window, so during its 48 valid cycles
tributary t shows samples 16 - d to 63 - d of the same block. The equalizer's
impulse response must therefore fit in 16 - 7 = 9 samples, a system rule. The
delays are taken from SKEW at the start of each block's read, so no block
mixes two settings.

Polarity (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~

A differential DAC driver whose P and N lines are swapped on the board negates
its tributary. Release 1.1 lets software undo that for each tributary on its
own, so board variants that swap one or more of the four pairs are served by
the same engine.

Each tributary has an invert bit in SKEW (bit 3 for xi, 7 for xq, 11 for yi
and 15 for yq). With the bit set, the tributary drives NOT c, the bitwise
complement of the code c that 1.0 drives for the same sample and delay, in
all 48 valid cycles of the block. The invert bits are taken from SKEW with the
delays at the start of each block's read and held for the whole block.
rst_dsp_n clears them, so after reset no tributary is inverted unless a SKEW
write cut by the reset takes effect after it. The complement
is formed between the skew tap and the DAC port registers, in the same cycle,
so it adds no latency. While ``dac_valid`` is low the codes stay 0, inverted
or not.

The complement is the exact undoing of a P/N swap because the codes are two's
complement and the DAC converts offset binary. The DAC sees u = c XOR 0x80
(that is, c + 128) and drives a level of u - 127.5 LSB, which is c + 1/2. A
P/N swap turns u into 255 - u, the level -(c + 1/2). In two's complement
NOT c = -c - 1, so NOT c gives the level -c - 1/2, exactly the swapped one, and
a swapped board turns NOT c back into u. The complement maps 127 to -128 and
-128 to 127, so no saturation is needed. Plain negation would be wrong twice
over, since -c is one LSB away from the swapped level and -(-128) does not fit
in 8 bits.

For example, a pass-through block gives codes near 42. The DAC sees 42 as
0xAA (170), 42.5 LSB above midscale, and a swapped board drives
255 - 170 = 85, 42.5 LSB below. With the invert bit set the port drives
NOT 42 = -43 (0xD5), which the DAC sees as 0x55 (85), and the swap makes it
170 again:

======  ==============  ======  ==================  ======================
c       DAC sees c      NOT c   DAC sees NOT c      after the swap
======  ==============  ======  ==================  ======================
42      170             -43     85                  170
-14     114             13      141                 114
127     255             -128    0                   255
-128    0               127     255                 0
======  ==============  ======  ==================  ======================

With every invert bit 0, the ports of 1.1 carry the same values as those of
1.0 in every cycle, apart from the read-back of ID. A block still leaves every
128 clk_dsp cycles, its latency is the one given in `Latency`_ (560 cycles),
and the latency spread is 0. Software that wrote ones to the unused bits of
SKEW under 1.0 now inverts, as :doc:`interface` explains.

DAC port
~~~~~~~~

``dac_valid`` is high for 48 consecutive clk_dsp cycles per block. In those
cycles the four codes and ``dac_tag`` (the low 12 bits of the block number)
are driven, and outside them all of them are 0, in 1.1 whatever the invert
bits.

Latency
-------

Latency is counted in clk_dsp cycles from the clk_half edge that accepts a
block's last word to the first clk_dsp edge that samples ``dac_valid`` high
for that block. Each unit's share is fixed by its pipeline:

=================================================  ======
step                                               cycles
=================================================  ======
last word to the first sample at the forward        12
transform (slot start 4 clk_half cycles after the
last word, then the assembly read)
forward transform: 126 cycles of delay lines, one   139
cycle per butterfly, input register, two twiddle
multiplies of three cycles each
reorder, read after the last bin is written         132
equalizer pipeline                                  9
inverse transform                                   139
output reorder read, rounding and skew delay to     128
the first valid sample
sampling edge of ``dac_valid``                      1
total                                               560
=================================================  ======

The output reads start 11 cycles before the inverse transform's last write,
which is the earliest at which no read comes before its write (Y sample 15 is
written in cycle 121 of the block and read in cycle 122). The total is 80
cycles inside the limit of 640, and the workload run measures it.

Clocks
------

=========  ========  =========================================  =================
clock      period    source                                      contents
=========  ========  =========================================  =================
clk_dsp    0.960 ns  transmit PLL, symbol rate / 24              assembly reads to DAC
clk_half   1.920 ns  clk_dsp divided upstream, phase-aligned      framer, mapper, assembly writes
clk_rx     1.280 ns  receiver clock recovery, asynchronous       feedback writes
clk_apb    10.0 ns   asynchronous                                APB registers
=========  ========  =========================================  =================

clk_dsp and clk_half are timed as synchronous clocks with a common origin:
every path between them is a single-cycle path of 960 ps, with hold checked
on the same edge. clk_rx and clk_apb cross only through the Gray FIFO and
request and acknowledge handshakes, each bounded by a maximum delay with the
clock latencies ignored.

At SS (0.63 V, 100 C) a clk_dsp path has 960 ps less 29 ps of uncertainty, up
to 80 ps of skew and 5% OCV on data and clock. A path between clk_half and
clk_dsp shares no clock path, so it gets no pessimism removal and keeps about
777 ps for clock-to-output, logic, wire and setup. That is the pipelining
budget. An SRAM read takes 218 ps plus the 10% derate of a typical-only view,
so every SRAM output is registered next to the macro before any logic.
The 28 GBd grade's budget is derived in `Pipelining budget at 857 ps`_.

The tree builder would give the SRAM clock pins a tree of their own, which
clocks the macros well ahead of the flops that read them. The tree step
therefore takes the 25 SRAM clock pins off before the tree is built and hangs
them on the register tree afterwards. Each macro gets a leaf buffer
(BUFx12_ASAP7_75t_SL) at its pins for each of its clocks, whose input joins
the input net of the nearest register leaf with no clock gate before it. In
1.0 to 1.2 this gives 17 leaf buffers.

In 2.0 a gated pin stays on its own gate, and the gate takes the place of the
leaf buffer. The tree step takes the gate's clock input off before the tree
is built, moves the gate to its pin, and then hangs its clock input on the
input net of the nearest ungated register leaf of its clock. The eight
ungated pins of the transform delay lines keep a leaf buffer for each macro,
four in all. The step stops with an error when a gated pin is not driven by
its own gate or an ungated pin by a leaf buffer.

In the shift mode every clock runs at 100 MHz with ``scan_en`` and
``scan_mode`` high, and each domain shifts its own chains.

Resets
------

Each domain has its own active-low reset (rst_dsp_n, rst_half_n, rst_rx_n,
rst_apb_n). A reset is asserted asynchronously and released through a
two-stage synchronizer in each domain that it clears, and is used
synchronously behind it, so that every other flip-flop maps to a scan flop.
``scan_mode`` bypasses the synchronizers.

==========  =====================================================  ==============
reset       what it clears                                         minimum length
==========  =====================================================  ==============
rst_half_n  mapper, pilot RAM port and clk_half registers, and     40 ns
            the clk_dsp block path (assembly reads to DAC port)
rst_dsp_n   the mapper, pilot RAM port and clk_half registers,     40 ns
            the clk_dsp block path, bank state, drop counts and
            SKEW, and both sides of the feedback FIFO
rst_rx_n    the FIFO write side and overflow count, and the FIFO   40 ns
            read side through the acknowledge
rst_apb_n   the APB side of the register handshakes                80 ns
==========  =====================================================  ==============

Every clock that a reset clears must run during it. The minimum length covers the synchronizers of every domain that the reset
clears, the clearing of every pointer behind them, and three clk_apb cycles,
so that a register access waiting on the domain sees the reset. The lengths
hold for the 28 GBd grade too (see `Crossing and reset bounds at 28 GBd`_). A reset
of clk_half or clk_dsp alone clears the block path on both sides of the
assembly crossing. ``fr_ready`` stays low while either is in reset, and it is
gated by the asynchronously asserted synchronizer outputs, so no word is
accepted on the edge at which a reset asserts. ``apb_pready`` is gated the same
way by rst_apb_n's synchronizer.

Other domains see a reset as follows. After rst_dsp_n or rst_half_n alone, a
block that was in the mapper or in the chain is lost, the mapper waits for the
next H0, and the DAC port stays quiet until the next complete block.
rst_half_n leaves the bank state, b_last, the drop counts and SKEW as they are. After rst_rx_n alone, messages in the
FIFO are lost. After rst_apb_n alone, an access that was in progress is
abandoned, and a write that it carried may or may not take effect. A register
access to a domain in reset completes with ``apb_pslverr``.

Software after rst_dsp_n: read SWAP_STATUS, which shows no active bank, send a
full update to the bank that the other engines will activate next, and arm
that bank with the same block number as the others.

Clock gates
-----------

Register groups that load only on an enable, such as configuration and
status registers and the feedback staging register, are clocked through a
wrapper around the ASAP7 integrated clock gate (ICGx1_ASAP7_75t_R), with its
test enable driven by ``scan_en``. The transform chain runs every cycle and is
not gated. In 1.0 to 1.2 no SRAM clock is gated. Release 2.0 adds a gate at
every SRAM clock pin whose port has idle cycles, as the next section
describes.

SRAM clock gates (release 2.0)
------------------------------

The kit's SRAM views charge energy on every edge of a macro clock pin,
whether the port is enabled or not, and up to 1.2 every SRAM clock pin
toggles on every cycle of its clock. In 2.0 each SRAM wrapper (``sp_256x32``,
``sp_128x64``, ``rf_128x64`` and ``rf_32x46``) drives each of its macro's
clock pins through a gate of its own, ``macro_clock_gate``, a wrapper around
ICGx5_ASAP7_75t_SL. The gate's enable is the port's access enable for that
edge, the same signal that the macro samples: ``ce`` for a single-port RAM,
``wen`` for a register file's write clock and ``ren`` for its read clock. Its
test enable is ``scan_en``, so every macro is clocked on every shift cycle, as
in 1.2. In a capture cycle a gated macro is clocked only when its port is
enabled. Each wrapper has a parameter for each port (``GATED``, or
``WRITE_GATED`` and ``READ_GATED``) that leaves the port's clock ungated.

Macro clock pins
~~~~~~~~~~~~~~~~

The 14 macros have 25 clock pins, and 17 of them are gated. The pins of the
transform delay lines are not gated. Their ports are written and read on
every cycle, with ``wen`` and ``ren`` tied high, so a gate there would never
close. Their wrappers are ``rf_64x64``, which has no gate, and ``rf_32x46``
with both parameters at 0. The instance of every pin is listed in
``lowpower/macro_clocks.tsv``, against which the final database is checked.

==================  ==================  ===============  ============  ==========================
macro               cell                pins             gate enable   port access
==================  ==================  ===============  ============  ==========================
pilot RAM           fakeram7_256x32     clk (clk_half)   ce            pilot map, pilot and
                                                                       preamble slot pairs of
                                                                       a block, register
                                                                       accesses
assembly X, Y       fakeregfile_128x64  wclk (clk_half)  wen           32 entries in a 64-cycle
                                                                       slot
                                        rclk (clk_dsp)   ren           one cycle in four while a
                                                                       block is read
fft, 64 samples     fakeregfile_64x64   wclk, rclk       none          every cycle
                                        (clk_dsp)
fft, 32 samples     fakeregfile_32x46   wclk, rclk       none          every cycle
                                        (clk_dsp)
reorder X, Y        fakeregfile_128x64  wclk (clk_dsp)   wen           64 of the 128 cycles of
                                                                       a block
                                        rclk (clk_dsp)   ren           64 of the 128 cycles of
                                                                       a block's read
bank 0, bank 1      fakeram7_128x64     clk (clk_dsp)    ce            every sample while the
                                                                       bank is active, one write
                                                                       per entry while it is not
feedback FIFO       fakeregfile_32x46   wclk (clk_rx)    wen           one write per message
                                        rclk (clk_dsp)   ren           one read per message
ifft, 64 samples    fakeregfile_64x64   wclk, rclk       none          every cycle
                                        (clk_dsp)
ifft, 32 samples    fakeregfile_32x46   wclk, rclk       none          every cycle
                                        (clk_dsp)
output X, Y         fakeregfile_128x64  wclk (clk_dsp)   wen           64 of the 128 cycles of
                                                                       a block
                                        rclk (clk_dsp)   ren           55 cycles per block
                                                                       (samples 9 to 63)
==================  ==================  ===============  ============  ==========================

The 1.0 wrapper's ICGx1_ASAP7_75t_R cannot drive a 25 fF macro clock pin. At
SS it gives about 294 ps of slew at the pin, against the sign-off's clock-pin
slew bar of 60 ps. ICGx5_ASAP7_75t_SL is the smallest single gate that keeps
the pin's slew at least 12 ps under that bar at every corner, and it brings
the pin 6 to 10 ps later at SS than 1.2's leaf buffer (run gate-budget).
Since the gate takes the place of that buffer, no buffer follows it. Its
place in the tree is described under `Clocks`_.

A gate's clock input hangs on the input net of a register leaf, so its clock
arrives about one leaf buffer's delay before the registers' clock pins, and
the enable has to settle before that. Each enable is therefore a register
output or a few gates after registers. The feedback FIFO's write and read
enables come from its pointer comparison and the output stage's write
enables from its position count, and all the others are register outputs.
The kit's ICG has setup and hold arcs from ENA and SE to the rising edge of
CLK, so the block's timing checks each gate's enable and test enable like the
data input of a flop, at every corner.

A gate that stays open, for example with its enable stuck at 1, changes no
value at any port, only the number of edges at its pin. The bench cannot
see such a fault.

Idle read cycles
~~~~~~~~~~~~~~~~

A gated macro gets no clock edge on a cycle without an access, so its read
data holds the last value that it drove. The SRAM models make the read data
unknown after every edge without a read, so 2.0's macro outputs differ from
1.2's only where 1.2's are unknown. A write still clocks a single-port macro,
and its read data is then unknown in both releases. Every unit registers the
macro output next to the macro and uses that register only where a tag that
travels with the read marks it as read data:

=============  ========================  =========================================
unit           register, loaded          used
=============  ========================  =========================================
mapper         ``ram_data``, every       for the pilot map two cycles after the
               cycle                     header's read, for pilot and preamble
                                         slot pairs (``data_from_ram`` without
                                         ``data_zero``), and for a register read
                                         (``pilot_done``)
assembly       ``entry_x``, ``entry_y``  for the four samples of the entry, until
               in the cycle after a      the next read
               read (``capture``)
reorder        ``held_data``, every      the macro of the sample's polarization,
               cycle                     while ``held_valid``
equalizer      ``coefficients_4``,       the bank read for the sample
               every cycle               (``use_bank``, ``bank``)
feedback FIFO  ``message``, every cycle  while ``message_valid``
output         ``read_x``, ``read_y``,   skew taps that the 48-cycle window
               every cycle               selects, all from samples 9 to 63, read
                                         while ``reading``
=============  ========================  =========================================

On other cycles their contents reach at most the samples of cycles with
``valid`` low, in the reorder and the equalizer. No valid sample, count, flag
or register read depends on those, since each block is transformed on its
own.

Compatibility with 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 replaces 1.2 at the top with the same ports, pins, pin order and
outline. With ``scan_en`` and ``scan_mode`` at 0, every functional port of
2.0 carries in every cycle the value that 1.2 carries for the same inputs,
``scan_out`` apart. The registers are 1.2's, SWAP_STATUS included, and ID
reads 0x5458030C in both, because ID [15:8] names the register-level
function, which is 1.2's. Software therefore cannot tell 2.0 from 1.2, and
the chip's own revision register tells the two layouts apart. A block still
leaves every 128 clk_dsp cycles, its latency is 560 cycles and the spread
is 0.

Two things differ. The chains are stitched again, so ``scan_out`` and the
chain lengths differ and 1.2's test patterns do not apply to 2.0 (see
`Test`_). The clock tree is built again, so each clock's mean arrival at the
registers may move within the insertion bound of 350 ps, and the top's tree
sees that. The release notes and the integration notes give each clock's
mean arrival at SS for 1.2 and 2.0, from the release run.

28 GBd grade (release 2.1)
--------------------------

Release 2.1 is release 2.0 for a 28 GBd transmitter. Each engine still takes
every 64th block, and the block slot is still 128 clk_dsp cycles, so clk_dsp
follows the symbol rate to 28 GBd / 24 and clk_half follows clk_dsp. The 2.0
RTL is laid out again for the faster clocks inside the 2.0 outline, with the
same ports, pins and pin order. Release 2.0 stays as released beside it.

The function is that of 2.0, cycle for cycle at every functional port with
``scan_en`` and ``scan_mode`` at 0, and ID reads 0x5458030C as in 2.0. The
latency is also unchanged at 560 clk_dsp cycles (see `Latency`_), which is
479.9 ns at 857 ps against 537.6 ns in 2.0, and the spread is 0. 64 engines
that each emit 48 samples per 109.7 ns slot make 28.0 GS/s per tributary.

Release 2.1 is signed off on a configuration of its own (``txdsp-28g``) with
the limits of 2.0 at the grade's periods and uncertainties and a goal of at
most 120 mW at the workload. It is held to the 2.0 database in its ports, pins,
pin order and outline.

Clocks at 28 GBd
~~~~~~~~~~~~~~~~

=========  ========  =====================================  =================  ===========
clock      period    source                                 setup uncertainty  hold
                                                                               uncertainty
=========  ========  =====================================  =================  ===========
clk_dsp    0.857 ns  transmit PLL, 28 GBd / 24              25.71 ps           8 ps
clk_half   1.714 ns  clk_dsp divided upstream,              51.42 ps           8 ps
                     phase-aligned
clk_rx     1.280 ns  receiver clock recovery, as in 2.0     38.4 ps            8 ps
clk_apb    10.0 ns   asynchronous, as in 2.0                300 ps             8 ps
=========  ========  =====================================  =================  ===========

28 GBd / 24 is 857.1 ps, and the period is rounded down to 857 ps. The setup
uncertainty is 3% of each period. clk_rx and clk_apb keep their 2.0 periods,
because the receiver's clock recovery and the host do not follow the symbol
rate. In the shift mode every clock runs at 100 MHz, as in 2.0. The
functional constraints are ``constraints/func_28g.sdc``, which is the 2.0
file ``constraints/func.sdc`` with the two periods changed, so that every
budget and bound below follows from the period variables.

Pipelining budget at 857 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget is derived as in `Clocks`_. At SS a path between clk_half and
clk_dsp has 857 ps less 25.7 ps of uncertainty and up to 80 ps of skew. It
gets no pessimism removal, so the 5% OCV takes 17.5 ps from each of the launch
and capture clock paths at the insertion bound of 350 ps, 35 ps in all. The
rest covers clock-to-output, logic, wire and setup at 105%:

  (857 - 25.7 - 80 - 35) / 1.05 = 716.3 / 1.05 = 682 ps

The same steps give (960 - 28.8 - 80 - 35) / 1.05 = 777 ps at 960 ps, so the
budget shrinks by 95 ps against 2.0. An SRAM read, 240 ps at SS with the
derate of its typical-only view, still fits, and every SRAM output stays
registered next to the macro.

Port budgets at 28 GBd
~~~~~~~~~~~~~~~~~~~~~~

Each port keeps the share of its clock's period that it has in 2.0, counted
from the mean clock arrival at the registers, so the absolute budgets shrink
with clk_dsp and clk_half. The outside time of each port in the functional mode is:

==================================  =========  =====  ==========  ==========
ports                               clock      share  2.0 (ps)    2.1 (ps)
==================================  =========  =====  ==========  ==========
``fr_*``                            clk_half   45%    864         771.3
``dac_*``                           clk_dsp    50%    480         428.5
``fb_*``                            clk_rx     40%    512         512
``apb_*``                           clk_apb    40%    4,000       4,000
``scan_in``, ``scan_out`` [4:0]     clk_dsp    40%    384         342.8
``scan_in``, ``scan_out`` [5]       clk_half   40%    768         685.6
``scan_in``, ``scan_out`` [6]       clk_rx     40%    512         512
``scan_in``, ``scan_out`` [7]       clk_apb    40%    4,000       4,000
==================================  =========  =====  ==========  ==========

The block keeps the rest of each period. For example, a DAC register has
428.5 ps from its clock edge, counted from the mean arrival of clk_dsp, to
drive its pin. In the shift mode every port keeps 40% of 10 ns, as in 2.0.

Crossing and reset bounds at 28 GBd
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_dsp and clk_half stay synchronous, and every path between them is a
single-cycle path of 857 ps. The crossings between asynchronous clocks and
the resets keep 2.0's bounds, counted in periods. Each is a maximum delay
with the clock latencies ignored and no hold check:

=====================  ========  ============================================  ========  ========
from                   to        what crosses                                  2.0 (ps)  2.1 (ps)
=====================  ========  ============================================  ========  ========
clk_rx                 clk_dsp   FIFO write pointer, write side's acknowledge  960       857
clk_dsp                clk_rx    FIFO read pointer                             960       857
clk_apb                clk_dsp   register request, address and write data      960       857
clk_apb                clk_half  register request, address and write data      1,920     1,714
clk_apb                clk_rx    register request, address and write data      1,280     1,280
clk_dsp                clk_apb   acknowledge, read data, reset state           960       857
clk_half               clk_apb   acknowledge, read data, reset state           1,920     1,714
clk_rx                 clk_apb   acknowledge, read data, reset state           1,280     1,280
rst_dsp_n, rst_half_n  all       the reset                                     1,920     1,714
rst_rx_n               all       the reset                                     1,280     1,280
rst_apb_n              all       the reset                                     10,000    10,000
=====================  ========  ============================================  ========  ========

A reset's bound covers its release at the synchronizers and its assertion's
path through them to ``fr_ready`` (rst_dsp_n and rst_half_n) or
``apb_pready`` (rst_apb_n). It is one period of the slowest clock in which
the reset has synchronizers, which is clk_half for rst_dsp_n and rst_half_n.

The minimum reset lengths of `Resets`_ hold unchanged. Counted as in that
section, a reset must cover three cycles of the slowest clock that it clears,
which are the two synchronizer stages and the edge that clears the logic
behind them, and then three clk_apb cycles (30 ns). The FIFO write side
clears its pointer from the third clk_rx edge of its reset until the hold
ends, so its first clear falls within the same three cycles. Faster clk_dsp
and clk_half cycles only add margin:

==========  ===============  ===========  ===========  ==============
reset       slowest clock    needed, 2.0  needed, 2.1  minimum length
            cleared
==========  ===============  ===========  ===========  ==============
rst_half_n  clk_half         35.76 ns     35.14 ns     40 ns
rst_dsp_n   clk_half         35.76 ns     35.14 ns     40 ns
rst_rx_n    clk_rx           33.84 ns     33.84 ns     40 ns
rst_apb_n   clk_apb          60 ns        60 ns        80 ns
==========  ===============  ===========  ===========  ==============

For rst_half_n and rst_dsp_n the margin grows from 4.24 ns to 4.86 ns. For
rst_dsp_n the three clk_rx cycles of the FIFO write side (3.84 ns) stay under
its three clk_half cycles (5.14 ns), and for rst_rx_n the three clk_dsp cycles
of the FIFO read side (2.57 ns) stay under its three clk_rx cycles.

Synchronizer settling time
~~~~~~~~~~~~~~~~~~~~~~~~~~

A synchronizer's first stage can go metastable when its input changes near
the clock edge, and it has until the second stage samples it to resolve.
That settling time is one period of the destination clock less the setup
uncertainty, the first stage's clock-to-Q delay, the inverter between the
stages and the second stage's setup time. In 2.0's final netlist the data
synchronizers are SDFHx1_ASAP7_75t_L scan flops and the reset synchronizers
DFFASRHQNx1_ASAP7_75t_L. Both have only an inverted output, so the first
stage's QN reaches the second stage through an INVx1_ASAP7_75t_R.

The delays come from the kit's SS Liberty (0.63 V, 100 C) with a clock slew
of 60 ps, the sign-off's clock-pin slew bar, and each net loaded by its pins
and 2 fF of wire, more than any of these nets has in 2.0's extracted layout
at SS. The worse of the two data edges is taken, and the path below is the
clock-to-Q delay, the inverter and the setup time together.
``grade28/settling.py`` prints these figures from the Liberty, for the cells
of each release's final netlist (the ``txdsp.v`` view) and the period of its
functional constraint file. The 2.1 figures are from the netlist of run
release-2.1, whose sizing differs from 2.0's on a few of these nets:

===============================  ========  =========  =============  =========  =============
synchronizer                     clock     path, 2.0  settling, 2.0  path, 2.1  settling, 2.1
                                           (ps)       (ps)           (ps)       (ps)
===============================  ========  =========  =============  =========  =============
FIFO write pointer (6 bits)      clk_dsp   141.7      789.5          142.6      688.7
FIFO write side's acknowledge    clk_dsp   141.7      789.5          141.7      689.5
register request                 clk_dsp   142.6      788.6          141.7      689.5
reset (rst_dsp_n, rst_half_n)    clk_dsp   138.4      792.8          138.4      692.8
register request                 clk_half  141.7      1,720.7        141.7      1,520.8
reset (rst_half_n, rst_dsp_n)    clk_half  138.4      1,724.0        138.4      1,524.1
FIFO read pointer (6 bits)       clk_rx    141.7      1,099.9        141.7      1,099.9
register request                 clk_rx    141.7      1,099.9        139.6      1,102.0
reset (rst_rx_n, rst_dsp_n)      clk_rx    138.4      1,103.2        138.4      1,103.2
acknowledges, domain resets      clk_apb   141.7      9,558.3        141.7      9,558.3
reset (rst_apb_n)                clk_apb   138.4      9,561.6        138.4      9,561.6
===============================  ========  =========  =============  =========  =============

At 857 ps every clk_dsp synchronizer keeps at least 688.7 ps, 100 ps less
than in 2.0 and still more than eight times the first stage's clock-to-Q
delay. A flop's resolution time constant is a small fraction of that delay,
so the settling time stays far above it. The kit's Liberty gives no
resolution time constant, so we state no MTBF figure.

Test
----

There are 8 scan chains: 5 in clk_dsp and one each in clk_half, clk_rx and
clk_apb. No chain crosses a domain, so none needs a lockup latch, and none
ends on a synchronizer's first stage. Chains are stitched by location along
the strip. ASAP7's scan flip-flop has only QN, so chains invert. The scan
ports are declared in the RTL, with ``scan_out`` driven low until the chains
are stitched.

Release 1.1 adds eight functional flops, the four invert bits of SKEW in
``regs_dsp`` and their four held copies in ``output_stage``. They are scan
flops like every other functional flop. Each is stitched into the clk_dsp
chain beside a nearby flop on its own clock leaf net, so that the shift path
between them has no skew to hold against, and the number of chains and their
domains stay as in 1.0. In 1.1 chains 0 to 7 are 1,095, 1,099, 1,096, 1,099, 1,096, 381, 96
and 123 flops long (run release-1.1): the four new flops of ``regs_dsp`` went
into chain 1 and the four of ``output_stage`` into chain 3.

Release 1.2 adds one functional flop, the swap-done flag. It is made from a
used spare flop, a plain flop without scan, so it is outside every chain and
the chains stay as in 1.1. This has a test cost. The tester can neither load
nor read the flag's flop, so stuck-at faults in its D cone (seven spare gates
over the reset, the swap and the write decode of SWAP_STATUS) and in the flop
itself are not covered by scan. The flag also feeds bit 7 of the clk_dsp read
data, which is a scan flop. In a capture cycle with a SWAP_STATUS read
selected, that bit would take an unknown value from the flag, so test
patterns either hold rst_dsp_n low through capture (in shift mode the resets
reach the flops directly), which clears the flag, or mask that capture. The
scan view and the floorplan check accept this flop outside the chains only
because the list of used spares (``eco/swapdone/used_spares.txt``) names it
with its reason, and they miss on any other non-scan functional flop.

Release 2.0 is stitched again from its own placement, with 8 chains in the
same domains as before. Every functional flop is a scan flop on a chain, the
swap-done flag included, which is an ordinary flop of ``regs_dsp`` in 2.0.
The 1.2 test cost above is therefore gone, and the list of used spares is not
used. The clk_dsp chains hold one flop more in all than in 1.2, and the
order of flops along every chain is new, so ``scan_out`` differs from 1.2 and 1.2's
test patterns do not apply. :doc:`interface` gives the chain lengths.

Spare cells (releases 1.1 and 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 places spare cells for later metal-only ECOs, about 1% of the
standard-cell area, in small groups in every band of the strip. The mix
follows what this ECO needed and what a metal-only fix commonly needs:

* NAND2, NOR2 and XOR2 gates
* AOI and OAI gates
* inverters and buffers
* plain flip-flops without scan

Every spare input is tied, and a spare flop has its clock and data tied low.
The spares are marked dont_touch so that no later optimization removes or
resizes them. A later metal-only ECO takes its new logic from these cells
alone.

The spare flops are outside the scan chains. They hold no state that a test
needs, and a flop with a tied clock cannot shift. The scan view and the
floorplan check therefore count the spare flops apart from the scan flops, and
every scan flop must still be on a chain.

Release 2.0 carries the scheme over into its new placement. The same spare
script places the groups after global placement, stitching and electrical
repair, and detailed placement then legalizes them with the rest. Besides
the groups in every band, extra groups go beside the logic named in
``lowpower/spare_near.txt``: four beside the register block (``u_regs``) and
four beside the bank state (``u_feedback.u_banks``), because the 1.1 and 1.2
changes landed there. They are spread 4 um apart around the mean x of that
logic's cells. In 2.0 the flow placed 59 groups of 13 cells, 767 spare cells
of 80.0 um2, which is 1.18% of the 6,753.4 um2 of standard cells before them
(run lowpower-3). Both sets of extra
groups fell in the forward-transform band, around x = 112.2 um and 120.8 um,
where the register block and the bank state are placed, so that band holds
17 groups. The 59 spare flops of 2.0 are outside the chains.

Testbench
~~~~~~~~~

The 1.0 testbench plays the twelve cases of the reference model, one run each,
and compares every DAC sample and every register read with the model. A case
masks a register field only where this document leaves its value to timing:
the framer counts and b_last after a reset in mid-traffic (until the next
block reaches the equalizer), and the loaded flag and sequence-drop count of
a bank whose messages were lost to a full FIFO or to rst_rx_n, and the
overflow count of a burst into a full FIFO. Every other value is compared in
full, including the ones below, which follow from rules of special cases:

==================================================  ==========================
rule                                                case
==================================================  ==========================
a cancel keeps both refusal flags and the ARM        ``swaps``
fields of the last arm
an arm that is both unloaded and late shows as       ``swaps``
unloaded, and each refusal clears the other flag
a refused arm leaves ARM as it was                   ``swaps``, ``reset_half``
rst_half_n alone keeps b_last, which still makes     ``reset_half``
a later arm late
rst_dsp_n alone clears the overflow count and flag   ``overflow``
==================================================  ==========================

In release 1.1 the bench plays fifteen cases in twelve runs, because the
sign-off command takes at most twelve. The new cases ``polarity`` and
``polarity_block`` run after ``skew``, and ``reset_polarity`` after
``reset_dsp``, with every domain reset between two cases of a run. The bench
finds its case folder through ``+cases=``. The new cases cover the following:

* ``polarity`` reads ID, then inverts each tributary alone, all four and
  none, with and without delays.
* ``polarity_block`` lands six SKEW writes while a block is on the DAC port.
  The block being read keeps its setting, and the next one takes the new one.
* ``reset_polarity`` asserts rst_dsp_n during an inverted block, which clears
  the invert bits. A write in the first clk_apb cycle after the reset ends
  gets PSLVERR and has no effect, and the same write once served inverts the
  blocks that follow.

The 1.0 cases, regenerated by the 1.1 model, change only where they read ID
or set an invert bit. In ``apb`` three ID reads expect 0x5458020C and the
SKEW read after a write of all ones expects 0xFFFF. In ``reset_all`` one ID
read changes. In ``skew`` the SKEW read-back expects 0xFFFF, and the two
blocks sent with 0xFFFF come out with all four tributaries inverted.

In release 1.2 the bench plays eighteen cases in the same twelve runs. The new
case ``swap_done`` runs after ``swaps``, ``swap_meet`` after ``feedback`` and
``reset_swap_done`` after ``reset_polarity``. They cover the following:

* ``swap_done`` reads ID, then shows the flag clear after an arm whose block
  has not yet come, after a cancel followed by the block that the arm was for,
  and after an arm refused as late and one refused as unloaded. A swap sets
  the flag and the blocks after it keep it set. Writes of 0 and of all ones
  clear it and leave the other fields, and a second swap sets it again, which
  a later refusal and a cancel leave set.
* ``swap_meet`` loads two identity banks, and the bench then times a write
  against a swap in its own sequence. Each trial arms a swap at a block and
  lets the setup edge of a write fall a chosen number of clk_dsp cycles after
  that block's last word. A search with ARM writes of the same bank at a later
  block finds the first distance at which the ARM is refused because the swap
  came first, and a second search finds the first distance at which a
  SWAP_STATUS write clears the flag. The bench prints both and fails unless
  the write clears the flag only from two cycles after the first refused ARM,
  because an ARM reaches the bank state one cycle after it is taken and the
  write taken one cycle after that ARM meets the swap.
* ``reset_swap_done`` asserts rst_dsp_n while blocks stream after a swap. A
  read of SWAP_STATUS in the first clk_apb cycle after the reset ends gets
  PSLVERR, and the next read shows the flag clear. After a second swap,
  rst_half_n in traffic, then rst_rx_n and rst_apb_n, each alone, leave it
  set, and a write clears it.

The 1.1 cases, regenerated by the 1.2 model, change only where they read ID
or read SWAP_STATUS after a swap. Every ID read expects 0x5458030C, in
``apb``, ``polarity`` and ``reset_all``. SWAP_STATUS reads after a swap
expect bit 7 set in ``apb``, ``feedback``, ``overflow``, ``polarity``,
``reset_all``, ``reset_dsp``, ``reset_half``, ``reset_rx``, ``swaps`` and
``workload``. No framer, feedback or DAC file changes. The bench's own checks
of ID expect release 0x03, and its read of SWAP_STATUS after rst_dsp_n now
includes bit 7.

Release 2.0 changes no function, so it is checked by the 1.2 bench, model
and cases unchanged, eighteen cases in the same twelve runs, on 2.0's RTL and
netlists.

The framer driver acts three eighths of a clk_half period after each clk_half
edge and never at a falling clk_dsp edge. When the driver woke at that
instant, Verilator 5.046 dropped the falling clk_dsp event four times in the
twelve runs, and a dropped edge makes any falling-edge behaviour unreliable in
the bench.

Mutants that no test can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two mutants of the sign-off command's draw survive, and we hold both to be
unobservable at the ports and registers.

*The equalizer's input-stage update made unconditional* (``if (accept)`` in
``equalizer.sv`` held true). The reorder raises ``valid`` only together with
``first`` and keeps it high for exactly 128 cycles, and the reorder and the
equalizer leave reset in the same cycle. ``accept`` is therefore equal to
``in_valid`` in every cycle, and the mutant changes ``position_1`` and
``receiving`` only in cycles with ``in_valid`` low. Nothing reads them there,
because the bank reads and the swap check follow ``valid_1`` and ``first_1``,
which do not change, and both registers are rewritten at the next first
sample. No input sequence reaches a state in which the two designs differ at
an output.

*The write clock of a 64-entry delay-line macro inverted* (pin ``wclk`` of
the fakeregfile_64x64 in ``rf_64x64.sv``). The macro then writes at the
falling clk_dsp edge, half a cycle earlier, with the same address and data,
since both are registered on the rising edge. The read port reads the entry
that the write port writes next, one address ahead in the ring of 62, so no
read of an entry falls between its two possible write times. Every
zero-delay simulation, of the RTL or of a netlist, gives the same outputs for
any clock waveform, stopped clocks included. With delays the change shows
only as a half-cycle path to the write pins, a matter for static timing.
With the write clocks of every 64-entry line inverted, all twelve runs pass.

In 2.0 two more kinds of mutant are unobservable, both on clock gates.

*A macro's gate held open* (its test enable stuck at 1 or inverted in
``macro_clock_gate.sv``). In the functional mode the macro is then clocked
on every cycle, as in 1.2, and stores and returns the same data on every
access. Only the read
data of idle cycles changes, which no port sees (see `Idle read cycles`_).

*The assembly's entry gate held open* (``test_enable`` of ``u_entry_gate``
stuck at 1). The entry registers then load on every cycle. Between two reads
the read port gets no clock edge and its data still holds the last entry
read, so they load the same value again.

The bench cannot see either, so the project's edge counts stand in for it.
Over the workload they count the edges at every SRAM clock pin against its
port's accesses and the edges at every clock gate's output against the
enabled edges of its input, on the RTL and on the final netlist, and they
miss on each of these two mutants written as a patch
(``lowpower/faults/macro_gate_test_enable.patch`` and
``unit_gate_test_enable.patch``, ``make edges-faults-test-enable
gate-edges-faults``, run gate-edges).

Floorplan
---------

The outline is frozen. It was derived once, at RTL freeze, from the frozen
netlist: the core is (standard-cell area + 3,532 um2 of macros) / 0.52, 4.5
times as wide as it is tall, rounded down to whole rows and sites. Macro
halos count as free area in that figure. The floorplan script now places the
frozen figures and no longer derives them, so a change of synthesis cannot
move the outline:

=====  ==========  ===========  ==========
       width (um)  height (um)  area (um2)
=====  ==========  ===========  ==========
die    294.678     68.850       20,288.6
core   290.358     64.530       18,736.8
=====  ==========  ===========  ==========

The core sits 2.16 um inside the die on every side. The floorplan check fails
when a placed database's die or core differs from these figures. This 4.5:1
strip is the first transmitter's outline, used by releases 1.0 to 2.1, and
release 3.0 has one of its own (see `Second transmitter's outline (release
3.0)`_). Data flows from west to east, and the floorplan script sizes each
band from its unit's synthesized area and macros.

==================  ==========================================================
band (from west)    contents
==================  ==========================================================
feedback, mapper    FIFO at the south-west, mapper and pilot RAM under the
                    framer pins at the north-west
assembly            X at the north edge and Y at the south edge, offset in x
forward transform   64x64 at the north edge, 32x46 at the south edge
reorder, equalizer  reorder X and Y, both banks, the equalizer multiplies
inverse transform   64x64 and 32x46
output              output reorder X and Y, skew delays and DAC registers
                    above the DAC pins, APB registers at the east edge
==================  ==========================================================

Macros sit flush against the north or south core edge, so no short row forms
beside them. Two 33.6 um register files never share an x range, because two
of them do not fit the height with a channel between them. SRAM pins are all
on the macro's left edge on M4, so each macro faces the logic that uses it (MY
where that logic is to the east), with a channel of at least 10 um on the pin
side for hold buffers.

The power grid uses M1 and M2 followpins, M5 and M6 straps, and a mesh of M8
(along the strip) and M9 (across it), whose M9 straps are the block's supply
pins. Macro grids join each SRAM's M4 supply bars on M5. Signals use M2 to M7.

Second transmitter's outline (release 3.0)
-------------------------------------------

The ONU family's second transmitter stacks its 64 engines at a smaller array
pitch than the first, which sets the engine's die height to 58.320 um. Release
3.0 is release 2.1 laid out again for that height, with the same core area, so
the strip becomes lower and longer. The function, clocks and budgets are those
of 2.1 (see `28 GBd grade (release 2.1)`_), and every port stays on its edge,
on its layer and in its order. The pins move with the new edge lengths, so
3.0 has an abstract of its own and cannot replace 2.1 in the first transmitter.
Releases 1.0 to 2.1 stay as released beside it.

The 4.5:1 strip of `Floorplan`_ is the first transmitter's outline. This
section gives the second transmitter's outline in its place. The band order,
the macro rules and the layers of the power grid in `Floorplan`_ hold for 3.0
as they stand.

Release 3.0 is signed off on a configuration of its own (``txdsp-h58``) with
the limits of 2.1. In place of 2.1's goal on the die area (at most
20,289 um2), its locked goals hold the die height at 58.31 to 58.33 um, the
die area at 20,480 to 20,490 um2 and the core area at no more than 18,740 um2,
so the sign-off judges the outline itself. It is held to the 2.1 database in
its ports and pin order (edge and order), and not in its outline or pin
positions.

Outline at 58.320 um
~~~~~~~~~~~~~~~~~~~~

The core is 4.32 um lower than the die, so it is 54.000 um tall, which is 200
rows of 0.27 um. 2.0's core area of 18,736.8 um2 over that height is
346.978 um, and we round it up to 6,426 sites of 0.054 um. The core sits
2.16 um inside the die on every side, as in 2.0:

=====  ==========  ===========  ==========  ======
       width (um)  height (um)  area (um2)  aspect
=====  ==========  ===========  ==========  ======
die    351.324     58.320       20,489.2    6.02
core   347.004     54.000       18,738.2    6.43
=====  ==========  ===========  ==========  ======

Against 2.0's core the strip is 19.5% longer and 16.3% lower, and the core
area is 1.4 um2 larger. 2.1's netlist has 6,343.6 um2 of standard cells, so
with the 3,532 um2 of macros it starts at (6,343.6 + 3,532) / 18,738.2 =
52.7%, as in 2.0's outline. Macro halos count as free area, as in
`Floorplan`_. The floorplan check holds this figure within one point of 52%,
so the synthesized cells of 3.0 can grow to about 6,399 um2 (53.0%) and no
further. Buffers and duplicate drivers that placement repair adds are not in
the figure, because it is taken from synthesis.

The flow takes the outline from its outline option
(``FLOW_OUTLINE=347.004x54.000``), which sets the die, the core and the core
aspect that the floorplan check expects (6.43 here, 4.5 when the option is
unset). The check then misses on any other die or core, as it does for the
frozen outline.

Bands and macros
~~~~~~~~~~~~~~~~

The bands follow the data flow from west to east as in 2.1. Each band is at
least as wide as its macros and their pin channels need. In 3.0 the feedback
and mapper band, the assembly band and the output band are held at that width,
and the other three share the rest of the core by their units' synthesized
area. Over 54 um of rows, a band of a given area is 19.5% wider than in 2.0's
outline.

==================  ================  ===================
band (from west)    x (um)            width its macros
                                      need (um)
==================  ================  ===================
feedback, mapper    2.2 to 40.8       38.6
assembly            40.8 to 81.6      40.9
forward transform   81.6 to 146.9     28.9
reorder, equalizer  146.9 to 245.6    60.0
inverse transform   245.6 to 308.3    28.9
output              308.3 to 349.2    40.9
==================  ================  ===================

The 14 macros are placed as below. x is the macro's west side, from the die's
west edge. Each macro is flush with its core edge and has a 2 um halo, and its
pins face the logic that uses it with a pin channel of at least 10 um on that
side. The two 64-sample lines sit 0.032 um below the north core edge, because
their origin is rounded down to the 0.048 um pitch on which their pins land on
M4 tracks.

=================================  ==================  ============  =====  =======  ===========  ====
macro                              master              size (um)     edge   x (um)   orientation  pins
=================================  ==================  ============  =====  =======  ===========  ====
pilot RAM                          fakeram7_256x32     8.36 x 42.0   north  2.160    MY           east
feedback FIFO                      fakeregfile_32x46   6.08 x 16.8   south  22.680   MY           east
assembly buffer X                  fakeregfile_128x64  8.36 x 33.6   north  50.760   R0           west
assembly buffer Y                  fakeregfile_128x64  8.36 x 33.6   south  71.280   R0           west
forward transform, 64-sample line  fakeregfile_64x64   8.36 x 28.0   north  83.808   MY           east
forward transform, 32-sample line  fakeregfile_32x46   6.08 x 16.8   south  92.448   MY           east
reorder X                          fakeregfile_128x64  8.36 x 33.6   north  146.934  MY           east
reorder Y                          fakeregfile_128x64  8.36 x 33.6   south  167.778  R0           west
coefficient bank 0                 fakeram7_128x64     16.72 x 21.6  north  226.908  R0           west
coefficient bank 1                 fakeram7_128x64     16.72 x 21.6  south  226.908  R0           west
inverse transform, 64-sample line  fakeregfile_64x64   8.36 x 28.0   north  247.806  MY           east
inverse transform, 32-sample line  fakeregfile_32x46   6.08 x 16.8   south  256.446  MY           east
output reorder X                   fakeregfile_128x64  8.36 x 33.6   north  308.286  MY           east
output reorder Y                   fakeregfile_128x64  8.36 x 33.6   south  328.806  MY           east
=================================  ==================  ============  =====  =======  ===========  ====

What the lower height changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros keep their sizes, so the tall ones leave less room above or below
them than in 2.0's outline. This matters in three places, and the power grid
changes with the length.

The pilot RAM is 42.0 um tall and sits at the north edge, from y 14.16 to
56.16 um. That leaves 12.0 um of core under it, and 10.0 um of rows (37 rows)
under its halo, which are free for the mapper band's cells. The feedback FIFO
at the south edge reaches y 20.96 um with its halo, above the RAM's lower
side, so it cannot share an x range with the RAM or with the RAM's pin
channel, which runs to x 20.52 um. The FIFO therefore starts at x 22.68 um,
further into its band.

In each transform, the 64-sample line (28.0 um tall, at the north edge) and
the 32-sample line (16.8 um, at the south edge) would leave 9.17 um between
them in one x range, less than the 10 um channel that two macros sharing an x
range must keep. The 32-sample line moves east and starts 0.28 um past the
64-sample line's east side, under that line's pin channel (x 92.448 against
92.168 um in the forward transform, 256.446 against 256.166 um in the inverse
one).

The equalizer's two coefficient banks are 21.6 um tall and share the x range
from 226.908 to 243.628 um, one at each edge. They keep 10.8 um between them
(y 23.76 to 34.56 um), which meets the 10 um channel, and 6.8 um of rows are
left between their halos. The 33.6 um register files still never share an x
range.

The power grid keeps its layers and strap pitches. M8 runs along the strip and
has five straps a rail over the lower core. M9 runs across it at a pitch of
21.6 um, so the longer strip has 16 M9 straps a rail, against 14 in 2.1, and
these are still the block's supply pins.

Pins
~~~~

Every port is on the edge, on the layer and in the order of 2.1, and each
interface keeps the share of its edge that it has in 2.1. The positions are
new, since the north and south edges are longer and the west and east edges
shorter. Positions below are pin centres from the die's south-west corner, in
x on the north and south edges and in y on the west and east edges. North and
south pins are on M5, west and east pins on M4.

==========================================  =====  =====  ==========  ==========
pins                                        edge   count  first (um)  last (um)
==========================================  =====  =====  ==========  ==========
``fr_valid``, ``fr_first``, ``fr_data``,    north  19     15.036      103.788
``fr_ready``
``rst_half_n``, ``clk_half``, ``clk_dsp``,  north  4      170.460     180.876
``rst_dsp_n``
``scan_en``, ``scan_mode``, ``scan_in``     north  10     194.220     216.108
``scan_out``                                south  8      108.012     132.300
``dac_*``                                   south  45     235.788     337.596
``rst_rx_n``, ``clk_rx``, ``fb_valid``,     west   35     4.572       20.268
``fb_data``
``rst_apb_n``, ``clk_apb``, ``apb_*``       east   83     7.836       50.508
==========================================  =====  =====  ==========  ==========

The clock pins stay at the middle of the north edge, with ``clk_half`` at x
173.916 um and ``clk_dsp`` at 177.420 um on either side of the die's middle at
175.662 um. The ends of the core are 173.5 um from them along the strip,
against 145.2 um in 2.1, so the clock tree reaches further. The 35 west pins
are 0.432 to 0.480 um apart and the 83 east pins 0.480 to 0.528 um, at least
nine M4 track pitches of 0.048 um.

Sign-off
--------

The block is signed off by the sign-off command on its own configuration,
in both modes at SS, TT and FF with extracted parasitics. ``txdsp`` is one
flat hard block with no hardened partition inside it, so there is no
hierarchy to time flat: the command's timing of the flat layout is the whole
timing of the block. The project's own scripts cover what the command does
not measure: a scan shift through every chain of the scan netlist, a
four-state simulation of the reset, the skew and insertion delay of clk_dsp
and clk_half together, the utilization, the share of hold cells by clock pair,
the share of SLVT cells and the use of M1 by signal wires.

Release 1.1 is signed off on a configuration of its own (``txdsp-polarity``)
with the same limits. Besides the checks above, it holds the 1.1 layout to the
1.0 database: the ports, pins and pin order, the outline, the place of every
1.0 cell and the clock tree must stay as they were, apart from the new sinks
and the listed exceptions.

Release 2.0 is signed off on a configuration of its own (``txdsp-lowpower``)
with the same limits and a goal on the power at the workload. It is laid out
again inside, so it is held to the 1.2 database only in its ports, pins, pin
order and outline.

Unit interfaces
---------------

The clk_dsp chain units (assembly read side, fft, reorder, equalizer, ifft,
output) pass blocks as a sample stream:

=========  =======  ==========================================================
signal     width    meaning
=========  =======  ==========================================================
valid      1        a sample is present
first      1        the first sample of a block (X, position 0)
re, im     W each   signed components
block      16       the block number, valid in the cycle of ``first``
=========  =======  ==========================================================

A block is 128 consecutive valid cycles, X and Y alternating with X first.
Between blocks ``valid`` may stay low for any number of cycles. The reorder's
output adds the partner's components (``partner_re``, ``partner_im``).
