#!/usr/bin/env python3
"""Generate the testbench case folders tests/cases/<case>/ from the reference model.

Every file in a case folder is generated: framer.hex, feedback.hex, apb.hex and
expect.hex, in the formats read by the testbench, from fixed seeds, so running
``python3 model/gen_cases.py`` again gives the same files. W is read from
rtl/txdsp_pkg.sv unless --width is given.

Script lines are ordered so that every expected value is independent of the
testbench's timing. A block whose output depends on SKEW or on a swap is only
sent after an event raised behind the register write, a register write that
affects blocks waits for every block sent so far, and values the model marks
as unknown (timing of a reset, a lossy message stream, or a point the
specification leaves open) are masked out of CHECK and POLL lines.

The overflow case needs one fixed testbench behaviour: when its feedback
stream leaves its wait for the overflow event, the testbench stops clk_dsp and
clk_half for exactly 100 ns while the 64 messages after that wait go out back to
back. The reset cases are meant for the testbench's tag mode.
"""

import argparse
import cmath
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import txdsp_model as model
from txdsp_model import (ARM, BLOCK_COUNT, DATA, DROP_ACTIVE, DROP_SEQUENCE, FIFO_OVERFLOW,
                         FRAMER_ERRORS, ID, IDLE, IDLE_RESERVED, LAST_BLOCK, PILOT_RAM, PREAMBLE,
                         RESET_APB, RESET_DSP, RESET_HALF, RESET_RX, RESET_STATUS, SKEW,
                         SWAP_STATUS)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ALL = 0xFFFFFFFF
LOADED = (1 << 2, 1 << 3)
IDENTITY = [(16384, 0, 0, 0)] * 128

OVERFLOW_EVENT = 2

DESCRIPTIONS = {
    "workload": "sustained all-data blocks with pilots through a loaded random bank, run-ahead framer",
    "bursts": "preamble, idle and data blocks, overlap kinds, odd D, aborts, stray framer words, pilot maps",
    "pacing": "run-ahead and paused framer, the same blocks as a plain run, for constant latency",
    "swaps": "pass-through after reset, arm refusals, cancel, far and wrapping swaps, drops",
    "feedback": "back-to-back full updates of both banks, abandoned update, no overflow",
    "overflow": "FIFO overflow with clk_dsp and clk_half stopped for 100 ns, then recovery",
    "skew": "SKEW changed between blocks, including 7 and 0 on each tributary",
    "apb": "every register read and written, errors, pilot RAM access while blocks stream",
    "reset_dsp": "rst_dsp_n in mid-traffic with an identity bank, tag mode",
    "reset_half": "rst_half_n in mid-traffic with an identity bank, tag mode",
    "reset_rx": "rst_rx_n in mid-update and mid-traffic, FIFO recovery, tag mode",
    "reset_all": "all four resets together in mid-traffic, tag mode",
}


def message(bank, q, value, reserved=0):
    return (reserved << 26) | (bank << 25) | (q << 16) | (value & 0xFFFF)


def update_messages(bank, coefficients, rng=None):
    messages = []
    for q in range(512):
        reserved = rng.randrange(64) if rng else 0
        messages.append(message(bank, q, coefficients[q >> 2][q & 3], reserved))
    return messages


def random_coefficients(rng, gain=0.9):
    """Bank entries from short random impulse responses, so no sample can wrap."""
    entries = [None] * 128
    for pol in range(2):
        direct = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * 0.25 ** n for n in range(6)]
        direct[0] = complex(3.0, rng.uniform(-0.5, 0.5))
        conjugate = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * 0.3 for _ in range(4)]
        total = sum(abs(tap) for tap in direct + conjugate)
        direct = [tap * gain / total for tap in direct]
        conjugate = [tap * gain / total for tap in conjugate]
        for k in range(64):
            a = sum(tap * cmath.exp(-2j * cmath.pi * k * n / 64) for n, tap in enumerate(direct))
            b = sum(tap * cmath.exp(-2j * cmath.pi * k * n / 64) for n, tap in enumerate(conjugate))
            entries[pol * 64 + k] = tuple(round(16384 * part) for part in (a.real, a.imag, b.real, b.imag))
    return entries


