"""mlsd reference model"""

import argparse
import sys

import numpy as np

# Phase at the start of period k in units of pi/2, by (a[k-1], a[k-2]) and k mod 2
START_PHASE = {
    (+1, +1): (0, 0),
    (-1, -1): (2, 2),
    (-1, +1): (3, 1),
    (+1, -1): (1, 3),
}

# Unit phasor at amplitude 64 for each phase index in units of pi/4
WAVEFORM = (
    (64, 0), (45, 45), (0, 64), (-45, 45),
    (-64, 0), (-45, -45), (0, -64), (45, -45),
)

TAPS = 12
STATES = 128
BUTTERFLIES = 64
METRIC_MASK = 0xFFFF
METRIC_SIGN = 0x8000
BRANCH_METRIC_MAX = 4095
TRACEBACK_DEPTH = 64
BLOCK_LENGTH = 64
DEFAULT_METRIC_SHIFT = 6
DEFAULT_LANES = 12

RECORD_ESTIMATE = 1
RECORD_SAMPLE = 2
RECORD_DECISION = 3
RECORD_END = 15


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat10(value):
    return max(-512, min(511, value))


# Reference table

def branch_phases(parity, bits):
    """Phase index of x[2n+offset] for offset -11..1, with bits[d] = u[n-d]."""
    a = [2 * bit - 1 for bit in bits]
    phases = {}
    for d in range(7):
        period_parity = (parity + d) % 2

        # take the end of period n - d
        phases[1 - 2 * d] = 2 * START_PHASE[(a[d], a[d + 1])][1 - period_parity] % 8

        # take the middle of period n - d
        if d <= 5:
            sign = 1 if period_parity else -1
            alpha = sign * a[d + 1] * (a[d] - a[d + 2]) // 2
            start = START_PHASE[(a[d + 1], a[d + 2])][period_parity]
            phases[-2 * d] = (2 * start + alpha) % 8
    return phases


def build_table(taps):
    """Entries [parity, old state, new bit] = (ref0_i, ref0_q, ref1_i, ref1_q, energy)."""
    table = np.zeros((2, STATES, 2, 5), dtype=np.int64)
    for parity in range(2):
        for state in range(STATES):
            for bit in range(2):
                bits = [bit] + [(state >> i) & 1 for i in range(7)]
                phases = branch_phases(parity, bits)
                refs = []
                for offset in (0, 1):
                    acc_i = 0
                    acc_q = 0
                    for i, (tap_i, tap_q) in enumerate(taps):
                        wave_i, wave_q = WAVEFORM[phases[offset - i]]
                        acc_i += tap_i * wave_i - tap_q * wave_q
                        acc_q += tap_i * wave_q + tap_q * wave_i
                    refs.append(sat10((acc_i + 32) >> 6))
                    refs.append(sat10((acc_q + 32) >> 6))
                energy = sum(ref * ref for ref in refs)
                table[parity, state, bit] = refs + [energy]
    return table


def entry_word(entry):
    word = 0
    for field, value in enumerate(entry[:4]):
        word |= (int(value) & 0x3FF) << (10 * field)
    return word | (int(entry[4]) << 40)


