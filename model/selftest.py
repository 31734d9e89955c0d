"""Reference model self-test"""

import sys
import tempfile
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import numpy as np

from model import channel
from model import gen_cases
from model import mlsd_model as model
from model import schedule

SEED = 7
failures = []


def check(name, ok, detail=""):
    print(f"  {'ok  ' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not ok:
        failures.append(name)


def integer_channel(rng, **family):
    """Random channel rounded to the estimate, so that model and modulator share the taps."""
    estimate = channel.quantize_taps(channel.random_channel(rng, **family))
    return estimate, np.array([complex(tap_i, tap_q) for tap_i, tap_q in estimate])


def test_references():
    """The transmitted path's references match the modulator's noise-free samples."""
    print("references against the modulator")
    rng = np.random.default_rng(SEED)
    families = {"middle": {}, "early": {"centre": (0, 1)}, "tail": gen_cases.CHANNELS["tail"]}
    for family, settings in families.items():
        estimate, taps = integer_channel(rng, **settings)
        table = model.build_table(estimate)
        bits = rng.integers(0, 2, 300)
        y = channel.receive(channel.modulate(bits), taps, 0.0, rng)

        # Waveform values of 45 for 45.25 and the final rounding bound the difference.
        limit = 0.0057 * np.abs(taps).sum() + 0.5
        worst = 0.0
        for n in range(8, len(bits)):
            state = sum(int(bits[n - 1 - i]) << i for i in range(7))
            ref = table[n % 2, state, bits[n], :4]
            exact = 8 * np.array([y[n, 0].real, y[n, 0].imag, y[n, 1].real, y[n, 1].imag])
            worst = max(worst, float(np.abs(ref - exact).max()))
        check(f"{family} channel", worst <= limit, f"largest difference {worst:.2f}, limit {limit:.2f}")


def test_noise_free():
    """Noise-free packets decode to the transmitted bits."""
    print("noise-free packets")
    rng = np.random.default_rng(SEED + 1)
    runs = [("early", 64), ("early", 127), ("early", 129), ("early", 300), ("early", 557),
            ("tail", 200), ("tail", 1000), ("strong", 256), ("single", 128)]
    for family, length in runs:
        taps = channel.random_channel(rng, **gen_cases.CHANNELS[family])
        estimate = channel.quantize_taps(taps)
        bits = rng.integers(0, 2, length)
        samples = channel.transmit(rng, bits, taps)
        decoded = model.decode_packet(estimate, samples)
        errors = sum(int(a) != b for a, b in zip(bits, decoded))
        h11 = abs(complex(*estimate[11]))
        check(f"{family} channel, {length} bits, |h[11]| {h11:.0f}", errors == 0, f"{errors} bit errors")


def test_metrics():
    """D equals the sum of squared differences, and bm saturates."""
    print("branch metrics")
    rng = np.random.default_rng(SEED + 2)
    estimate = channel.quantize_taps(channel.random_channel(rng, **gen_cases.CHANNELS["strong"]))
    table = model.build_table(estimate)
    samples = rng.integers(-32, 32, (64, 4))
    distance = model.distances(table, samples)
    refs = table[np.arange(64) % 2, :, :, :4]
    direct = ((8 * samples[:, None, None, :] - refs) ** 2).sum(axis=3)
    check("D is the squared distance", np.array_equal(distance, direct))
    check("D fits 22 bits", int(distance.min()) >= 0 and int(distance.max()) < 1 << 22)
    metrics = model.branch_metrics(table, samples, 6)
    check("bm saturates at 4095", int(metrics.max()) == 4095 and int(metrics.min()) >= 0)
    energy_ok = np.array_equal(table[..., 4], (table[..., :4] ** 2).sum(axis=3))
    check("energy field", energy_ok and int(table[..., 4].max()) < 1 << 21)


def test_ties():
    """A zero estimate ties every compare, which must keep c0 and the lowest state."""
    print("tie rules")
    rng = np.random.default_rng(SEED + 4)
    zero = [(0, 0)] * model.TAPS
    samples = rng.integers(-32, 32, (150, 4))
    decoded = model.decode_packet(zero, samples)
    check("zero estimate decodes to zeros", decoded == [0] * 150, f"{sum(decoded)} ones")


def test_framing():
    """Estimate framing, packet framing and pairing."""
    print("framing and pairing")
    good = [(int(k == 5), k) for k in range(6)]
    early = [(int(k == 3), k) for k in range(4)]
    long = [(0, k) for k in range(7)] + [(1, 7)]
    estimates = model.frame_estimates(good + early + good + long + good)
    pattern = [taps is not None for taps in estimates]
    check("good, est_last on beat 3, good, beat 5 without est_last, good",
          pattern == [True, False, True, False, True], str(pattern))

    words = [(0, 0, 1), (1, 0, 2), (0, 0, 3), (1, 0, 4), (0, 1, 5), (0, 0, 6), (1, 1, 7)]
    packets = model.frame_packets(words)
    lengths = [len(samples) for samples, _ in packets]
    check("dropped word, sop while open, one-bit packet", lengths == [2, 2, 1], str(lengths))

    # check that a bad estimate drains its packet and keeps later pairs
    rng = np.random.default_rng(SEED + 3)
    taps = channel.random_channel(rng, centre=(0, 1))
    estimate = channel.quantize_taps(taps)
    bits = rng.integers(0, 2, 70)
    samples = channel.transmit(rng, bits, taps)
    data = [model.pack_sample(row) for row in samples]
    stream = [(int(n == 0), int(n == len(data) - 1), word) for n, word in enumerate(data)]
    beats = model.pack_estimate(estimate)
    estimate_stream = [(0, beats[0]), (1, beats[1])] + [(int(k == 5), beats[k]) for k in range(6)]
    result = model.run(estimate_stream, stream + stream)
    expected = model.decision_beats([int(bit) for bit in bits])
    check("packet after a bad estimate", result == expected, f"{len(result)} beats")
    check("last beat padded", expected[-1] == (1, expected[-1][1] & 0x3F))


def test_schedule():
    print("in-place addressing")
    check("butterflies write the locations they read", schedule.check_in_place())
    for lanes, minimum in ((8, 16), (12, 11)):
        _, running, restart = schedule.distances(lanes)
        check(f"{lanes} lanes", running >= schedule.ACS_LATENCY and restart >= 1,
              f"distance {running} cycles, {restart} across a restart")
        check(f"{lanes} lanes distance as specified", running == minimum, f"{running}, expected {minimum}")


def test_store_layout():
    """Every entry of a table lands once in the reference store, in the specified row."""
    print("reference store layout")
    rng = np.random.default_rng(SEED + 5)
    estimate = channel.quantize_taps(channel.random_channel(rng))
    table = model.build_table(estimate)
    for lanes, rows in ((8, 64), (12, 44)):
        columns = lanes // 4
        cycles = -(-model.BUTTERFLIES // columns)
        words = model.store_words(table, lanes)
        places = {(column, address) for column, address, _ in words}
        column_a = {address for column, address, _ in words if column == "A"}
        found = 0
        for parity in range(2):
            for butterfly in range(model.BUTTERFLIES):
                column = "ABC"[butterfly % columns]
                address = parity * cycles + butterfly // columns
                word = next(w for c, a, w in words if c == column and a == address)
                for lane in range(4):
                    state = ((lane >> 1) << 6) | butterfly
                    entry = model.entry_word(table[parity, state, lane & 1])
                    found += int((word >> (64 * lane)) & ((1 << 64) - 1) == entry)
        check(f"{lanes} lanes", len(places) == len(words) == 128 and found == 512,
              f"{len(words)} words, {found} of 512 entries in place")
        check(f"{lanes} lanes, rows of column A", len(column_a) == rows and max(column_a) < 64,
              f"{len(column_a)} rows")


def acs_compare_fault(metrics, unit, candidate, lanes=12):
    """acs_modulo with bit 0 of one candidate forced to 1 in the compare of one unit."""
    columns = lanes // 4
    faulty = np.zeros((model.BUTTERFLIES, 2), dtype=bool)
    faulty[unit // 2::columns, unit % 2] = True
    mask, sign = model.METRIC_MASK, model.METRIC_SIGN
    butterfly = np.arange(model.BUTTERFLIES)
    survivors = np.zeros((len(metrics), model.STATES), dtype=np.uint8)
    best = np.zeros(len(metrics), dtype=np.int64)
    path = np.zeros(model.STATES, dtype=np.int64)
    for n in range(len(metrics)):
        old = np.zeros(model.STATES, dtype=np.int64) if n == 0 else path
        c0 = (old[butterfly][:, None] + metrics[n, butterfly]) & mask
        c1 = (old[butterfly + 64][:, None] + metrics[n, butterfly + 64]) & mask
        seen0 = np.where(faulty, c0 | 1, c0) if candidate == 0 else c0
        seen1 = np.where(faulty, c1 | 1, c1) if candidate == 1 else c1
        decision = ((seen1 - seen0) & mask) >= sign
        path = np.where(decision, c1, c0).reshape(model.STATES)
        survivors[n] = decision.reshape(model.STATES)
        delta = ((path - path[0] + sign) & mask) - sign
        best[n] = int(np.argmin(delta))
    return survivors, best


def test_near_ties():
    """An ACS compare one LSB off in any unit changes decoded bits of near_ties.mem."""
    print("near ties")
    estimates, words, _ = model.read_vectors(gen_cases.CASES / "near_ties.mem")
    packets = [(taps, samples) for taps, (samples, _) in
               zip(model.frame_estimates(estimates), model.frame_packets(words))]
    metrics = [model.branch_metrics(model.build_table(taps), samples, gen_cases.CASE_SHIFT["near_ties"])
               for taps, samples in packets]
    decoded = [model.traceback(*model.acs_modulo(m)) for m in metrics]
    for unit in range(6):
        for candidate in (0, 1):
            seen = [index for index, m in enumerate(metrics)
                    if model.traceback(*acs_compare_fault(m, unit, candidate)) != decoded[index]]
            check(f"unit {unit}, candidate {candidate}", bool(seen), f"packets {seen}")


def test_cases():
    print("tests/cases up to date")
    with tempfile.TemporaryDirectory() as folder:
        for name in gen_cases.CASE_LIST:
            try:
                fresh, _ = gen_cases.write_case(name, folder)
            except (RuntimeError, AssertionError) as error:
                check(f"{name}.mem", False, str(error))
                continue
            stored = gen_cases.CASES / fresh.name
            same = stored.exists() and stored.read_bytes() == fresh.read_bytes()
            check(fresh.name, same, "" if same else "rerun python3 -m model.gen_cases")


def main():
    test_references()
    test_noise_free()
    test_metrics()
    test_ties()
    test_framing()
    test_schedule()
    test_store_layout()
    test_near_ties()
    test_cases()
    if failures:
        print(f"selftest FAIL: {len(failures)} checks failed")
        return 1
    print("selftest PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