class Case:
    """Builds the four script files of a case while driving the model in the same order."""

    def __init__(self, name, width, seed, tag_mode=False):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = model.Engine(width)
        self.tag_mode = tag_mode
        self.framer = []
        self.feedback = []
        self.apb = []
        self.raised = {}
        self.next_event = 1
        self.state_version = 0
        self.framer_version = 0
        self.dac_waited = 0
        self.equalizer_waited = 0
        self.feedback_sent = True
        self.messages_settled = True
        self.after_reset = False

    @property
    def blocks_out(self):
        return len(self.engine.outputs) // 48

    # framer stream

    def framer_wait(self, event):
        if event not in self.raised:
            raise ValueError("framer waits for event %d before it is raised" % event)
        self.framer.append((2 << 18) | event)
        self.framer_version = self.raised[event]

    def pause(self, cycles):
        self.framer.append((1 << 18) | cycles)

    def words(self, words, pauses=None):
        pauses = pauses or {}
        for index, (first, data) in enumerate(words):
            if index in pauses:
                self.pause(pauses[index])
            before = self.blocks_out
            self.engine.framer_word(first, data)
            self.framer.append((first << 16) | (data & 0xFFFF))
            if self.blocks_out != before and self.framer_version != self.state_version:
                raise ValueError("a block may race a register write")

    def header(self, overlap, new, preamble=0, reserved=0):
        return overlap | (new << 2) | (preamble << 4) | (reserved << 10)

    def block_words(self, number, overlap=DATA, new=DATA, preamble=0, reserved=0, pair_bytes=None):
        count = len(self.engine.data_pairs(overlap, new))
        if pair_bytes is None:
            pair_bytes = [self.rng.randrange(256) for _ in range(count)]
        padded = list(pair_bytes) + [self.rng.randrange(256)]
        words = [(1, self.header(overlap, new, preamble, reserved)), (0, number)]
        for index in range(0, count, 2):
            words.append((0, padded[index] | (padded[index + 1] << 8)))
        return words

    def block(self, number, overlap=DATA, new=DATA, preamble=0, reserved=0, pauses=None):
        self.words(self.block_words(number, overlap, new, preamble, reserved), pauses)

    # feedback stream

    def feedback_wait(self, event):
        if event not in self.raised:
            raise ValueError("feedback waits for event %d before it is raised" % event)
        self.feedback.append((2 << 34) | event)

    def gap(self, cycles):
        self.feedback.append((1 << 34) | cycles)

    def messages(self, messages, gaps=None):
        gaps = gaps or {}
        for index, value in enumerate(messages):
            if index in gaps:
                self.gap(gaps[index])
            self.engine.feedback(value)
            self.feedback.append(value)
        self.feedback_sent = False
        self.messages_settled = False

    def lossy_messages(self, messages, overflow=False):
        self.engine.feedback_lossy(messages, overflow)
        self.feedback.extend(messages)
        self.feedback_sent = False
        self.messages_settled = False

    # APB stream

    def _apb(self, op, address=0, mask=0, data=0):
        self.apb.append((op << 76) | ((address & 0xFFF) << 64) | ((mask & ALL) << 32) | (data & ALL))

    def write(self, address, data, racing=False):
        if address == SKEW and not racing and self.dac_waited != self.blocks_out:
            raise ValueError("SKEW write while blocks are in flight")
        if address == ARM and not racing:
            if self.equalizer_waited != self.blocks_out:
                raise ValueError("ARM write while blocks may not have reached the equalizer")
            if not self.messages_settled:
                raise ValueError("ARM write while messages are unsettled")
        if address in (SKEW, ARM):
            self.state_version += 1
        self.engine.write(address, data)
        self._apb(0, address, 0, data)

    def _expected(self, address, mask):
        value = self.engine.read(address)
        mask &= ~self.engine.unknown.get(address & 0xFFC, 0)
        if not mask:
            raise ValueError("check of 0x%03x has nothing known to compare" % address)
        return value, mask

    def check(self, address, mask=ALL):
        value, mask = self._expected(address, mask)
        self._apb(1, address, mask, value)

    def poll(self, address, mask=ALL):
        value, mask = self._expected(address, mask)
        self._apb(2, address, mask, value)
        if self.feedback_sent:
            self.messages_settled = True
        if address == LAST_BLOCK:
            self.equalizer_waited = self.blocks_out

    def event(self):
        event = self.next_event
        self.next_event += 1
        self.raised[event] = self.state_version
        self._apb(3, 0, 0, event)
        return event

    def wait_dac(self):
        if self.after_reset and self.tag_mode:
            raise ValueError("WAIT_DAC after a reset can hang on lost blocks")
        self._apb(4, 0, 0, self.blocks_out)
        self.dac_waited = self.blocks_out
        self.equalizer_waited = self.blocks_out

    def delay(self, cycles):
        self._apb(5, 0, 0, cycles)

    def error(self, address, write=False, data=0):
        if self.engine.mapped(address):
            raise ValueError("ERROR line on mapped address 0x%03x" % address)
        self._apb(6, address, 1 if write else 0, data)

    def wait_feedback(self):
        self._apb(7)
        self.feedback_sent = True

    def reset(self, bits, length_ns=0):
        self.engine.reset(bits)
        self._apb(8, 0, 0, (length_ns << 16) | bits)
        self.after_reset = True
        self.poll(RESET_STATUS, 0x7)

    # files

    def write_files(self, directory):
        arith = self.engine.arith
        if arith.wraps["forward"] or arith.wraps["inverse"] or arith.saturations:
            raise ValueError("%s: wraps %s, saturations %d" % (self.name, arith.wraps, arith.saturations))
        tags = [block["number"] & 0xFFF for block in self.engine.blocks]
        if self.tag_mode and len(set(tags)) != len(tags):
            raise ValueError("%s: tags repeat, so tag mode cannot match blocks" % self.name)
        for stream, event in ((self.framer, 2 << 18), (self.feedback, 2 << 34)):
            for line in stream:
                if line & ~0xFF == event and (line & 0xFF) not in self.raised:
                    raise ValueError("%s waits for an event never raised" % self.name)
        os.makedirs(directory, exist_ok=True)
        files = {
            "framer.hex": ["%05x" % line for line in self.framer + [3 << 18]],
            "feedback.hex": ["%09x" % line for line in self.feedback + [3 << 34]],
            "apb.hex": ["%020x" % line for line in self.apb + [15 << 76]],
            "expect.hex": [],
        }
        for tag, *codes in self.engine.outputs:
            line = tag << 32
            for index, code in enumerate(codes):
                line |= (code & 0xFF) << (24 - 8 * index)
            files["expect.hex"].append("%012x" % line)
        files["expect.hex"].append("%012x" % (15 << 44))
        for name, lines in files.items():
            with open(os.path.join(directory, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return {name: len(lines) for name, lines in files.items()}


# shared steps

def write_pilots(case, pilot_pairs, table_words=(), check=False):
    rng = case.rng
    pilot_map = 0
    for j in pilot_pairs:
        if j < 8 or j >= 24:
            pilot_map |= (1 << (j % 24)) | (1 << (j % 24 + 24))
        else:
            pilot_map |= 1 << j
    words = {0: pilot_map}
    for word in range(1, 7):
        words[word] = rng.getrandbits(32)
    words[7] = words[1]
    words[8] = words[2]
    for word in table_words:
        words[word] = rng.getrandbits(32)
    for word in sorted(words):
        case.write(PILOT_RAM + 4 * word, words[word])
    if check:
        for word in sorted(words):
            case.check(PILOT_RAM + 4 * word)
    return words


def load_bank(case, bank, coefficients, rng=None):
    engine = case.engine
    stale = engine.loaded[bank] or engine.unknown.get(SWAP_STATUS, 0) & LOADED[bank]
    messages = update_messages(bank, coefficients, rng)

    # A loaded flag that may already be set cannot show the end of this
    # update, so a stray message after it is counted instead.
    if stale:
        messages.append(message(bank, 5, 0))
    gate = case.event()
    case.feedback_wait(gate)
    case.messages(messages)
    case.wait_feedback()
    if stale:
        case.poll(DROP_SEQUENCE)
    case.poll(SWAP_STATUS, LOADED[bank])


def arm(case, bank, block):
    case.write(ARM, (bank << 16) | block)
    case.check(SWAP_STATUS)
    case.check(ARM)


def numbers(start, count, step=64):
    return [(start + step * index) & 0xFFFF for index in range(count)]


# cases

def case_workload(case):
    write_pilots(case, [4, 12, 20, 28])
    coefficients = random_coefficients(case.rng)
    for entry in (0, 32, 64, 96):
        if coefficients[entry][2] == 0 or coefficients[entry][3] == 0:
            raise ValueError("B must be non-zero at bins 0 and 32")
    load_bank(case, 0, coefficients)
    blocks = numbers(0x2000 + 37, 32)
    arm(case, 0, blocks[0])
    case.framer_wait(case.event())
    for number in blocks:
        case.block(number)
    case.wait_dac()
    for register in (SWAP_STATUS, LAST_BLOCK, BLOCK_COUNT, FRAMER_ERRORS, DROP_ACTIVE,
                     DROP_SEQUENCE, FIFO_OVERFLOW):
        case.check(register)


def case_bursts(case):
    table = list(range(9, 34)) + list(range(134, 142)) + [248, 249]
    write_pilots(case, [2, 5, 13], table)
    case.framer_wait(case.event())
    block = iter(numbers(0x0400 + 9, 40))

    # stray words before the first H0
    case.words([(0, 0x1111), (0, 0xABCD), (0, 0x0000)])

    # idle, then a three-block preamble and its first data block
    case.block(next(block), IDLE, IDLE)
    case.block(next(block), PREAMBLE, PREAMBLE, 0)
    case.block(next(block), PREAMBLE, PREAMBLE, 1, reserved=0x2B)
    case.block(next(block), PREAMBLE, PREAMBLE, 2)
    case.block(next(block), PREAMBLE, DATA, 3)
    case.block(next(block), DATA, DATA)

    # abort after five data words, then after H0
    aborted = case.block_words(next(block))[:7]
    case.words(aborted)
    case.words(case.block_words(0xFFFF, IDLE, DATA)[:1])
    case.block(next(block), DATA, IDLE)
    case.words([(0, 0x5555)])

    # end of the burst
    case.block(next(block), DATA, PREAMBLE, 20)
    case.block(next(block), DATA, IDLE_RESERVED)
    case.block(next(block), IDLE_RESERVED, IDLE_RESERVED, reserved=0x3F)

    # second burst, with a table address past word 255 and a late overlap index
    case.block(next(block), PREAMBLE, PREAMBLE, 0)
    case.block(next(block), PREAMBLE, PREAMBLE, 1)
    case.block(next(block), PREAMBLE, DATA, 2)
    case.block(next(block), PREAMBLE, PREAMBLE, 42)
    case.block(next(block), PREAMBLE, IDLE, 39)
    case.block(next(block), IDLE, DATA)
    case.block(next(block), IDLE, PREAMBLE, 2)
    case.block(next(block), DATA, DATA)
    case.block(next(block), DATA, DATA, reserved=0x15)

    case.wait_dac()
    for register in (FRAMER_ERRORS, BLOCK_COUNT, LAST_BLOCK, SWAP_STATUS):
        case.check(register)
    case.write(FRAMER_ERRORS, 0)
    case.check(FRAMER_ERRORS)

    # Pilots in slot pairs 29 to 31 make slot pair 28 the second pair of the
    # last word, with no data slot pair after it.
    write_pilots(case, [29, 30, 31])
    case.framer_wait(case.event())
    case.block(next(block))
    case.block(next(block))
    case.block(next(block), IDLE, DATA)
    case.block(next(block), PREAMBLE, DATA, 3)
    case.wait_dac()

    # no pilots at all: 32 data slot pairs and no fill
    write_pilots(case, [])
    case.framer_wait(case.event())
    case.block(next(block))
    case.block(next(block))
    case.wait_dac()
    case.check(BLOCK_COUNT)


def case_pacing(case):
    write_pilots(case, [3, 17, 27])
    case.framer_wait(case.event())
    blocks = numbers(0x7000 + 50, 28)
    lengths = [1, 2, 5, 17, 40, 63, 64, 65, 100, 150, 300]
    for index, number in enumerate(blocks):
        words = case.block_words(number)
        pauses = {}
        if index >= 8:
            for _ in range(case.rng.randrange(1, 4)):
                pauses[case.rng.randrange(len(words))] = case.rng.choice(lengths)
        case.words(words, pauses)
    case.wait_dac()
    case.check(BLOCK_COUNT)
    case.check(FRAMER_ERRORS)


def case_swaps(case):
    rng = case.rng
    write_pilots(case, [6, 30])
    sets = [random_coefficients(rng) for _ in range(3)]

    # pass-through after reset
    case.framer_wait(case.event())
    case.block(100)
    case.block(164)
    case.wait_dac()
    case.check(SWAP_STATUS)
    case.check(LAST_BLOCK)

    # bank 0 update with a broken sequence
    gate = case.event()
    case.feedback_wait(gate)
    updates = update_messages(0, sets[0])
    broken = [message(1, 9, 0x1234)] + updates[:38] + [updates[37]] + updates[38:100]
    broken += [message(0, 400, 0x7777)] + updates[100:]
    case.messages(broken)
    case.wait_feedback()
    case.poll(SWAP_STATUS, LOADED[0])
    case.check(DROP_SEQUENCE)
    case.check(DROP_ACTIVE)

    # refusals, cancel and a far arm
    arm(case, 0, 164)
    arm(case, 0, (164 - 1000) & 0xFFFF)
    arm(case, 0, 164 + 30000)
    arm(case, 1, 200)
    case.write(ARM, 1 << 31)
    case.check(SWAP_STATUS)
    case.check(ARM, 1 << 31)
    arm(case, 0, 164 + 30000)

    # messages for the armed bank are dropped, bank 1 loads
    gate = case.event()
    case.feedback_wait(gate)
    case.messages([message(0, q, 0x4000 + q) for q in range(5)])
    case.messages(update_messages(1, sets[1]))
    case.wait_feedback()
    case.poll(SWAP_STATUS, LOADED[1])
    case.check(DROP_ACTIVE)
    case.check(SWAP_STATUS)

    # the swap falls on the first block at or after a
    case.framer_wait(case.event())
    for number in (228, 292, 30120, 30184, 30248):
        case.block(number)
    case.wait_dac()
    case.check(SWAP_STATUS)
    case.check(LAST_BLOCK)
    case.check(ARM)

    # arm of the active bank, and an arm more than half the range ahead
    arm(case, 0, 30400)
    arm(case, 1, 65530)

    # swap across the wrap, with messages for the armed bank across it
    case.framer_wait(case.event())
    case.block(65400)
    case.wait_dac()
    arm(case, 1, 65530)
    case.write(DROP_ACTIVE, 0)
    case.check(DROP_ACTIVE)
    gate = case.event()
    case.framer_wait(gate)
    case.feedback_wait(gate)
    crossing = [message(1, q, rng.getrandbits(16)) for q in range(40)]
    case.messages(crossing, gaps={index: 90 for index in range(0, 40, 4)})
    for number in (65464, 65528, 56, 120, 184):
        case.block(number)
    case.wait_feedback()
    case.wait_dac()
    case.poll(DROP_ACTIVE)
    case.check(SWAP_STATUS)
    case.check(LAST_BLOCK)

    # an update restarted while loaded clears the flag, and the arm is refused
    load_bank(case, 0, sets[2])
    gate = case.event()
    case.feedback_wait(gate)
    case.messages(update_messages(0, sets[2])[:10])
    case.wait_feedback()
    case.poll(SWAP_STATUS, LOADED[0])
    arm(case, 0, 248)

    # full update of bank 0 again, messages for the active bank, third swap
    load_bank(case, 0, sets[2])
    gate = case.event()
    case.feedback_wait(gate)
    case.messages([message(1, 0, 0), message(1, 1, 0), message(1, 2, 0)])
    case.wait_feedback()
    case.poll(DROP_ACTIVE)
    arm(case, 0, 248)
    case.framer_wait(case.event())
    for number in (248, 312, 376):
        case.block(number)
    case.wait_dac()
    for register in (SWAP_STATUS, LAST_BLOCK, ARM, DROP_ACTIVE, DROP_SEQUENCE, FIFO_OVERFLOW):
        case.check(register)


def case_feedback(case):
    rng = case.rng
    write_pilots(case, [9, 21])
    sets = [random_coefficients(rng) for _ in range(2)]

    # two full updates back to back
    gate = case.event()
    case.feedback_wait(gate)
    case.messages(update_messages(0, sets[0], rng) + update_messages(1, sets[1], rng))
    case.wait_feedback()
    case.poll(SWAP_STATUS, LOADED[0] | LOADED[1])
    for register in (FIFO_OVERFLOW, DROP_SEQUENCE, DROP_ACTIVE, SWAP_STATUS):
        case.check(register)

    # an update of bank 0 abandoned by one of bank 1
    gate = case.event()
    case.feedback_wait(gate)
    case.messages(update_messages(0, sets[1])[:100])
    case.messages(update_messages(1, sets[1], rng))
    case.messages(update_messages(0, sets[1])[100:104])
    case.wait_feedback()
    case.poll(SWAP_STATUS, LOADED[1])
    case.poll(DROP_SEQUENCE)
    case.check(SWAP_STATUS)
    load_bank(case, 0, sets[0], rng)
    case.check(FIFO_OVERFLOW)

    # both sets in use
    first = numbers(0x0100 + 3, 12)
    arm(case, 1, first[0])
    case.framer_wait(case.event())
    for number in first[:6]:
        case.block(number)
    case.wait_dac()
    arm(case, 0, first[6])
    case.framer_wait(case.event())
    for number in first[6:]:
        case.block(number)
    case.wait_dac()
    case.check(SWAP_STATUS)


def case_overflow(case):
    write_pilots(case, [1, 25])
    blocks = numbers(0x3000 + 60, 10)
    case.framer_wait(case.event())
    for number in blocks[:4]:
        case.block(number)
    case.wait_dac()

    # the testbench stops clk_dsp and clk_half for 100 ns at this burst
    gate = case.event()
    if gate != OVERFLOW_EVENT:
        raise ValueError("the overflow burst must follow event %d" % OVERFLOW_EVENT)
    case.feedback_wait(gate)
    case.lossy_messages([message(0, q, 0x1000 + q) for q in range(64)], overflow=True)
    case.wait_feedback()
    case.poll(FIFO_OVERFLOW, 1 << 31)

    # later messages work again
    case.delay(100)
    load_bank(case, 0, random_coefficients(case.rng))
    case.write(DROP_SEQUENCE, 0)
    case.check(DROP_SEQUENCE)
    case.write(FIFO_OVERFLOW, 0)
    case.check(FIFO_OVERFLOW)
    case.check(DROP_ACTIVE)
    arm(case, 0, blocks[4])
    case.framer_wait(case.event())
    for number in blocks[4:]:
        case.block(number)
    case.wait_dac()
    case.check(SWAP_STATUS)
    case.check(FIFO_OVERFLOW)


def case_skew(case):
    write_pilots(case, [0, 24, 11])
    settings = [None, 0x7777, 0x0123, 0x7654, 0x0000, 0x3507, 0xFFFF, 0x0070, 0x7000]
    block = iter(numbers(0x5000 + 1, 2 * len(settings)))
    for setting in settings:
        if setting is not None:
            case.write(SKEW, setting)
        case.check(SKEW)
        case.framer_wait(case.event())
        case.block(next(block))
        case.block(next(block))
        case.wait_dac()


def case_apb(case):
    rng = case.rng

    # clk_apb registers and the address decode
    case.check(ID)
    case.check(ID | 3)
    case.write(ID, 0)
    case.check(ID)
    case.check(RESET_STATUS)
    case.write(RESET_STATUS, ALL)
    case.check(RESET_STATUS)
    for address in (0x008, 0x0FC, 0x108, 0x1FC, 0x218, 0x2FC, 0x304, 0x3FC, 0x800, 0xFFC):
        case.error(address)
        case.error(address, write=True, data=rng.getrandbits(32))

    # pilot RAM, then clk_half counts
    words = write_pilots(case, [7, 15, 31], check=True)
    case.framer_wait(case.event())
    case.words([(0, 0x0F0F), (0, 0xF0F0)])
    case.block(0x0200)
    case.wait_dac()
    case.check(FRAMER_ERRORS)
    case.write(FRAMER_ERRORS, ALL)
    case.check(FRAMER_ERRORS)
    case.check(BLOCK_COUNT)
    case.write(BLOCK_COUNT, 0)
    case.check(BLOCK_COUNT)

    # clk_dsp registers
    case.check(SKEW)
    case.write(SKEW, ALL)
    case.check(SKEW)
    case.write(SKEW, 0x4321)
    case.check(SKEW)
    case.write(SKEW, 0)
    case.check(SKEW)
    case.check(SWAP_STATUS)
    case.write(SWAP_STATUS, ALL)
    case.check(SWAP_STATUS)
    case.check(LAST_BLOCK)
    case.write(LAST_BLOCK, 0)
    case.check(LAST_BLOCK)
    case.check(ARM)
    gate = case.event()
    case.feedback_wait(gate)
    case.messages([message(0, 7, 0xBEEF), message(1, 300, 0x0123)])
    case.messages(update_messages(1, random_coefficients(rng)))
    case.wait_feedback()
    case.poll(SWAP_STATUS, LOADED[1])
    case.check(DROP_SEQUENCE)
    case.write(DROP_SEQUENCE, 0)
    case.check(DROP_SEQUENCE)
    arm(case, 1, 0x0240)
    gate = case.event()
    case.feedback_wait(gate)
    case.messages([message(1, 0, 0), message(1, 5, 0)])
    case.wait_feedback()
    case.poll(DROP_ACTIVE)
    case.write(DROP_ACTIVE, 0)
    case.check(DROP_ACTIVE)
    case.check(SWAP_STATUS)
    case.check(FIFO_OVERFLOW)
    case.write(FIFO_OVERFLOW, ALL)
    case.check(FIFO_OVERFLOW)

    # pilot RAM traffic while blocks stream, contents unchanged
    case.framer_wait(case.event())
    for number in numbers(0x0240, 10):
        case.block(number)
    for word in range(9, 14):
        case.write(PILOT_RAM + 4 * word, rng.getrandbits(32))
    for word in range(9):
        case.write(PILOT_RAM + 4 * word, words[word])
    for word in range(14):
        case.check(PILOT_RAM + 4 * word)
    case.wait_dac()
    for register in (SWAP_STATUS, ARM, LAST_BLOCK, BLOCK_COUNT, FRAMER_ERRORS, DROP_ACTIVE,
                     DROP_SEQUENCE, FIFO_OVERFLOW, SKEW):
        case.check(register)


def reset_case(case, bits, feedback_too=False):
    """Identity bank, blocks streaming, a reset in mid-traffic, then a new update and swap."""
    rng = case.rng
    words = write_pilots(case, [5, 16, 29])
    load_bank(case, 0, IDENTITY)
    blocks = numbers(0x0800 + 21, 32)
    arm(case, 0, blocks[0])
    case.framer_wait(case.event())
    for number in blocks[:4]:
        case.block(number)
    case.poll(SWAP_STATUS, 0x3)
    case.wait_dac()

    # reset in mid-traffic
    if feedback_too:
        gate = case.event()
        case.feedback_wait(gate)
    case.reset(bits)
    if feedback_too:
        case.lossy_messages(update_messages(1, IDENTITY, rng))
    for number in blocks[4:20]:
        case.block(number)
    if bits & RESET_APB:
        case.check(ID)
    if bits & RESET_DSP:
        for register in (SWAP_STATUS, ARM, SKEW, DROP_ACTIVE):
            case.check(register)
        if not feedback_too:
            case.check(DROP_SEQUENCE)
    else:
        case.check(SWAP_STATUS)
    if bits & (RESET_RX | RESET_DSP):
        case.check(FIFO_OVERFLOW)
    if bits & RESET_HALF:
        case.check(PILOT_RAM)
        case.check(PILOT_RAM + 4 * 8)
    case.poll(LAST_BLOCK)

    # the FIFO and the banks work again
    if feedback_too:
        case.wait_feedback()
        case.delay(100)
        case.write(DROP_SEQUENCE, 0)
    bank = 1 if feedback_too or case.engine.active == 0 else 0
    load_bank(case, bank, IDENTITY)
    case.write(DROP_SEQUENCE, 0)
    case.write(FRAMER_ERRORS, 0)
    for register in (DROP_SEQUENCE, DROP_ACTIVE, FIFO_OVERFLOW, FRAMER_ERRORS):
        case.check(register)
    arm(case, bank, blocks[20])
    case.framer_wait(case.event())
    for number in blocks[20:]:
        case.block(number)
    case.poll(LAST_BLOCK)
    case.check(SWAP_STATUS)
    case.check(PILOT_RAM + 4 * 1)
    if case.engine.pilot_ram[1] != words[1]:
        raise ValueError("pilot RAM changed")


CASES = {
    "workload": (case_workload, {}),
    "bursts": (case_bursts, {}),
    "pacing": (case_pacing, {}),
    "swaps": (case_swaps, {}),
    "feedback": (case_feedback, {}),
    "overflow": (case_overflow, {}),
    "skew": (case_skew, {}),
    "apb": (case_apb, {}),
    "reset_dsp": (lambda case: reset_case(case, RESET_DSP), {"tag_mode": True}),
    "reset_half": (lambda case: reset_case(case, RESET_HALF), {"tag_mode": True}),
    "reset_rx": (lambda case: reset_case(case, RESET_RX, feedback_too=True), {"tag_mode": True}),
    "reset_all": (lambda case: reset_case(case, 0xF, feedback_too=True), {"tag_mode": True}),
}


def package_width():
    with open(os.path.join(ROOT, "rtl", "txdsp_pkg.sv")) as handle:
        match = re.search(r"localparam\s+int\s+W\s*=\s*(\d+)\s*;", handle.read())
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", help="cases to generate (default all)")
    parser.add_argument("--width", type=int, help="transform word W (default from txdsp_pkg)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--list", action="store_true", help="print the cases and exit")
    arguments = parser.parse_args()
    if arguments.list:
        for name, text in DESCRIPTIONS.items():
            print("%-11s %s" % (name, text))
        return
    width = arguments.width or package_width()
    for name in arguments.cases or CASES:
        function, options = CASES[name]
        seed = 1000 + list(CASES).index(name)
        case = Case(name, width, seed, **options)
        function(case)
        counts = case.write_files(os.path.join(arguments.out, name))
        print("%-11s %4d blocks  %s" % (name, len(case.engine.blocks),
                                        "  ".join("%s %d" % item for item in counts.items())))


if __name__ == "__main__":
    main()
