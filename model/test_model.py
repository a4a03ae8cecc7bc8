import contextlib
import math
import tempfile
import unittest
from pathlib import Path
from unittest import mock

import numpy as np

import cckd_model as model
import gen_cases as generator

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ["full4", "two2", "echo", "sat", "chanA", "chanB", "b2b", "mix", "tiny", "ties"]
CASE_FILES = ["count", "coef", "samples", "decisions", "words"]


def complex_of(values):
    return values[..., 0] + 1j * values[..., 1]


def link(kind, mask, seed, level=-12):
    rng = np.random.RandomState([7, seed])
    chains = [c for c in range(model.CHAINS) if mask >> c & 1]
    taps = generator.channel(kind, rng)
    body, tail = generator.responses(taps, generator.FULL_SCALE * 10 ** (level / 20))
    body_spectra = np.fft.fft(body, axis=-1)
    tail_spectra = np.fft.fft(tail, axis=-1)
    shift = generator.choose_shift(np.concatenate([body_spectra, tail_spectra]), chains)
    spectra = generator.quantize_table(body_spectra, shift)
    tails = generator.quantize_table(tail_spectra, shift)
    energies = generator.word_energies(spectra, chains, shift)
    writes = generator.coefficient_writes(spectra, tails, energies, chains)
    return dict(rng=rng, body=body, tail=tail, shift=shift, mask=mask, writes=writes)


def load(setup, lanes=8):
    demapper = model.Demapper(lanes)
    for address, data in setup["writes"]:
        demapper.write_coefficient(address, data)
    demapper.write_frame_config(setup["shift"] << 4 | setup["mask"])
    return demapper


def transmitted(frames):
    return [(word, quadrant) for frame in frames for word, quadrant, _ in frame]


def symbol_by_symbol(demapper, frames, mask, shift, correction=True):
    decisions = []
    for frame in frames:
        previous = None
        for _, _, samples in frame:
            decision = demapper.decide_symbol(model.transform(samples), previous, mask, shift)
            decisions.append(decision)
            previous = decision if correction else None
    return decisions


def feed(demapper, stream):
    for sample in stream:
        demapper.sample(**sample)
    return [(data & 0x3F, data >> 6, eof) for data, eof in demapper.decisions]


def stream_of(frames, style, rng, mask):
    stream = []
    for frame in frames:
        stream += generator.frame_samples(frame, style, rng, mask)
    return stream


class TransformTest(unittest.TestCase):
    def test_twiddle_table(self):
        for m, (real, imag) in model.TWIDDLES.items():
            angle = 2 * math.pi * m / 16
            self.assertEqual(real, math.floor(16384 * math.cos(angle) + 0.5))
            self.assertEqual(imag, math.floor(-16384 * math.sin(angle) + 0.5))

    def test_within_twiddle_rounding(self):
        rng = np.random.RandomState(1)
        x = rng.randint(-512, 512, size=(4000, 16, 2))
        bins = model.transform(x)
        reference = np.fft.fft(complex_of(x), axis=-1)

        # per stage error: half an LSB of rounding plus the twiddle's own error
        first = np.fft.fft(complex_of(x).reshape(-1, 4, 4).transpose(0, 2, 1), axis=-1)
        bound = np.zeros((len(x), 16))
        for n2 in range(4):
            for k1 in range(4):
                m = n2 * k1
                if m in (0, 4):
                    continue
                real, imag = model.TWIDDLES[m]
                error = abs(complex(real, imag) / 16384 - np.exp(-2j * np.pi * m / 16))
                for k2 in range(4):
                    bound[:, k1 + 4 * k2] += 0.5 + np.abs(first[:, n2, k1]) * error
        self.assertTrue(np.all(np.abs(bins[..., 0] - reference.real) <= bound + 1e-9))
        self.assertTrue(np.all(np.abs(bins[..., 1] - reference.imag) <= bound + 1e-9))
        self.assertLess(np.mean(np.abs(complex_of(bins) - reference)), 1.0)

    def test_exact_without_rounding(self):
        rng = np.random.RandomState(2)
        inputs = []

        # samples only at n = 0, 4, 8, 12
        sparse = np.zeros((200, 16, 2), dtype=np.int64)
        sparse[:, 0::4] = rng.randint(-512, 512, size=(200, 4, 2))
        inputs.append(sparse)

        # period of four samples
        inputs.append(np.tile(rng.randint(-512, 512, size=(200, 4, 2)), (1, 4, 1)))

        # constants and single samples
        inputs.append(np.tile(rng.randint(-512, 512, size=(50, 1, 2)), (1, 16, 1)))
        single = np.zeros((16, 16, 2), dtype=np.int64)
        for n in range(16):
            single[n, n] = (511, -512) if n % 4 == 0 else (0, 0)
        inputs.append(single)

        for x in inputs:
            reference = np.fft.fft(complex_of(x), axis=-1)
            self.assertTrue(np.allclose(reference, np.rint(reference.real) + 1j * np.rint(reference.imag)))
            bins = model.transform(x)
            self.assertTrue(np.array_equal(bins[..., 0], np.rint(reference.real)))
            self.assertTrue(np.array_equal(bins[..., 1], np.rint(reference.imag)))

    def test_full_scale(self):
        worst = []
        for k in range(16):
            angle = 2 * np.pi * np.arange(16) * k / 16
            for cosine, sine in ((np.cos(angle), np.sin(angle)), (-np.sin(angle), np.cos(angle))):
                for sign in (1, -1):
                    # Re(x W^nk) = xr cos + xi sin, Im(x W^nk) = xi cos - xr sin
                    real = np.where(sign * cosine >= 0, 511, -512)
                    imag = np.where(sign * sine >= 0, 511, -512)
                    worst.append(np.stack([real, imag], axis=-1))
        rng = np.random.RandomState(3)
        corners = rng.choice([-512, 511], size=(2000, 16, 2))
        bins = model.transform(np.concatenate([np.array(worst), corners]))
        largest = int(np.max(np.abs(bins)))
        print(f"\ntransform: largest full-scale bin component {largest}")
        self.assertLess(largest, 1 << 14)


