import argparse
import sys
from pathlib import Path

import numpy as np

WORDS = 64
CHAINS = 4
BINS = 16

# round(2^14 cos), round(-2^14 sin) of 2 pi m / 16
TWIDDLES = {
    0: (16384, 0),
    1: (15137, -6270),
    2: (11585, -11585),
    3: (6270, -15137),
    4: (0, -16384),
    6: (-11585, -11585),
    9: (-15137, 6270),
}


def rotate(real, imag, quadrant):
    quadrant %= 4
    if quadrant == 0:
        return real, imag
    if quadrant == 1:
        return -imag, real
    if quadrant == 2:
        return -real, -imag
    return imag, -real


def transform(samples):
    x = np.asarray(samples, dtype=np.int64)
    bins = np.zeros(x.shape, dtype=np.int64)
    for n2 in range(4):
        for k1 in range(4):
            # first radix-4 stage
            a_real = 0
            a_imag = 0
            for n1 in range(4):
                real, imag = rotate(x[..., 4 * n1 + n2, 0], x[..., 4 * n1 + n2, 1], -n1 * k1)
                a_real = a_real + real
                a_imag = a_imag + imag

            # twiddle with its one rounding
            w_real, w_imag = TWIDDLES[n2 * k1]
            b_real = (a_real * w_real - a_imag * w_imag + (1 << 13)) >> 14
            b_imag = (a_real * w_imag + a_imag * w_real + (1 << 13)) >> 14

            # second radix-4 stage
            for k2 in range(4):
                real, imag = rotate(b_real, b_imag, -n2 * k2)
                bins[..., k1 + 4 * k2, 0] += real
                bins[..., k1 + 4 * k2, 1] += imag
    return bins


def correct(bins, tail, quadrant, shift):
    rotated_real, rotated_imag = rotate(tail[..., 0], tail[..., 1], quadrant)
    difference = np.stack([bins[..., 0] - (rotated_real << shift),
                           bins[..., 1] - (rotated_imag << shift)], axis=-1)
    corrected = np.clip(difference, -32768, 32767)
    saturated = int(np.count_nonzero(corrected != difference))
    return corrected, saturated


def correlate(corrected, spectra, mask):
    chains = [c for c in range(CHAINS) if mask >> c & 1]
    spectrum = spectra[:, chains]
    received = corrected[chains]
    real = np.sum(spectrum[..., 0] * received[..., 0] + spectrum[..., 1] * received[..., 1], axis=(1, 2))
    imag = np.sum(spectrum[..., 0] * received[..., 1] - spectrum[..., 1] * received[..., 0], axis=(1, 2))
    return real, imag


def scores(real, imag, energies):
    return np.stack([2 * real - energies, 2 * imag - energies,
                     -2 * real - energies, -2 * imag - energies], axis=1)


def decide(table):
    # argmax takes the first maximum, so the lower word wins a tie, then the lower quadrant
    best = int(np.argmax(table.reshape(-1)))
    return best // 4, best % 4