def store_words(table, lanes=DEFAULT_LANES):
    """Reference store contents as (column, address, 256-bit word)."""
    columns = lanes // 4
    cycles = -(-BUTTERFLIES // columns)
    words = []
    for column in range(columns):
        for parity in range(2):
            for cycle in range(cycles):
                butterfly = columns * cycle + column
                if butterfly >= BUTTERFLIES:
                    continue
                word = 0
                for lane in range(4):
                    state = ((lane >> 1) << 6) | butterfly
                    word |= entry_word(table[parity, state, lane & 1]) << (64 * lane)
                words.append(("ABC"[column], parity * cycles + cycle, word))
    return words


# Branch metrics

def unpack_sample(data):
    return [signed(data >> (6 * field), 6) for field in range(4)]


def distances(table, samples):
    """D of every branch for every bit, shape (bits, 128, 2)."""
    received = np.asarray(samples, dtype=np.int64).reshape(-1, 4)
    parity = np.arange(len(received)) % 2
    refs = table[parity, :, :, :4]
    energy = table[parity, :, :, 4]
    power = (received * received).sum(axis=1)[:, None, None]
    correlation = (refs * received[:, None, None, :]).sum(axis=3)
    return 64 * power - 16 * correlation + energy


def branch_metrics(table, samples, metric_shift):
    return np.minimum(BRANCH_METRIC_MAX, distances(table, samples) >> metric_shift)


# Add-compare-select

def acs_modulo(metrics):
    """16-bit modulo path metrics, returns survivor words and best states."""
    length = len(metrics)
    survivors = np.zeros((length, STATES), dtype=np.uint8)
    best = np.zeros(length, dtype=np.int64)
    path = np.zeros(STATES, dtype=np.int64)
    butterfly = np.arange(BUTTERFLIES)
    for n in range(length):
        # start the first bit of a packet from zero metrics
        old = np.zeros(STATES, dtype=np.int64) if n == 0 else path
        c0 = (old[butterfly][:, None] + metrics[n, butterfly]) & METRIC_MASK
        c1 = (old[butterfly + 64][:, None] + metrics[n, butterfly + 64]) & METRIC_MASK
        decision = ((c1 - c0) & METRIC_MASK) >= METRIC_SIGN
        path = np.where(decision, c1, c0).reshape(STATES)
        survivors[n] = decision.reshape(STATES)

        # The spread stays below 2^15, so the signed difference to state 0 orders the states.
        delta = ((path - path[0] + METRIC_SIGN) & METRIC_MASK) - METRIC_SIGN
        assert delta.max() - delta.min() <= 7 * BRANCH_METRIC_MAX, "path metric spread"
        best[n] = int(np.argmin(delta))
    return survivors, best


def acs_float(metrics):
    """Unbounded floating-point path metrics with the same tie rules."""
    length = len(metrics)
    survivors = np.zeros((length, STATES), dtype=np.uint8)
    best = np.zeros(length, dtype=np.int64)
    path = np.zeros(STATES)
    butterfly = np.arange(BUTTERFLIES)
    for n in range(length):
        c0 = path[butterfly][:, None] + metrics[n, butterfly]
        c1 = path[butterfly + 64][:, None] + metrics[n, butterfly + 64]
        decision = c1 < c0
        path = np.where(decision, c1, c0).reshape(STATES)
        path -= path.min()
        survivors[n] = decision.reshape(STATES)
        best[n] = int(np.argmin(path))
    return survivors, best


# Traceback

def predecessor(survivor, state):
    return (int(survivor[state]) << 6) | (state >> 1)


def traceback(survivors, best, closed=True):
    """Decoded bits, or None for bits that no block has reached."""
    length = len(best)
    bits = [None] * length
    decoded = 0
    for n in range(length):
        last = closed and n == length - 1
        regular = n % 64 == 63 and n >= 127 and n != length - 1

        # trace 64 steps, then decode the 64 bits behind them
        if regular:
            state = int(best[n])
            for k in range(n, n - TRACEBACK_DEPTH, -1):
                state = predecessor(survivors[k], state)
            assert decoded == n - 127
            for k in range(n - TRACEBACK_DEPTH, n - TRACEBACK_DEPTH - BLOCK_LENGTH, -1):
                bits[k] = state & 1
                state = predecessor(survivors[k], state)
            decoded = n - 63

        # flush from the best final state
        if last:
            state = int(best[n])
            for k in range(n, decoded - 1, -1):
                bits[k] = state & 1
                state = predecessor(survivors[k], state)
            decoded = length
    return bits


def decode_packet(taps, samples, metric_shift=DEFAULT_METRIC_SHIFT, closed=True, table=None):
    if table is None:
        table = build_table(taps)
    metrics = branch_metrics(table, samples, metric_shift)
    survivors, best = acs_modulo(metrics)
    return traceback(survivors, best, closed)


def decision_beats(bits):
    """(last, data) beats of a packet, eight bits each, oldest in bit 0."""
    beats = []
    for start in range(0, len(bits), 8):
        chunk = bits[start:start + 8]
        if None in chunk:
            break
        data = sum(bit << i for i, bit in enumerate(chunk))
        beats.append((int(start + 8 >= len(bits)), data))
    return beats


# Framing and pairing

def unpack_estimate(beats):
    taps = []
    for data in beats:
        taps.append((signed(data, 10), signed(data >> 10, 10)))
        taps.append((signed(data >> 20, 10), signed(data >> 30, 10)))
    return taps


def frame_estimates(beats):
    """Taps of each estimate in order, None for a bad one."""
    estimates = []
    current = []
    bad = False
    for last, data in beats:
        if len(current) == 5 and not last:
            bad = True
        current.append(data)
        if last:
            good = not bad and len(current) == 6
            estimates.append(unpack_estimate(current) if good else None)
            current = []
            bad = False
    return estimates


def frame_packets(words):
    """Sample lists of each packet, and whether the packet was closed."""
    packets = []
    open_packet = None
    for sop, eop, data in words:
        if sop:
            if open_packet is not None:
                packets.append((open_packet, True))
            open_packet = []
        elif open_packet is None:
            continue
        open_packet.append(unpack_sample(data))
        if eop:
            packets.append((open_packet, True))
            open_packet = None
    if open_packet is not None:
        packets.append((open_packet, False))
    return packets


def run(estimate_beats, sample_words, metric_shift=DEFAULT_METRIC_SHIFT):
    """Decision beats of a whole stream, as a list of (last, data)."""
    estimates = frame_estimates(estimate_beats)
    packets = frame_packets(sample_words)
    beats = []
    for index, (samples, closed) in enumerate(packets):
        if index >= len(estimates):
            break
        if estimates[index] is None:
            continue
        shift = metric_shift if np.isscalar(metric_shift) else metric_shift[index]
        beats += decision_beats(decode_packet(estimates[index], samples, shift, closed))
    return beats


# Vector files

def estimate_record(last, data):
    return (RECORD_ESTIMATE << 60) | (int(last) << 40) | data


def sample_record(sop, eop, data):
    return (RECORD_SAMPLE << 60) | (int(eop) << 25) | (int(sop) << 24) | data


def decision_record(last, data):
    return (RECORD_DECISION << 60) | (int(last) << 8) | data


def end_record():
    return RECORD_END << 60


def pack_estimate(taps):
    """Six beats of est_data from twelve (i, q) taps."""
    beats = []
    for k in range(6):
        (a_i, a_q), (b_i, b_q) = taps[2 * k], taps[2 * k + 1]
        data = 0
        for field, value in enumerate((a_i, a_q, b_i, b_q)):
            data |= (value & 0x3FF) << (10 * field)
        beats.append(data)
    return beats


def pack_sample(values):
    """smp_data from (s0_i, s0_q, s1_i, s1_q)."""
    data = 0
    for field, value in enumerate(values):
        data |= (int(value) & 0x3F) << (6 * field)
    return data


def parse_vectors(lines, name="vectors"):
    """Estimate beats, sample words and expected decision beats of a vector file."""
    estimates = []
    samples = []
    decisions = []
    ends = 0
    for number, line in enumerate(lines, 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if ends:
            raise ValueError(f"{name}:{number}: record after the end record")
        word = int(text, 16)
        kind = word >> 60
        if kind == RECORD_ESTIMATE:
            estimates.append(((word >> 40) & 1, word & ((1 << 40) - 1)))
        elif kind == RECORD_SAMPLE:
            samples.append(((word >> 24) & 1, (word >> 25) & 1, word & 0xFFFFFF))
        elif kind == RECORD_DECISION:
            decisions.append(((word >> 8) & 1, word & 0xFF))
        elif kind == RECORD_END:
            ends += 1
        else:
            raise ValueError(f"{name}:{number}: unknown record type {kind}")
    if ends != 1:
        raise ValueError(f"{name}: no end record")
    return estimates, samples, decisions


def read_vectors(path):
    with open(path) as handle:
        return parse_vectors(handle, str(path))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Decode a vector file with the mlsd model.")
    parser.add_argument("files", nargs="+", help="vector files (tests/cases/NAME.mem)")
    parser.add_argument("--shift", type=int, default=DEFAULT_METRIC_SHIFT, help="metric_shift")
    parser.add_argument("--print", dest="show", action="store_true", help="print every decision beat")
    parser.add_argument("--table", action="store_true", help="print the reference store of each good estimate")
    parser.add_argument("--lanes", type=int, choices=(8, 12), default=DEFAULT_LANES,
                        help="lane count, which sets the reference store layout")
    args = parser.parse_args(argv)

    failures = 0
    for path in args.files:
        estimates, samples, expected = read_vectors(path)
        beats = run(estimates, samples, args.shift)

        # list the tables
        if args.table:
            for index, taps in enumerate(frame_estimates(estimates)):
                if taps is None:
                    print(f"estimate {index}: bad")
                    continue
                print(f"estimate {index}:")
                for column, address, word in store_words(build_table(taps), args.lanes):
                    print(f"  {column} {address:2d} {word:064x}")

        # list the beats
        if args.show:
            for last, data in beats:
                print(f"{data:02x}{' last' if last else ''}")

        # compare with the expected beats
        mismatches = [i for i, pair in enumerate(zip(beats, expected)) if pair[0] != pair[1]]
        if len(beats) != len(expected):
            print(f"{path}: {len(beats)} beats, file expects {len(expected)}")
            failures += 1
        elif mismatches:
            first = mismatches[0]
            print(f"{path}: {len(mismatches)} beats differ, first at beat {first} "
                  f"(model {beats[first]}, file {expected[first]})")
            failures += 1
        else:
            print(f"{path}: {len(beats)} beats match")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