class CorrectionTest(unittest.TestCase):
    def test_rotation(self):
        for tail in ((3, -5), (-128, 127), (-128, -128)):
            real, imag = tail
            expected = [(real, imag), (-imag, real), (-real, -imag), (imag, -real)]
            for quadrant in range(4):
                self.assertEqual(model.rotate(real, imag, quadrant), expected[quadrant])
        self.assertEqual(model.rotate(-128, 0, 2), (128, 0))

    def scalar_correct(self, bins, tail, quadrant, shift):
        corrected = np.zeros_like(bins)
        for index in np.ndindex(bins.shape[:-1]):
            real, imag = int(tail[index][0]), int(tail[index][1])
            for _ in range(quadrant):
                real, imag = -imag, real
            for part, rotated in enumerate((real, imag)):
                difference = int(bins[index][part]) - rotated * 2 ** shift
                corrected[index][part] = min(32767, max(-32768, difference))
        return corrected

    def test_shift_and_subtract(self):
        rng = np.random.RandomState(4)
        for _ in range(40):
            bins = rng.randint(-11600, 11600, size=(4, 16, 2))
            tail = rng.randint(-128, 128, size=(4, 16, 2))
            quadrant = int(rng.randint(4))
            shift = int(rng.randint(8))
            corrected, saturated = model.correct(bins, tail, quadrant, shift)
            self.assertTrue(np.array_equal(corrected, self.scalar_correct(bins, tail, quadrant, shift)))
            self.assertEqual(saturated, 0)

    def test_saturation(self):
        rng = np.random.RandomState(5)
        bins = rng.choice([-32768, -30000, -20000, 20000, 30000, 32767], size=(4, 16, 2))
        tail = rng.choice([-128, -100, 100, 127], size=(4, 16, 2))
        total = 0
        for quadrant in range(4):
            corrected, saturated = model.correct(bins, tail, quadrant, 7)
            self.assertTrue(np.array_equal(corrected, self.scalar_correct(bins, tail, quadrant, 7)))
            self.assertIn(32767, corrected)
            self.assertIn(-32768, corrected)
            total += saturated
        print(f"\nsaturation: {total} of {4 * bins.size} corrected components saturated")
        self.assertGreater(total, 0)

        # saturated bins reach the correlation unchanged
        demapper = model.Demapper()
        demapper.spectra[:] = rng.randint(-128, 128, size=demapper.spectra.shape)
        corrected, _ = model.correct(bins, tail, 1, 7)
        real, imag = model.correlate(corrected, demapper.spectra, 0xF)
        spectrum = complex_of(demapper.spectra)
        expected = np.sum(np.conj(spectrum) * complex_of(corrected), axis=(1, 2))
        self.assertTrue(np.array_equal(real, expected.real.astype(np.int64)))
        self.assertTrue(np.array_equal(imag, expected.imag.astype(np.int64)))


