"""Self-checks of the reference model against numpy and against the symbol mapping."""

import random
import sys
import unittest

import numpy

sys.path.insert(0, __file__.rsplit("/", 1)[0])

import txdsp_model as model

WIDTHS = (10, 11, 12, 13)


def as_complex(values):
    return numpy.array([complex(real, imag) for real, imag in values])


def random_block(rng, width, fraction):
    limit = int((1 << (width - 1)) * fraction)
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(64)]


def component_error(values, reference):
    got = as_complex(values)
    return max(numpy.max(numpy.abs(got.real - reference.real)),
               numpy.max(numpy.abs(got.imag - reference.imag)))


def engine_with_pilots(width, pilot_map=0):
    engine = model.Engine(width)
    engine.write(model.PILOT_RAM, pilot_map)
    for word in range(1, 9):
        engine.write(model.PILOT_RAM + 4 * word, 0x5A3C96E1 * word & 0xFFFFFFFF)
    return engine


def send_block(engine, number, pair_bytes):
    engine.framer_word(1, 0)
    engine.framer_word(0, number)
    padded = list(pair_bytes) + [0xEE]
    for index in range(0, len(pair_bytes), 2):
        engine.framer_word(0, padded[index] | (padded[index + 1] << 8))


class TransformTest(unittest.TestCase):

    def test_forward_matches_numpy(self):
        rng = random.Random(11)
        for width in WIDTHS:
            arith = model.Arithmetic(width)
            worst = 0
            for _ in range(200):
                samples = random_block(rng, width, 0.7)
                bins = arith.natural(arith.transform(samples))
                reference = numpy.fft.fft(as_complex(samples)) / 64
                worst = max(worst, component_error(bins, reference))
            self.assertLessEqual(worst, 3.0, "W=%d" % width)
            self.assertEqual(arith.wraps["forward"], 0)

    def test_inverse_matches_numpy(self):
        rng = random.Random(12)
        for width in WIDTHS:
            arith = model.Arithmetic(width)
            worst = 0
            for _ in range(200):
                bins = random_block(rng, width, 0.12)
                samples = arith.natural(arith.transform(bins, inverse=True))
                reference = numpy.fft.ifft(as_complex(bins)) * 64 / 8
                worst = max(worst, component_error(samples, reference))
            self.assertLessEqual(worst, 6.0, "W=%d" % width)
            self.assertEqual(arith.wraps["inverse"], 0)

    def test_output_order_is_bit_reversed(self):
        arith = model.Arithmetic(12)
        impulse = [(0, 0)] * 64
        impulse[0] = (1024, 0)
        tone = [(0, 0)] * 64
        tone[5] = (640, 0)
        samples = arith.transform(tone, inverse=True)
        self.assertEqual(samples[model.rev6(0)], (80, 0))
        self.assertEqual(arith.transform(impulse)[1], (16, 0))


