"""Loss of the 12-bit branch metrics"""

import argparse
import sys
import time
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import numpy as np

from model import channel
from model import mlsd_model as model

# The last bits of a packet reach only the first taps of their own samples, so they are not counted.
UNCOUNTED_TAIL = 8


def phase_indices():
    """Phase index of every branch sample, shape (parity, state, bit, sample, tap)."""
    phases = np.zeros((2, model.STATES, 2, 2, model.TAPS), dtype=np.int64)
    for parity in range(2):
        for state in range(model.STATES):
            for bit in range(2):
                bits = [bit] + [(state >> i) & 1 for i in range(7)]
                by_offset = model.branch_phases(parity, bits)
                for offset in (0, 1):
                    for i in range(model.TAPS):
                        phases[parity, state, bit, offset, i] = by_offset[offset - i]
    return phases


def exact_distances(taps, received, phases):
    """Euclidean distances from exact references to unquantized samples, in reference units."""
    refs = (np.exp(1j * np.pi / 4 * phases) * np.asarray(taps)).sum(axis=4)
    parity = np.arange(len(received)) % 2
    error = 8 * received[:, None, None, :] - refs[parity]
    return (np.abs(error) ** 2).sum(axis=3)


def count_errors(bits, decoded):
    counted = len(bits) - UNCOUNTED_TAIL
    return sum(int(bits[n]) != decoded[n] for n in range(counted)), counted


def run_point(ebn0_db, packets, length, seed, phases, metric_shift):
    rng = np.random.default_rng(seed)
    errors = {"exact": 0, "float": 0, "scaled": 0}
    total = 0
    for _ in range(packets):
        taps = channel.random_channel(rng)
        estimate = channel.quantize_taps(taps)
        bits = rng.integers(0, 2, length)
        preamble = rng.integers(0, 2, channel.PREAMBLE_TAIL)
        x = channel.modulate(np.concatenate((preamble, bits)))
        received = channel.receive(x, taps, channel.noise_sigma(taps, ebn0_db), rng)
        received = received[channel.PREAMBLE_TAIL:]
        samples = channel.quantize_samples(received)
        table = model.build_table(estimate)

        # decode with exact references and unquantized samples
        survivors, best = model.acs_float(exact_distances(taps, received, phases))
        count, counted = count_errors(bits, model.traceback(survivors, best))
        errors["exact"] += count

        # decode with the 10-bit table and unscaled metrics
        distance = model.distances(table, samples).astype(np.float64)
        survivors, best = model.acs_float(distance)
        errors["float"] += count_errors(bits, model.traceback(survivors, best))[0]

        # decode with the 12-bit metrics
        decoded = model.decode_packet(estimate, samples, metric_shift, table=table)
        errors["scaled"] += count_errors(bits, decoded)[0]
        total += counted
    return errors, total


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bit-error rate of the 12-bit metrics against float metrics.")
    parser.add_argument("--points", type=float, nargs="+", default=[4.0, 6.0, 8.0, 10.0, 12.0], help="Eb/N0 in dB")
    parser.add_argument("--packets", type=int, default=64, help="1,024-bit packets per point")
    parser.add_argument("--shift", type=int, default=model.DEFAULT_METRIC_SHIFT, help="metric_shift")
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args(argv)

    print("building the phase index table")
    phases = phase_indices()

    rows = []
    for index, ebn0_db in enumerate(args.points):
        start = time.time()
        errors, total = run_point(ebn0_db, args.packets, 1024, args.seed + index, phases, args.shift)
        rows.append((ebn0_db, total, errors))
        print(f"Eb/N0 {ebn0_db:4.1f} dB: {total} bits, errors exact {errors['exact']}, "
              f"float {errors['float']}, 12-bit {errors['scaled']} ({time.time() - start:.0f} s)")

    # print the table
    print()
    print(f"metric_shift {args.shift}, {args.packets} packets of 1,024 bits per point, seed {args.seed}")
    print(f"{'Eb/N0 (dB)':>10} {'bits':>8} {'exact':>10} {'float':>10} {'12-bit':>10}")
    for ebn0_db, total, errors in rows:
        rates = [errors[key] / total for key in ("exact", "float", "scaled")]
        print(f"{ebn0_db:10.1f} {total:8d} " + " ".join(f"{rate:10.2e}" for rate in rates))
    return 0


if __name__ == "__main__":
    sys.exit(main())