class DecisionTest(unittest.TestCase):
    def test_score_table(self):
        real = np.array([5, -7])
        imag = np.array([-3, 11])
        energies = np.array([4, 2])
        expected = [[6, -10, -14, 2], [-16, 20, 12, -24]]
        self.assertEqual(model.scores(real, imag, energies).tolist(), expected)

    def test_tie_rule(self):
        table = np.zeros((64, 4), dtype=np.int64)
        self.assertEqual(model.decide(table), (0, 0))
        table[9, 0] = table[9, 1] = table[5, 2] = table[40, 3] = 10
        self.assertEqual(model.decide(table), (5, 2))
        table[5, 2] = 0
        self.assertEqual(model.decide(table), (9, 0))
        table[9, 0] = 0
        self.assertEqual(model.decide(table), (9, 1))

        # a silent first symbol ties all four quadrants of every word
        demapper = model.Demapper()
        demapper.spectra[:] = np.random.RandomState(6).randint(-128, 128, size=demapper.spectra.shape)
        demapper.energies[:] = 5000
        demapper.energies[[40, 6, 22]] = 1000
        for chain in range(4):
            for n in range(16):
                demapper.sample(chain, 0, 0, sof=chain == 0 and n == 0, eof=n == 15)
        self.assertEqual(demapper.decisions, [(0 << 6 | 6, True)])

    def test_strong_echo_high_snr(self):
        for mask in (0xF, 0x3):
            for lanes in (7, 8, 10):
                setup = link("echo", mask, seed=lanes)
                frames = generator.transmit(setup["rng"], setup["body"], setup["tail"], (12, 12, 12), 30)
                demapper = load(setup, lanes)
                decisions = feed(demapper, stream_of(frames, "ascending", setup["rng"], mask))
                errors = sum((w, q) != sent for (w, q, _), sent in zip(decisions, transmitted(frames)))
                uncorrected = symbol_by_symbol(demapper, frames, mask, setup["shift"], correction=False)
                errors_without = sum(a != b for a, b in zip(uncorrected, transmitted(frames)))
                print(f"\necho -3 dB two chips late, mask {mask:#x}, LANES {lanes}: {errors} errors in "
                      f"{len(decisions)} symbols with ISI correction, {errors_without} without")

                self.assertEqual(len(decisions), 36)
                self.assertEqual(errors, 0)
                chains = bin(mask).count("1")
                per_symbol = {(4, 7): 1392, (4, 8): 1328, (4, 10): 1296, (2, 7): 696, (2, 8): 664, (2, 10): 648}
                self.assertEqual(demapper.access_count, 512 * chains + 36 * per_symbol[(chains, lanes)])

    def test_correction_matters(self):
        for mask in (0xF, 0x3):
            setup = link("long echo", mask, seed=20)
            frames = generator.transmit(setup["rng"], setup["body"], setup["tail"], (100, 100), 30)
            demapper = load(setup)
            sent = transmitted(frames)
            corrected = symbol_by_symbol(demapper, frames, mask, setup["shift"])
            uncorrected = symbol_by_symbol(demapper, frames, mask, setup["shift"], correction=False)
            errors = sum(a != b for a, b in zip(corrected, sent))
            errors_without = sum(a != b for a, b in zip(uncorrected, sent))
            print(f"\necho 0 dB six chips late, mask {mask:#x}: {errors} errors in {len(sent)} symbols "
                  f"with ISI correction, {errors_without} without")
            self.assertEqual(errors, 0)
            self.assertGreater(errors_without, 0)


