"""Bit-exact reference model of txdsp, from the specification and interface documents."""

import math

MASK16 = 0xFFFF

# register map
ID = 0x000
RESET_STATUS = 0x004
FRAMER_ERRORS = 0x100
BLOCK_COUNT = 0x104
SKEW = 0x200
ARM = 0x204
SWAP_STATUS = 0x208
LAST_BLOCK = 0x20C
DROP_ACTIVE = 0x210
DROP_SEQUENCE = 0x214
FIFO_OVERFLOW = 0x300
PILOT_RAM = 0x400
PILOT_RAM_END = 0x7FC

# section kinds
DATA = 0
PREAMBLE = 1
IDLE = 2
IDLE_RESERVED = 3

# reset bits of the RESET script line
RESET_HALF = 1
RESET_DSP = 2
RESET_RX = 4
RESET_APB = 8

GRAY_LEVEL = {0: -3, 1: -1, 3: 1, 2: 3}


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def signed16(value):
    return wrap(value, 16)


def rev6(index):
    result = 0
    for bit in range(6):
        result |= ((index >> bit) & 1) << (5 - bit)
    return result


def round_away(value):
    if value < 0:
        return -math.floor(-value + 0.5)
    return math.floor(value + 0.5)


def symbol_level(code):
    return GRAY_LEVEL[code & 3], GRAY_LEVEL[(code >> 2) & 3]


def alamouti(pair_byte):
    """Levels of slots 2j and 2j+1 for X and Y from one symbol pair byte."""
    s1 = symbol_level(pair_byte & 15)
    s2 = symbol_level(pair_byte >> 4)
    x = [s1, (-s2[0], s2[1])]
    y = [s2, (s1[0], -s1[1])]
    return x, y


class Arithmetic:
    """W-bit transform, equalizer and output arithmetic, with wrap and saturation counts."""

    def __init__(self, width):
        if not 10 <= width <= 13:
            raise ValueError("W must be 10 to 13")
        self.width = width
        self.level_scale = 7 << (width - 6)
        self.cosine = []
        self.sine = []
        for e in range(64):
            theta = 2 * math.pi * e / 64
            self.cosine.append(round_away((1 << (width - 1)) * math.cos(theta)))
            self.sine.append(round_away((1 << (width - 1)) * math.sin(theta)))
        self.wraps = {"forward": 0, "inverse": 0}
        self.saturations = 0

    def _wrap(self, value, counter):
        result = wrap(value, self.width)
        if result != value:
            self.wraps[counter] += 1
        return result

    def _half(self, value):
        return (value + 1) >> 1

    def _twiddle(self, sample, e, inverse, counter):
        if e == 0:
            return sample
        real, imag = sample
        tr = self.cosine[e]
        ti = self.sine[e] if inverse else -self.sine[e]
        pr = real * tr - imag * ti
        pi = real * ti + imag * tr
        offset = 1 << (self.width - 2)
        shift = self.width - 1
        return (self._wrap((pr + offset) >> shift, counter),
                self._wrap((pi + offset) >> shift, counter))

    def transform(self, samples, inverse=False):
        """Radix-2^2 transform of 64 (re, im) pairs in natural order.

        Returns the 64 outputs in bit-reversed order: position m holds bin
        (or sample) rev6(m).
        """
        counter = "inverse" if inverse else "forward"
        values = list(samples)
        for stage_pair in range(3):
            size = 64 >> (2 * stage_pair)
            quarter = size // 4
            result = [None] * 64
            for group in range(0, 64, size):

                def at(a, b, c):
                    return group + a * 2 * quarter + b * quarter + c

                # BF2I
                first = {}
                for b in range(2):
                    for c in range(quarter):
                        s = values[at(0, b, c)]
                        t = values[at(1, b, c)]
                        first[0, b, c] = (self._wrap(self._half(s[0] + t[0]), counter),
                                          self._wrap(self._half(s[1] + t[1]), counter))
                        first[1, b, c] = (self._wrap(self._half(s[0] - t[0]), counter),
                                          self._wrap(self._half(s[1] - t[1]), counter))

                # trivial rotation
                for c in range(quarter):
                    real, imag = first[1, 1, c]
                    if inverse:
                        first[1, 1, c] = (self._wrap(-imag, counter), real)
                    else:
                        first[1, 1, c] = (imag, self._wrap(-real, counter))

                # BF2II and twiddle
                for a in range(2):
                    for c in range(quarter):
                        s = first[a, 0, c]
                        t = first[a, 1, c]
                        if inverse:
                            total = (s[0] + t[0], s[1] + t[1])
                            difference = (s[0] - t[0], s[1] - t[1])
                        else:
                            total = (self._half(s[0] + t[0]), self._half(s[1] + t[1]))
                            difference = (self._half(s[0] - t[0]), self._half(s[1] - t[1]))
                        for b, value in ((0, total), (1, difference)):
                            value = (self._wrap(value[0], counter), self._wrap(value[1], counter))
                            if stage_pair < 2:
                                e = c * (a + 2 * b) * (1 if stage_pair == 0 else 4)
                                value = self._twiddle(value, e, inverse, counter)
                            result[at(a, b, c)] = value
            values = result
        return values

    def natural(self, reversed_order):
        ordered = [None] * 64
        for position, value in enumerate(reversed_order):
            ordered[rev6(position)] = value
        return ordered

    def equalize(self, bins, coefficients):
        """Widely-linear multiply of 64 natural-order bins by (ar, ai, br, bi) per bin."""
        result = []
        for k in range(64):
            xr, xi = bins[k]
            pr, pi = bins[(64 - k) % 64]
            ar, ai, br, bi = coefficients[k]
            real = ar * xr - ai * xi + br * pr + bi * pi
            imag = ar * xi + ai * xr + bi * pr - br * pi
            pair = []
            for total in (real, imag):
                rounded = (total + (1 << 13)) >> 14
                clipped = saturate(rounded, self.width)
                if clipped != rounded:
                    self.saturations += 1
                pair.append(clipped)
            result.append(tuple(pair))
        return result

    def code(self, value):
        shift = self.width - 10
        if shift > 0:
            value = (value + (1 << (shift - 1))) >> shift
        return saturate(value, 8)