def symbol_accesses(chains, lanes):
    passes = -(-WORDS // lanes)
    words = sum(min(lanes, WORDS - p * lanes) for p in range(passes))
    codeword_reads = words * chains * 4
    spectrum_writes = 8 * chains
    spectrum_reads = passes * 8 * chains
    tail_reads = 4 * chains
    return codeword_reads + spectrum_writes + spectrum_reads + tail_reads


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Frame:
    def __init__(self, mask, shift):
        self.mask = mask
        self.shift = shift
        self.chains = [c for c in range(CHAINS) if mask >> c & 1]
        self.received = {c: [] for c in self.chains}
        self.closed = 0
        self.previous = None


# lane count of the block as built
BLOCK_LANES = 7


class Demapper:
    def __init__(self, lanes=BLOCK_LANES):
        self.lanes = lanes
        self.spectra = np.zeros((WORDS, CHAINS, BINS, 2), dtype=np.int64)
        self.tails = np.zeros((WORDS, CHAINS, BINS, 2), dtype=np.int64)
        self.energies = np.zeros(WORDS, dtype=np.int64)
        self.frame_config = 0x0F
        self.frame = None
        self.cut = False
        self.decisions = []
        self.access_count = 0
        self.saturated = 0
        self.peak = 0

    # COEFFICIENT PORT

    def write_coefficient(self, address, data):
        store = address >> 10 & 3
        select = address >> 8 & 3
        row = address & 0xFF
        if store == 2:
            self.energies[row & 0x3F] = data & 0xFFFFFF
            return
        if store == 3:
            return

        if store == 0:
            table = self.spectra
            word = (row >> 4) * 4 + select
            chain = row >> 2 & 3
        else:
            table = self.tails
            word = row >> 2
            chain = select
        for i in range(4):
            bin_index = (row & 3) * 4 + i
            table[word, chain, bin_index, 0] = signed(data >> 16 * i, 8)
            table[word, chain, bin_index, 1] = signed(data >> (16 * i + 8), 8)
        self.access_count += 1

    # RING REGISTER

    def write_frame_config(self, value):
        mask = value & 0xF or 0xF
        self.frame_config = (value & 0x70) | mask

    # CORE_STATUS[4], the cut flag of release 1.2: writing 1 clears it. The
    # model has no cycles, so a clear follows every sample given before it
    # (in the block a set in the clearing cycle wins).
    def write_core_status(self, value):
        if value >> 4 & 1:
            self.cut = False

    # SAMPLE PORT

    def sample(self, chain, i, q, sof=False, eof=False):
        if sof:
            # a sample with sof inside a frame cuts it (release 1.2)
            self.cut = self.cut or self.frame is not None
            self.frame = Frame(self.frame_config & 0xF, self.frame_config >> 4 & 7)
        frame = self.frame
        if frame is None or chain not in frame.received:
            return
        frame.received[chain].append((signed(i, 10), signed(q, 10), bool(eof)))

        end = 16 * (frame.closed + 1)
        while self.frame is frame and all(len(frame.received[c]) >= end for c in frame.chains):
            self.close_symbol(frame)
            end += 16

    def close_symbol(self, frame):
        start = 16 * frame.closed
        samples = np.zeros((CHAINS, BINS, 2), dtype=np.int64)
        last = False
        for c in frame.chains:
            symbol = frame.received[c][start:start + 16]
            samples[c] = [(i, q) for i, q, _ in symbol]
            last = last or symbol[15][2]

        word, quadrant = self.decide_symbol(transform(samples), frame.previous, frame.mask, frame.shift)
        self.decisions.append((quadrant << 6 | word, last))
        self.access_count += symbol_accesses(len(frame.chains), self.lanes)
        frame.previous = (word, quadrant)
        frame.closed += 1
        if last:
            self.frame = None

    def decide_symbol(self, bins, previous, mask, shift):
        if previous is None:
            tail = np.zeros_like(bins)
            quadrant = 0
        else:
            tail = self.tails[previous[0]]
            quadrant = previous[1]
        corrected, saturated = correct(bins, tail, quadrant, shift)
        chains = [c for c in range(CHAINS) if mask >> c & 1]
        self.saturated += saturated
        self.peak = max(self.peak, int(np.max(np.abs(corrected[chains]))))

        real, imag = correlate(corrected, self.spectra, mask)
        return decide(scores(real, imag, self.energies))


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def unpack_sample(value):
    return dict(chain=value >> 20 & 3, i=value >> 10 & 0x3FF, q=value & 0x3FF,
                sof=bool(value >> 22 & 1), eof=bool(value >> 23 & 1))


def run_case(directory, lanes=BLOCK_LANES):
    directory = Path(directory)
    counts = read_hex(directory / "count.hex")
    demapper = Demapper(lanes)
    for value in read_hex(directory / "coef.hex"):
        demapper.write_coefficient(value >> 64, value & (1 << 64) - 1)
    demapper.write_frame_config(counts[3])
    for value in read_hex(directory / "samples.hex"):
        demapper.sample(**unpack_sample(value))
    return demapper


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="directory holding count.hex, coef.hex, samples.hex")
    parser.add_argument("--lanes", type=int, default=BLOCK_LANES, choices=(7, 8, 10))
    arguments = parser.parse_args()

    demapper = run_case(arguments.case, arguments.lanes)
    decisions = [data | eof << 8 for data, eof in demapper.decisions]
    print(f"decisions {len(decisions)}")
    print(f"access_count {demapper.access_count} at LANES = {arguments.lanes}")
    print(f"saturated_components {demapper.saturated}, largest corrected component {demapper.peak}")

    expected_path = Path(arguments.case) / "decisions.hex"
    if expected_path.exists():
        expected = read_hex(expected_path)
        mismatches = sum(a != b for a, b in zip(decisions, expected)) + abs(len(decisions) - len(expected))
        print(f"mismatches against decisions.hex {mismatches}")
        if mismatches:
            sys.exit(1)


if __name__ == "__main__":
    main()