class FrameTest(unittest.TestCase):
    def setUp(self):
        self.setup = link("long echo", 0xF, seed=30)
        self.frames = generator.transmit(self.setup["rng"], self.setup["body"], self.setup["tail"], (4, 3), 0)

    def reference(self, mask, frames):
        demapper = load(self.setup)
        return symbol_by_symbol(demapper, frames, mask, self.setup["shift"])

    def run_stream(self, mask, stream):
        demapper = load(self.setup)
        demapper.write_frame_config(self.setup["shift"] << 4 | mask)
        return feed(demapper, stream)

    def test_any_interleaving(self):
        expected = self.reference(0xF, self.frames)
        rng = np.random.RandomState(8)
        for style in ("ascending", "descending", "blocks", "random"):
            decisions = self.run_stream(0xF, stream_of(self.frames, style, rng, 0xF))
            self.assertEqual([(w, q) for w, q, _ in decisions], expected, style)
            self.assertEqual([eof for _, _, eof in decisions], [False, False, False, True, False, False, True])

    def test_first_symbol_zero_tail(self):
        rng = np.random.RandomState(15)
        silent = [(0, 0, np.zeros((4, 16, 2), dtype=np.int64))] + self.frames[1]
        frames = [self.frames[0], silent]
        decisions = self.run_stream(0xF, stream_of(frames, "ascending", rng, 0xF))
        expected = self.reference(0xF, frames)
        self.assertEqual([(w, q) for w, q, _ in decisions], expected)

        # a silent symbol with a zero tail scores minus the energy in every quadrant
        energies = load(self.setup).energies
        self.assertEqual(expected[4], (int(np.argmin(energies)), 0))

    def test_other_chains_dropped(self):
        expected = self.reference(0x5, self.frames)
        rng = np.random.RandomState(9)
        for style in ("ascending", "random"):
            stream = stream_of(self.frames, style, rng, 0x5)
            count = [0] * 4
            for sample in stream:
                if sample["chain"] in (1, 3):
                    sample["i"], sample["q"] = int(rng.randint(-512, 512)), 511
                    sample["eof"] = count[sample["chain"]] % 16 == 15
                    count[sample["chain"]] += 1
            decisions = self.run_stream(0x5, stream)
            self.assertEqual([(w, q) for w, q, _ in decisions], expected)
            self.assertEqual([eof for _, _, eof in decisions], [False, False, False, True, False, False, True])

    def test_eof_rule(self):
        stream = stream_of(self.frames[:1], "ascending", np.random.RandomState(10), 0xF)
        count = [0] * 4
        for sample in stream:
            n = count[sample["chain"]]
            count[sample["chain"]] += 1
            if n in (7, 16, 30):
                sample["eof"] = True
        decisions = self.run_stream(0xF, stream)
        self.assertEqual([eof for _, _, eof in decisions], [False, False, False, True])

        # eof on every masked chain's 16th sample of the second symbol ends the frame there
        count = [0] * 4
        for sample in stream:
            sample["eof"] = count[sample["chain"]] == 31
            count[sample["chain"]] += 1
        decisions = self.run_stream(0xF, stream)
        self.assertEqual([(w, q) for w, q, _ in decisions], self.reference(0xF, [self.frames[0][:2]]))
        self.assertEqual([eof for _, _, eof in decisions], [False, True])

    def test_sof_inside_frame(self):
        rng = np.random.RandomState(11)
        first = stream_of([self.frames[0]], "ascending", rng, 0xF)
        second = stream_of([self.frames[1]], "random", rng, 0xF)

        # two symbols and 40 samples of the third, then a new frame
        stream = first[:128 + 40] + second
        expected = self.reference(0xF, [self.frames[0][:2], self.frames[1]])
        decisions = self.run_stream(0xF, stream)
        self.assertEqual([(w, q) for w, q, _ in decisions], expected)
        self.assertEqual([eof for _, _, eof in decisions], [False, False, False, False, True])

        # sof on a chain outside the mask still starts the frame
        for sample in second:
            sample["sof"] = False
        start = dict(chain=1, i=0, q=0, sof=True, eof=False)
        decisions = self.run_stream(0x5, first[:128 + 40] + [start] + second)
        expected = self.reference(0x5, [self.frames[0][:2], self.frames[1]])
        self.assertEqual([(w, q) for w, q, _ in decisions], expected)


    def test_cut_flag(self):
        rng = np.random.RandomState(14)
        first = stream_of([self.frames[0]], "ascending", rng, 0xF)
        second = stream_of([self.frames[1]], "random", rng, 0xF)

        # sof as the first sample after reset, and on the sample after the
        # last symbol closed: no cut
        demapper = load(self.setup)
        feed(demapper, first)
        self.assertFalse(demapper.cut)
        feed(demapper, second)
        self.assertFalse(demapper.cut)

        # sof inside a frame sets it; only a write with bit 4 clears it
        demapper = load(self.setup)
        feed(demapper, first[:128 + 40])
        self.assertFalse(demapper.cut)
        feed(demapper, second[:1])
        self.assertTrue(demapper.cut)
        demapper.write_core_status(0x0F)
        self.assertTrue(demapper.cut)
        demapper.write_core_status(0x10)
        self.assertFalse(demapper.cut)
        feed(demapper, second[1:])
        self.assertFalse(demapper.cut)

        # sof on a chain outside the mask, inside a frame, sets it too
        demapper = load(self.setup)
        demapper.write_frame_config(self.setup["shift"] << 4 | 0x5)
        feed(demapper, [sample for sample in first if sample["chain"] in (0, 2)][:40])
        self.assertFalse(demapper.cut)
        feed(demapper, [dict(chain=1, i=0, q=0, sof=True, eof=False)])
        self.assertTrue(demapper.cut)

    def test_outside_frame_dropped(self):
        rng = np.random.RandomState(12)
        first = stream_of([self.frames[0]], "ascending", rng, 0xF)
        second = stream_of([self.frames[1]], "blocks", rng, 0xF)
        noise = stream_of([self.frames[1][:2]], "ascending", rng, 0xF)
        for sample in noise:
            sample["sof"] = False
            sample["eof"] = False
        decisions = self.run_stream(0xF, noise + first + noise + second)
        self.assertEqual([(w, q) for w, q, _ in decisions], self.reference(0xF, self.frames))

    def test_frame_config(self):
        rng = np.random.RandomState(13)
        first = stream_of([self.frames[0]], "ascending", rng, 0xF)
        second = stream_of([self.frames[1]], "ascending", rng, 0xF)
        demapper = load(self.setup)
        feed(demapper, first[:100])
        demapper.write_frame_config(self.setup["shift"] << 4 | 0x3)
        decisions = feed(demapper, first[100:] + second)
        expected = self.reference(0xF, [self.frames[0]]) + self.reference(0x3, [self.frames[1]])
        self.assertEqual([(w, q) for w, q, _ in decisions], expected)

        demapper.write_frame_config(0x50)
        self.assertEqual(demapper.frame_config, 0x5F)