class PassThroughTest(unittest.TestCase):

    def test_levels_give_expected_codes(self):
        # Transform rounding leaves a few LSB on each sample, which moves a
        # code by one step at W = 12 and by up to four at W = 10.
        nominal = {-3: -42, -1: -14, 1: 14, 3: 42}
        rng = random.Random(14)
        for width in WIDTHS:
            engine = engine_with_pilots(width)
            tolerance = -(-4 // (1 << (width - 10)))
            exact = 0
            total = 0
            for number in range(20):
                pair_bytes = [rng.randrange(256) for _ in range(32)]
                pair_bytes[0] = 0x00
                pair_bytes[31] = 0xFF
                send_block(engine, number, pair_bytes)
                levels = ([], [])
                for byte in pair_bytes:
                    for stream, slots in zip(levels, model.alamouti(byte)):
                        stream.extend(slots)
                for cycle, (tag, *codes) in enumerate(engine.outputs[-48:]):
                    self.assertEqual(tag, number)
                    sample = 16 + cycle
                    want = (nominal[levels[0][sample][0]], nominal[levels[0][sample][1]],
                            nominal[levels[1][sample][0]], nominal[levels[1][sample][1]])
                    for got, expected in zip(codes, want):
                        self.assertLessEqual(abs(got - expected), tolerance,
                                             "W=%d sample %d" % (width, sample))
                        exact += got == expected
                        total += 1
            if width >= 12:
                self.assertGreaterEqual(exact, 0.9 * total, "W=%d" % width)
            print("W=%d: %d of %d codes exactly nominal" % (width, exact, total))


class ChainTest(unittest.TestCase):

    def test_equalized_block_matches_floating_point(self):
        rng = random.Random(15)
        width = 12
        engine = engine_with_pilots(width)
        coefficients = []
        for _ in range(128):
            coefficients.append((rng.randint(9000, 16000), rng.randint(-3000, 3000),
                                 rng.randint(-2000, 2000), rng.randint(-2000, 2000)))
        for q in range(512):
            engine.feedback((q << 16) | (coefficients[q >> 2][q & 3] & 0xFFFF))
        engine.write(model.ARM, 0)
        skew = 0x5072
        engine.write(model.SKEW, skew)
        pair_bytes = [rng.randrange(256) for _ in range(32)]
        send_block(engine, 0, pair_bytes)
        x_samples, y_samples = engine.blocks[-1]["input"]

        expected = []
        for pol, samples in enumerate((x_samples, y_samples)):
            bins = numpy.fft.fft(as_complex(samples)) / 64
            a = numpy.array([complex(*coefficients[pol * 64 + k][:2]) for k in range(64)]) / 16384
            b = numpy.array([complex(*coefficients[pol * 64 + k][2:]) for k in range(64)]) / 16384
            partner = bins[(-numpy.arange(64)) % 64]
            time = numpy.fft.ifft(a * bins + b * numpy.conj(partner)) * 64 / 8 / 4
            expected.extend([time.real, time.imag])
        worst = 0
        for cycle, (tag, *codes) in enumerate(engine.outputs):
            for tributary, code in enumerate(codes):
                sample = 16 + cycle - ((skew >> (4 * tributary)) & 7)
                worst = max(worst, abs(code - expected[tributary][sample]))
        self.assertLess(worst, 2.0)


class RegisterTest(unittest.TestCase):

    def loaded_engine(self, number):
        engine = engine_with_pilots(12)
        for q in range(512):
            engine.feedback((q << 16) | (0x4000 if q % 4 == 0 else 0))
        send_block(engine, number, [0] * 32)
        return engine

    def status(self, engine):
        value = engine.read(model.SWAP_STATUS)
        return (value >> 5) & 1, (value >> 6) & 1

    def test_refusals_and_cancel(self):
        engine = self.loaded_engine(500)
        engine.write(model.ARM, 600)
        armed = engine.read(model.ARM)
        self.assertEqual(armed, (1 << 31) | 600)

        # late, then unloaded and late together, which shows as unloaded
        engine.write(model.ARM, 400)
        self.assertEqual(self.status(engine), (1, 0))
        engine.write(model.ARM, (1 << 16) | 400)
        self.assertEqual(self.status(engine), (0, 1))
        self.assertEqual(engine.read(model.ARM), armed)

        # a cancel keeps the flags and the fields of the last arm
        engine.write(model.ARM, (1 << 31) | 0x1FFFF)
        self.assertEqual(self.status(engine), (0, 1))
        self.assertEqual(engine.read(model.ARM), 600)

    def test_lone_resets(self):
        engine = self.loaded_engine(700)
        engine.reset(model.RESET_HALF, mid_traffic=False)
        self.assertEqual(engine.read(model.LAST_BLOCK), (1 << 16) | 700)
        engine.overflow_count = 5
        engine.overflow_flag = True
        engine.reset(model.RESET_DSP, mid_traffic=False)
        self.assertEqual(engine.read(model.FIFO_OVERFLOW), 0)
        self.assertEqual(engine.read(model.LAST_BLOCK), 0)


class AlamoutiTest(unittest.TestCase):

    def test_decoding_recovers_symbols(self):
        rng = random.Random(13)
        pilot_map = (1 << 3) | (1 << 14) | (1 << 27)
        engine = engine_with_pilots(12, pilot_map)
        data_pairs = engine.data_pairs(model.DATA, model.DATA)
        pair_bytes = [rng.randrange(256) for _ in data_pairs]
        send_block(engine, 7, pair_bytes)
        x_samples, y_samples = engine.blocks[-1]["input"]
        scale = engine.arith.level_scale
        inverse_gray = {level: code for code, level in model.GRAY_LEVEL.items()}

        def demap(value):
            real = round(value.real / scale)
            imag = round(value.imag / scale)
            return inverse_gray[real] | (inverse_gray[imag] << 2)

        decoded = []
        for j in data_pairs:
            x0, x1 = complex(*x_samples[2 * j]), complex(*x_samples[2 * j + 1])
            y0, y1 = complex(*y_samples[2 * j]), complex(*y_samples[2 * j + 1])
            s1 = (x0 + y1.conjugate()) / 2
            s2 = (y0 - x1.conjugate()) / 2
            decoded.append(demap(s1) | (demap(s2) << 4))
        self.assertEqual(decoded, pair_bytes)


if __name__ == "__main__":
    unittest.main()