class Engine:
    """One txdsp engine, driven in a logical order of framer words, messages and APB accesses.

    Values that depend on the timing of a reset in mid-traffic or of a lossy
    message stream are tracked per register in ``unknown`` (a bit mask), so a
    case generator never checks them.
    """

    def __init__(self, width=12):
        self.width = width
        self.arith = Arithmetic(width)
        self.pilot_ram = [None] * 256
        self.banks = [[None] * 128 for _ in range(2)]
        self.outputs = []
        self.blocks = []
        self.unknown = {}
        self.lossy_bank = None
        self.b_last_unknown = False
        self._reset_half()
        self._reset_dsp()
        self._reset_rx()

    # resets

    def _reset_half(self):
        self.mapper_state = "header0"
        self.framer_errors = 0
        self.block_count = 0

    def _reset_dsp(self):
        self.loaded = [False, False]
        self.active = None
        self.armed = False
        self.arm_block = 0
        self.arm_bank = 0
        self.refused_late = False
        self.refused_unloaded = False
        self.last_swap = 0
        self.b_last = 0
        self.seen = False
        self.b_last_unknown = False
        self.drop_active = 0
        self.drop_sequence = 0
        self.update_bank = None
        self.update_next = 0
        self.staged = [0, 0, 0, 0]
        self.lossy_bank = None
        self.skew = 0
        for register in (SWAP_STATUS, ARM, LAST_BLOCK, DROP_ACTIVE, DROP_SEQUENCE, SKEW):
            self.unknown.pop(register, None)

    def _reset_rx(self):
        self.overflow_count = 0
        self.overflow_flag = False
        self.unknown.pop(FIFO_OVERFLOW, None)

    def reset(self, bits, mid_traffic=True):
        """Apply the resets of a RESET line (bit 0 half, 1 dsp, 2 rx, 3 apb).

        rst_dsp_n also clears the clk_half registers and the FIFO write side
        with its overflow count, and rst_half_n keeps the bank state, b_last,
        the counts and SKEW. With mid_traffic, words may be dropped by the
        mapper after the release (it waits for fr_first), so the framer counts
        become unknown, and so does b_last until the next block reaches the
        equalizer, because a block may pass it on either side of the reset.
        """
        if bits & (RESET_HALF | RESET_DSP):
            self._reset_half()
            self.unknown.pop(FRAMER_ERRORS, None)
            self.unknown.pop(BLOCK_COUNT, None)
        if bits & RESET_DSP:
            self._reset_dsp()
        if bits & (RESET_RX | RESET_DSP):
            self._reset_rx()
        if mid_traffic and bits & (RESET_HALF | RESET_DSP):
            self.unknown[FRAMER_ERRORS] = MASK16
            self.unknown[BLOCK_COUNT] = MASK16
            self.unknown[LAST_BLOCK] = 0x1FFFF
            self.b_last_unknown = True

    def _unsure(self, register, bits):
        if bits:
            self.unknown[register] = self.unknown.get(register, 0) | bits

    def _known(self, register, bits):
        remaining = self.unknown.get(register, 0) & ~bits
        if remaining:
            self.unknown[register] = remaining
        else:
            self.unknown.pop(register, None)

    # mapper

    def _pilot_word(self, address):
        word = self.pilot_ram[address]
        if word is None:
            raise ValueError("pilot RAM word %d read before it was written" % address)
        return word

    def _section_kind(self, j):
        kind = self.overlap_kind if j < 8 else self.new_kind
        return IDLE if kind == IDLE_RESERVED else kind

    def data_pairs(self, overlap_kind, new_kind):
        """Slot pairs j that take framer data for a header, in order."""
        pilot_map = self._pilot_word(0)
        pairs = []
        for j in range(32):
            kind = overlap_kind if j < 8 else new_kind
            if kind == DATA and not (pilot_map >> j) & 1:
                pairs.append(j)
        return pairs

    def _start_block(self, header):
        self.overlap_kind = header & 3
        self.new_kind = (header >> 2) & 3
        self.preamble_index = (header >> 4) & 63
        self.pair_bytes = [None] * 32
        pilot_map = self._pilot_word(0)
        for j in range(32):
            kind = self._section_kind(j)
            if kind == PREAMBLE:
                address = (14 + 6 * self.preamble_index + j // 4) % 256
                self.pair_bytes[j] = (self._pilot_word(address) >> (8 * (j % 4))) & 0xFF
            elif kind == DATA and (pilot_map >> j) & 1:
                self.pair_bytes[j] = (self._pilot_word(1 + j // 4) >> (8 * (j % 4))) & 0xFF
        self.pending_pairs = self.data_pairs(self.overlap_kind, self.new_kind)
        self.mapper_state = "header1"

    def _framer_error(self):
        self.framer_errors = min(self.framer_errors + 1, MASK16)

    def framer_word(self, first, data):
        data &= MASK16
        if self.mapper_state == "header0":
            if not first:
                self._framer_error()
                return
            self._start_block(data)
            return
        if first:
            self._framer_error()
            self._start_block(data)
            return
        if self.mapper_state == "header1":
            self.block_number = data
            self.mapper_state = "data"
        else:
            for byte in (data & 0xFF, data >> 8):
                if self.pending_pairs:
                    self.pair_bytes[self.pending_pairs.pop(0)] = byte
        if not self.pending_pairs:
            self._complete_block()

    def _complete_block(self):
        self.mapper_state = "header0"
        self.block_count = (self.block_count + 1) & MASK16
        scale = self.arith.level_scale
        streams = ([], [])
        for j in range(32):
            byte = self.pair_bytes[j]
            if byte is None:
                for stream in streams:
                    stream.extend([(0, 0), (0, 0)])
                continue
            x, y = alamouti(byte)
            for stream, levels in zip(streams, (x, y)):
                for real, imag in levels:
                    stream.append((real * scale, imag * scale))
        self._chain(streams[0], streams[1], self.block_number)

    # clk_dsp chain

    def _swap_check(self, number):
        if self.armed and (number - self.arm_block) % 65536 < 64:
            if self.active is not None:
                self.loaded[self.active] = False
            self.active = self.arm_bank
            self.armed = False
            self.last_swap = number
        self.b_last = number
        self.seen = True
        self.b_last_unknown = False
        self.unknown.pop(LAST_BLOCK, None)

    def _coefficients(self, pol):
        if self.active is None:
            return [(16384, 0, 0, 0)] * 64
        entries = self.banks[self.active][pol * 64:pol * 64 + 64]
        if any(entry is None for entry in entries):
            raise ValueError("active bank %d has unwritten entries" % self.active)
        return entries

    def _chain(self, x_samples, y_samples, number):
        arith = self.arith
        self.blocks.append({"number": number, "input": (list(x_samples), list(y_samples))})
        x_bins = arith.natural(arith.transform(x_samples))
        y_bins = arith.natural(arith.transform(y_samples))
        self._swap_check(number)
        x_equalized = arith.equalize(x_bins, self._coefficients(0))
        y_equalized = arith.equalize(y_bins, self._coefficients(1))
        x_time = arith.natural(arith.transform(x_equalized, inverse=True))
        y_time = arith.natural(arith.transform(y_equalized, inverse=True))
        tributaries = [
            [arith.code(value[0]) for value in x_time],
            [arith.code(value[1]) for value in x_time],
            [arith.code(value[0]) for value in y_time],
            [arith.code(value[1]) for value in y_time],
        ]
        delays = [(self.skew >> (4 * t)) & 7 for t in range(4)]
        tag = number & 0xFFF
        for cycle in range(48):
            codes = tuple(tributaries[t][16 + cycle - delays[t]] for t in range(4))
            self.outputs.append((tag,) + codes)

    # feedback

    def _accepts(self, bank):
        return self.active != bank and not (self.armed and self.arm_bank == bank)

    def feedback(self, message):
        value = message & MASK16
        q = (message >> 16) & 0x1FF
        bank = (message >> 25) & 1
        if not self._accepts(bank):
            self.drop_active = min(self.drop_active + 1, MASK16)
            return
        if q == 0:
            # also abandons an update of the other bank
            self.update_bank = bank
            self.update_next = 0
            self.loaded[bank] = False
            if self.lossy_bank == bank:
                self.lossy_bank = None
                self._known(SWAP_STATUS, 1 << (2 + bank))
        if self.lossy_bank is not None:
            raise ValueError("message judged while the update state is unknown")
        if self.update_bank == bank and q == self.update_next:
            self.staged[q & 3] = value
            if q & 3 == 3:
                entry = tuple(signed16(field) for field in self.staged)
                self.banks[bank][q >> 2] = entry
            if q == 511:
                self.loaded[bank] = True
                self.update_bank = None
            else:
                self.update_next = q + 1
            return
        self.drop_sequence = min(self.drop_sequence + 1, MASK16)

    def feedback_lossy(self, messages, overflow=False):
        """Messages of which an unknown subset is lost (FIFO overflow or rst_rx_n).

        Every message must be for one bank that accepts messages. Afterwards
        that bank's loaded flag, the update state and the sequence-drop count
        are unknown until the bank's next q = 0 and a clearing write.
        """
        banks = {(message >> 25) & 1 for message in messages}
        if len(banks) != 1:
            raise ValueError("a lossy stream must target one bank")
        bank = banks.pop()
        if not self._accepts(bank):
            raise ValueError("a lossy stream must target a bank that accepts messages")
        may_load = self.loaded[bank] or any((m >> 16) & 0x1FF == 511 for m in messages)
        self.lossy_bank = bank
        self.update_bank = None
        self.loaded[bank] = False
        self.banks[bank] = [None] * 128
        if may_load:
            self._unsure(SWAP_STATUS, 1 << (2 + bank))
        self._unsure(DROP_SEQUENCE, MASK16)
        if overflow:
            self.overflow_flag = True
            self.overflow_count = 1
            self.unknown[FIFO_OVERFLOW] = MASK16

    # arming

    def _arm(self, data):
        block = data & MASK16
        bank = (data >> 16) & 1
        if self.lossy_bank == bank:
            raise ValueError("arm of a bank whose loaded flag is unknown")
        self._known(SWAP_STATUS, 3 << 5)

        # The unloaded check comes first, so an arm that is also late shows
        # as unloaded. A refusal sets the flag of its reason, clears the other
        # and leaves ARM and any armed swap as they were.
        if not self.loaded[bank] or self.active == bank:
            self.refused_unloaded = True
            self.refused_late = False
            return
        late_options = {False}
        if self.seen or self.b_last_unknown:
            late_options = {(block - self.b_last - 1) % 65536 >= 32768}
            if self.b_last_unknown:
                late_options.add(False)
        if len(late_options) != 1:
            raise ValueError("arm whose lateness depends on an unknown b_last")
        if late_options.pop():
            self.refused_late = True
            self.refused_unloaded = False
            return
        self.armed = True
        self.arm_block = block
        self.arm_bank = bank
        self.refused_late = False
        self.refused_unloaded = False

    def _cancel(self):
        # The refusal flags stay, and ARM keeps the a and t of the last arm.
        self.armed = False

    # APB

    def mapped(self, address):
        address &= 0xFFC
        registers = (ID, RESET_STATUS, FRAMER_ERRORS, BLOCK_COUNT, SKEW, ARM, SWAP_STATUS,
                     LAST_BLOCK, DROP_ACTIVE, DROP_SEQUENCE, FIFO_OVERFLOW)
        return address in registers or PILOT_RAM <= address <= PILOT_RAM_END

    def read(self, address):
        address &= 0xFFC
        if not self.mapped(address):
            raise ValueError("read of unmapped address 0x%03x" % address)
        if address == ID:
            return 0x54580100 | self.width
        if address == RESET_STATUS:
            return 0
        if address == FRAMER_ERRORS:
            return self.framer_errors
        if address == BLOCK_COUNT:
            return self.block_count
        if address == SKEW:
            return self.skew
        if address == ARM:
            return self.arm_block | (self.arm_bank << 16) | (self.armed << 31)
        if address == SWAP_STATUS:
            value = (self.active is not None)
            value |= (self.active == 1) << 1
            value |= self.loaded[0] << 2
            value |= self.loaded[1] << 3
            value |= self.armed << 4
            value |= self.refused_late << 5
            value |= self.refused_unloaded << 6
            value |= self.last_swap << 16
            return int(value)
        if address == LAST_BLOCK:
            return self.b_last | (self.seen << 16)
        if address == DROP_ACTIVE:
            return self.drop_active
        if address == DROP_SEQUENCE:
            return self.drop_sequence
        if address == FIFO_OVERFLOW:
            return self.overflow_count | (self.overflow_flag << 31)
        word = self.pilot_ram[(address - PILOT_RAM) >> 2]
        if word is None:
            raise ValueError("read of an unwritten pilot RAM word")
        return word

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if not self.mapped(address):
            raise ValueError("write of unmapped address 0x%03x" % address)
        if address == FRAMER_ERRORS:
            self.framer_errors = 0
            self.unknown.pop(address, None)
        elif address == SKEW:
            self.skew = data & 0x7777
        elif address == ARM:
            if data >> 31:
                self._cancel()
            else:
                self._arm(data)
        elif address == DROP_ACTIVE:
            self.drop_active = 0
            self.unknown.pop(address, None)
        elif address == DROP_SEQUENCE:
            self.drop_sequence = 0
            self.unknown.pop(address, None)
        elif address == FIFO_OVERFLOW:
            self.overflow_count = 0
            self.overflow_flag = False
            self.unknown.pop(address, None)
        elif address >= PILOT_RAM:
            self.pilot_ram[(address - PILOT_RAM) >> 2] = data