class AccessTest(unittest.TestCase):
    def test_per_symbol(self):
        self.assertEqual(model.symbol_accesses(4, 8), 1328)
        self.assertEqual(model.symbol_accesses(2, 8), 664)
        self.assertEqual(model.symbol_accesses(4, 7), 1392)
        self.assertEqual(model.symbol_accesses(4, 10), 1296)

    def test_writes(self):
        demapper = model.Demapper()
        demapper.write_coefficient(0x000, 1)
        demapper.write_coefficient(0x7FF, 1)
        demapper.write_coefficient(0x83F, 1)
        demapper.write_coefficient(0xC00, 1)
        self.assertEqual(demapper.access_count, 2)

    def test_frames(self):
        setup = link("moderate", 0xF, seed=40)
        frames = generator.transmit(setup["rng"], setup["body"], setup["tail"], (3, 2), 30)
        for mask, per_symbol in ((0xF, 1328), (0x3, 664)):
            demapper = load(setup)
            demapper.write_frame_config(setup["shift"] << 4 | mask)
            loaded = demapper.access_count
            feed(demapper, stream_of(frames, "descending", setup["rng"], mask))
            self.assertEqual(loaded, 2048)
            self.assertEqual(demapper.access_count - loaded, 5 * per_symbol)


class CoefficientTest(unittest.TestCase):
    def test_round_trip(self):
        rng = np.random.RandomState(14)
        spectra = rng.randint(-128, 128, size=(64, 4, 16, 2))
        tails = rng.randint(-128, 128, size=(64, 4, 16, 2))
        energies = rng.randint(0, 1 << 24, size=64)
        for chains in ([0, 1, 2, 3], [1, 2]):
            writes = generator.coefficient_writes(spectra, tails, energies, chains)
            self.assertEqual(len(writes), 512 * len(chains) + 64)
            demapper = model.Demapper()
            for address, data in writes:
                demapper.write_coefficient(address, data)
            self.assertTrue(np.array_equal(demapper.spectra[:, chains], spectra[:, chains]))
            self.assertTrue(np.array_equal(demapper.tails[:, chains], tails[:, chains]))
            self.assertTrue(np.array_equal(demapper.energies, energies))
            self.assertEqual(demapper.access_count, 512 * len(chains))

        # one row by hand: word 6, chain 2, bins 4 to 7
        row = [(1, -1), (-128, 127), (0, 5), (-2, 64)]
        data = sum((real & 0xFF) << 16 * i | (imag & 0xFF) << (16 * i + 8) for i, (real, imag) in enumerate(row))
        demapper = model.Demapper()
        demapper.write_coefficient(0 << 10 | 2 << 8 | 1 << 4 | 2 << 2 | 1, data)
        self.assertEqual(demapper.spectra[6, 2, 4:8].tolist(), [list(value) for value in row])
        demapper.write_coefficient(1 << 10 | 2 << 8 | 6 << 2 | 1, data)
        self.assertEqual(demapper.tails[6, 2, 4:8].tolist(), [list(value) for value in row])


class NoCorrection(model.Demapper):
    def decide_symbol(self, bins, previous, mask, shift):
        return super().decide_symbol(bins, None, mask, shift)


class ConjugateRotation(model.Demapper):
    def decide_symbol(self, bins, previous, mask, shift):
        if previous is not None:
            previous = (previous[0], -previous[1] % 4)
        return super().decide_symbol(bins, previous, mask, shift)


class ShortShift(model.Demapper):
    def decide_symbol(self, bins, previous, mask, shift):
        if previous is None:
            return super().decide_symbol(bins, None, mask, shift)
        corrected, _ = model.correct(bins, self.tails[previous[0]], previous[1], max(shift - 1, 0))
        return model.decide(model.scores(*model.correlate(corrected, self.spectra, mask), self.energies))


class TailAcrossFrames(model.Demapper):
    def sample(self, chain, i, q, sof=False, eof=False):
        last = self.decisions[-1][0] if self.decisions else None
        super().sample(chain, i, q, sof, eof)
        if sof and last is not None:
            self.frame.previous = (last & 0x3F, last >> 6)


# FAULTS THAT ONLY NEAR TIES SHOW

def lane_results(real, imag, energies):
    # best quadrant by |Re| against |Im|, the lower quadrant on equal magnitudes
    re_wins = (np.abs(real) > np.abs(imag)) | ((np.abs(real) == np.abs(imag)) & ((real >= 0) | (imag < 0)))
    magnitude = np.where(re_wins, np.abs(real), np.abs(imag))
    quadrant = np.where(re_wins, 2 * (real < 0), 2 * (imag < 0) + 1)
    return 2 * magnitude - energies, quadrant


def pick(valid, score, broken=None):
    win = []
    for i in range(len(score)):
        wins = valid[i]
        for j in range(len(score)):
            if (i, j) == broken:
                continue
            if j < i and valid[j] and score[j] >= score[i]:
                wins = False
            if j > i and valid[j] and score[j] > score[i]:
                wins = False
        win.append(wins)
    return win


def merge(win, values):
    # the compare ORs the winners' fields, so two winners give a mixed result
    result = 0
    for wins, value in zip(win, values):
        if wins:
            result |= int(value)
    return result


def compare_tree(score, quadrant, lanes, broken_group=None, broken=None):
    best = None
    for base in range(0, model.WORDS, lanes):
        groups = []
        for g in range(0, lanes, 4):
            lanes_here = range(g, min(g + 4, lanes))
            valid = [base + l < model.WORDS for l in lanes_here]
            scores = [int(score[base + l]) if base + l < model.WORDS else 0 for l in lanes_here]
            win = pick(valid, scores, broken if g // 4 == broken_group else None)
            word = base + g + merge(win, range(len(scores)))
            quadrants = [int(quadrant[base + l]) if base + l < model.WORDS else 0 for l in lanes_here]
            groups.append((any(win), merge(win, scores), merge(win, quadrants), word))
        win = pick([g[0] for g in groups], [g[1] for g in groups])
        candidate = tuple(merge(win, [g[k] for g in groups]) for k in (1, 2, 3))
        if best is None or candidate[0] > best[0]:
            best = candidate
    return best[2] & 0x3F, best[1]


class CompareTree(model.Demapper):
    broken_group = None
    broken = None

    def decide_symbol(self, bins, previous, mask, shift):
        tail = self.tails[previous[0]] if previous else np.zeros_like(bins)
        corrected, _ = model.correct(bins, tail, previous[1] if previous else 0, shift)
        score, quadrant = lane_results(*model.correlate(corrected, self.spectra, mask), self.energies)
        return compare_tree(score, quadrant, self.lanes, self.broken_group, self.broken)


class GroupCompareStuck(CompareTree):
    # lane 4 of a pass kept as a winner over a higher lane 6
    broken_group = 1
    broken = (0, 2)


class EnergyBitLow(model.Demapper):
    def decide_symbol(self, bins, previous, mask, shift):
        energies = self.energies
        self.energies = energies & ~(1 << 18)
        decision = super().decide_symbol(bins, previous, mask, shift)
        self.energies = energies
        return decision


def twiddle_fault(twiddle, part):
    # bit 3 of the inverted Booth row of digit 6 flipped, for the twiddle whose digit 6 is negative
    def transform(samples):
        x = np.asarray(samples, dtype=np.int64)
        bins = np.zeros(x.shape, dtype=np.int64)
        for n2 in range(4):
            for k1 in range(4):
                a_real = 0
                a_imag = 0
                for n1 in range(4):
                    real, imag = model.rotate(x[..., 4 * n1 + n2, 0], x[..., 4 * n1 + n2, 1], -n1 * k1)
                    a_real = a_real + real
                    a_imag = a_imag + imag
                w_real, w_imag = model.TWIDDLES[n2 * k1]
                error = 0
                if n2 * k1 == twiddle:
                    magnitude = 2 * a_real if part == "i" else a_imag
                    error = np.where((magnitude >> 3) & 1, 1 << 15, -(1 << 15))
                b_real = (a_real * w_real - a_imag * w_imag + (1 << 13)) >> 14
                b_imag = (a_real * w_imag + a_imag * w_real + (1 << 13) + error) >> 14
                for k2 in range(4):
                    real, imag = model.rotate(b_real, b_imag, -n2 * k2)
                    bins[..., k1 + 4 * k2, 0] += real
                    bins[..., k1 + 4 * k2, 1] += imag
        return bins
    return transform


class StaleSample(model.Demapper):
    # sample 14 of chain 3 never written in one of the two sample banks
    parity = 0
    value = -1

    def sample(self, chain, i, q, sof=False, eof=False):
        if sof:
            self.earlier = len(self.decisions)
        frame = None if sof else self.frame
        count = len(frame.received[chain]) if frame is not None and chain in frame.received else 0
        if chain == 3 and count % 16 == 14 and (getattr(self, "earlier", 0) + count // 16) % 2 == self.parity:
            i = q = self.value & 0x3FF
        super().sample(chain, i, q, sof, eof)


class StaleFirstBin(model.Demapper):
    # bin 0 of the first chain corrected with the tail of the decision before the previous one
    def decide_symbol(self, bins, previous, mask, shift):
        if previous is None:
            return super().decide_symbol(bins, previous, mask, shift)
        first = [c for c in range(model.CHAINS) if mask >> c & 1][0]
        older = self.tails[self.decisions[-2][0] & 0x3F] if len(self.decisions) > 1 else np.zeros_like(bins)
        tail = self.tails[previous[0]].copy()
        tail[first, 0] = older[first, 0]
        corrected, _ = model.correct(bins, tail, previous[1], shift)
        return model.decide(model.scores(*model.correlate(corrected, self.spectra, mask), self.energies))


def higher_word_wins(table):
    flat = table.reshape(-1)
    best = len(flat) - 1 - int(np.argmax(flat[::-1]))
    return best // 4, best % 4


class CaseTest(unittest.TestCase):
    def replay(self, name, kind=model.Demapper):
        directory = CASES / name
        counts = model.read_hex(directory / "count.hex")
        demapper = kind()
        for value in model.read_hex(directory / "coef.hex"):
            demapper.write_coefficient(value >> 64, value & (1 << 64) - 1)
        demapper.write_frame_config(counts[3])
        for value in model.read_hex(directory / "samples.hex"):
            demapper.sample(**model.unpack_sample(value))
        return [eof << 8 | data for data, eof in demapper.decisions], demapper

    def test_cases(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                directory = CASES / name
                for file in CASE_FILES:
                    self.assertEqual((directory / f"{file}.hex").read_text().splitlines()[0],
                                     "// generated by model/gen_cases.py")
                counts = model.read_hex(directory / "count.hex")
                coefficients = model.read_hex(directory / "coef.hex")
                samples = model.read_hex(directory / "samples.hex")
                expected = model.read_hex(directory / "decisions.hex")
                words = model.read_hex(directory / "words.hex")
                self.assertEqual(len(counts), 6)
                self.assertEqual(counts[:3], [len(coefficients), len(samples), len(expected)])
                self.assertLessEqual(len(expected), 12)
                self.assertLessEqual(len(coefficients), 2200)
                self.assertEqual(len(words), len(expected))
                self.assertEqual(sum(value >> 22 & 1 for value in samples), counts[4])
                self.assertEqual(sum(value >> 8 for value in expected), counts[4])

                decisions, demapper = self.replay(name)
                self.assertEqual(decisions, expected)
                self.assertEqual(demapper.access_count, counts[5])

        self.assertEqual(self.replay("echo")[0], model.read_hex(CASES / "echo" / "words.hex"))
        self.assertEqual(model.read_hex(CASES / "two2" / "words.hex"), model.read_hex(CASES / "full4" / "words.hex"))
        self.assertEqual(model.read_hex(CASES / "two2" / "count.hex")[3] & 0xF, 0x3)
        self.assertEqual(model.read_hex(CASES / "mix" / "count.hex")[3] & 0xF, 0x5)

    def test_cases_current(self):
        with tempfile.TemporaryDirectory() as directory:
            sources = {}
            for case in generator.CASES:
                files, _ = generator.build(case, sources)
                generator.write_case(Path(directory) / case["name"], files)
                for file in CASE_FILES:
                    fresh = (Path(directory) / case["name"] / f"{file}.hex").read_text()
                    self.assertEqual(fresh, (CASES / case["name"] / f"{file}.hex").read_text(),
                                     f"{case['name']}/{file}.hex differs from the generator's output")

    def test_cases_catch_faults(self):
        for kind in (NoCorrection, ConjugateRotation, ShortShift, TailAcrossFrames):
            differences = {}
            for name in CASE_NAMES:
                expected = model.read_hex(CASES / name / "decisions.hex")
                decisions = self.replay(name, kind)[0]
                differences[name] = sum(a != b for a, b in zip(decisions, expected))
            print(f"\n{kind.__name__}: decisions differ in {differences}")
            self.assertGreater(sum(differences.values()), 0)
            if kind is TailAcrossFrames:
                self.assertGreater(differences["b2b"], 0)

    def test_ties_case(self):
        expected = model.read_hex(CASES / "ties" / "decisions.hex")
        self.assertEqual(expected[0] & 0xFF, generator.TIE_WINNERS[0])

        # every symbol after the silent one has exactly two best words, the lower one decided
        tables = []

        class Recorder(model.Demapper):
            def decide_symbol(self, bins, previous, mask, shift):
                tail = self.tails[previous[0]] if previous else np.zeros_like(bins)
                corrected, _ = model.correct(bins, tail, previous[1] if previous else 0, shift)
                tables.append(model.scores(*model.correlate(corrected, self.spectra, mask), self.energies))
                return super().decide_symbol(bins, previous, mask, shift)

        decisions, _ = self.replay("ties", Recorder)
        self.assertEqual(decisions, expected)
        for n, table in enumerate(tables[1:], 1):
            best = table.max(axis=1)
            words = np.flatnonzero(best == best.max())
            self.assertEqual(len(words), 2, n)
            self.assertEqual(expected[n] & 0x3F, words[0])
        self.assertEqual(self.replay("ties", CompareTree)[0], expected)

        faults = [("group compare", GroupCompareStuck, {}), ("energy bit", EnergyBitLow, {}),
                  ("higher word wins", model.Demapper, dict(decide=higher_word_wins)),
                  ("stale first bin", StaleFirstBin, {})]
        for twiddle, part in ((1, "i"), (2, "q")):
            faults.append((f"twiddle {twiddle} {part}", model.Demapper, dict(transform=twiddle_fault(twiddle, part))))
        for parity in (0, 1):
            for value in (0, -1):
                kind = type("Stale", (StaleSample,), dict(parity=parity, value=value))
                faults.append((f"stale sample, bank {parity}, value {value}", kind, {}))
        for name, kind, patches in faults:
            with mock.patch.multiple(model, **patches) if patches else contextlib.nullcontext():
                decisions = self.replay("ties", kind)[0]
            differences = sum(a != b for a, b in zip(decisions, expected))
            print(f"\nties, {name}: decisions differ in {differences} of {len(expected)}")
            self.assertGreater(differences, 0, name)


if __name__ == "__main__":
    unittest.main()
