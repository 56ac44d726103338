#!/usr/bin/env python3
# Reference model self-test

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import burst  # noqa: E402
import cfe_model  # noqa: E402


def periodic_autocorrelation(values, lag):
    return int(sum(values[i] * values[(i + lag) % 16] for i in range(16)))


def bit_errors(trace, symbols, mod):
    sent = burst.transmitted_bits(symbols, mod)
    return [sum(a != b for a, b in zip(cfe_model.detected_bits(r["detected"], mod), sent)) for r in trace["rounds"]]


def clean_burst(mod, phase, tsc=3, seed=11):
    rng = np.random.default_rng(seed)
    channel = burst.fixed_channel([1, 0, 0, 0, 0])
    return burst.make_burst(rng, mod, tsc, channel, offset_hz=0, snr_db=None, phase=phase)


def test_training_kernels():
    for tsc, code in enumerate(cfe_model.TRAINING_CODES):
        bits = [int(b) for b in code]
        assert len(bits) == 26, f"TSC {tsc} has {len(bits)} bits"
        assert bits[0:5] == bits[16:21], f"TSC {tsc} head is not cyclic"
        assert bits[21:26] == bits[5:10], f"TSC {tsc} tail is not cyclic"
        kernel = cfe_model.kernel_values(tsc)
        assert periodic_autocorrelation(kernel, 0) == 16
        for lag in range(1, 7):
            value = periodic_autocorrelation(kernel, lag)
            assert value == 0, f"TSC {tsc} autocorrelation {value} at lag {lag}"


def test_sine_table():
    table = [int(v) for v in cfe_model.SINE_TABLE]
    assert len(table) == 129, f"{len(table)} entries"
    assert table[0] == 0 and table[64] == 1447 and table[128] == 2047, f"table {table[0]} {table[64]} {table[128]}"
    assert all(a <= b for a, b in zip(table, table[1:]))
    for index, value in enumerate(table):
        exact = 2047 * np.sin(2 * np.pi * index / 512)
        assert abs(value - exact) <= 0.5


def test_clean_burst_detected():
    # check that lane 4 fits a noise-free zero-offset burst down to the copy's rounding
    for mod, phase in ((0, np.pi / 2), (1, 0.0), (0, 1.0), (1, 2.5)):
        samples, symbols = clean_burst(mod, phase)
        soft, report, trace = cfe_model.process_burst(samples, mod, 3, 9, 1, 0x200)
        residual = trace["lane"][4]["residual"]
        others = [record["residual"] for lane, record in enumerate(trace["lane"]) if lane != 4]
        assert residual <= 64 and residual * 16 < min(others), f"mod {mod}: lane 4 residual {residual}, others {others}"
        assert trace["winner"] == 4, f"mod {mod}: winner {trace['winner']}"
        errors = bit_errors(trace, symbols, mod)
        assert errors[0] == 0, f"mod {mod}: bit errors {errors}"
        assert errors == [0, 0, 0], f"mod {mod}: bit errors {errors}"
        assert len(soft) == (29 if mod == 0 else 87)
        assert (report >> 8) & 0x3F == 9 and (report >> 4) & 3 == 3


def test_early_path_kept():
    # keep a strong early path inside the fit: GMSK paths of 0.70 at delay 0 and 0.75 at delay 2
    rng = np.random.default_rng(21)
    channel = np.array([0.70, 0, 0.75, 0, 0], dtype=complex)
    samples, symbols = burst.make_burst(rng, 0, 4, channel, offset_hz=0, snr_db=None, phase=0.3)
    soft, report, trace = cfe_model.process_burst(samples, 0, 4, 1, 1, 0x800)
    assert trace["window"] == 0, f"window {trace['window']}"
    errors = bit_errors(trace, symbols, 0)
    assert errors == [0, 0, 0], f"bit errors {errors}"


def test_guard_pair():
    for mod in (0, 1):
        rng = np.random.default_rng(5 + mod)
        channel = burst.random_channel(rng)
        symbols = burst.random_symbols(rng, mod, 2)
        quiet, _ = burst.make_burst(np.random.default_rng(1), mod, 2, channel, 180.0, 0, 18.0, None, symbols=symbols)
        loud, _ = burst.make_burst(np.random.default_rng(1), mod, 2, channel, 180.0, 0, 18.0, 30.0, symbols=symbols)
        assert np.array_equal(quiet[:148], loud[:148]) and not np.array_equal(quiet[148:], loud[148:])
        first = cfe_model.process_burst(quiet, mod, 2, 1, 0, 0x200)
        second = cfe_model.process_burst(loud, mod, 2, 2, 0, 0x200)
        assert first[0] == second[0], f"mod {mod}: soft words differ"
        assert first[1] & ~0x3F00 == second[1] & ~0x3F00, f"mod {mod}: reports {first[1]:08x} {second[1]:08x}"


def test_tie_order():
    high = 65535
    assert cfe_model.pick_winner([0] * 8) == 4
    assert cfe_model.pick_winner([high, high, high, 7, 9, 7, high, high]) == 3
    assert cfe_model.pick_winner([high, high, 5, high, 9, high, 5, high]) == 2
    assert cfe_model.pick_winner([high, 5, high, high, 9, high, 5, high]) == 6
    assert cfe_model.pick_winner([5, high, high, high, 9, high, high, 5]) == 7
    assert cfe_model.pick_winner([5, high, high, high, 9, high, high, high, 5]) == 0
    assert cfe_model.pick_winner([high, high, high, high, 9, high]) == 4

    # check the A1 margin against lane 3
    words = cfe_model.compare_words([100, 0, 100, 0, 16, 100, 100, 100], 2048)
    assert words[4] == 4096 and cfe_model.pick_winner(words) == 3, f"words {words}"
    words = cfe_model.compare_words([100, 0, 100, 0, 16, 100, 100, 100], 2048, a1=True)
    assert words[4] == 0 and cfe_model.pick_winner(words) == 4

    # check the all-zero burst and its degenerate training energy
    soft, report, trace = cfe_model.process_burst(np.zeros((156, 2), dtype=int), 1, 0, 3, 0, 0x200)
    assert trace["words"] == [0] * cfe_model.LANES and trace["winner"] == 4


def test_sample_capture():
    samples, _ = clean_burst(0, 0.0)
    lines = [(1 << 34) | (5 << 30) | (7 << 24)]
    lines += [((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF) for i, q in samples[:20]]
    lines += [(1 << 34) | (1 << 33) | (2 << 30) | (8 << 24) | ((int(samples[0][0]) & 0xFFF) << 12) | (int(samples[0][1]) & 0xFFF)]
    lines += [((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF) for i, q in samples[1:]]
    lines += [0x123456] * 3
    bursts = cfe_model.split_stimulus(lines)
    assert len(bursts) == 1 and bursts[0]["id"] == 8 and bursts[0]["mod"] == 1 and bursts[0]["tsc"] == 2
    assert np.array_equal(np.array(bursts[0]["samples"]), samples)


# Direct loops over the specification's formulas

def direct_rotate(tap, symbol):
    i, q = tap
    if symbol & 1:
        i, q = cfe_model.turn(i, q)
    for _ in range(symbol >> 1):
        i, q = -q, i
    return i, q


def direct_sq10(i, q):
    return cfe_model.saturate(i >> 6, 10) ** 2 + cfe_model.saturate(q >> 6, 10) ** 2


def direct_equalizer(y, window, taps, mod, tsc):
    known = cfe_model.known_symbols(mod, tsc)
    own = (lambda q: q) if mod else (lambda q: 4 * (q >> 2))
    predecessors = (lambda q: list(range(8))) if mod else (lambda q: [(q & 3) << 1, ((q & 3) << 1) + 1])
    metrics = [0] + [1 << 21] * 7
    if mod:
        survivors = [[p, 0, 0, 0] for p in range(8)]
    else:
        survivors = [[4 * ((p >> 2) & 1), 4 * ((p >> 1) & 1), 4 * (p & 1), 0] for p in range(8)]
    decisions = []
    for n in range(148):
        new_metrics, new_survivors, chosen = [0] * 8, [None] * 8, [0] * 8
        for q in range(8):
            best = None
            for p in predecessors(q):
                if mod:
                    symbols = [q, p, survivors[p][1], survivors[p][2], survivors[p][3]]
                else:
                    symbols = [own(q), 4 * ((p >> 2) & 1), 4 * ((p >> 1) & 1), 4 * (p & 1), survivors[p][3]]
                z_i = z_q = 0
                for j in range(5):
                    ri, rq = direct_rotate(taps[j], symbols[j])
                    z_i += ri
                    z_q += rq
                branch = direct_sq10(y[n + window][0] - z_i, y[n + window][1] - z_q) if 0 <= n + window <= 147 else 0
                candidate = (metrics[p] + branch) % (1 << 24)
                if best is None or (candidate - best) % (1 << 24) >= (1 << 23):
                    best, chosen[q] = candidate, p
            if n in known and own(q) != known[n]:
                best = (best + (1 << 21)) % (1 << 24)
            new_metrics[q] = best
            new_survivors[q] = [own(q)] + survivors[chosen[q]][0:3]
        metrics, survivors = new_metrics, new_survivors
        decisions.append(chosen)
    detected = [0] * 148
    state = 0
    for n in range(147, -1, -1):
        detected[n] = own(state)
        state = decisions[n][state]
    return detected, [sum(d[q] << (3 * q) for q in range(8)) for d in decisions]


def direct_soft(y, window, taps, detected, mod):
    def symbol(n):
        return detected[n] if n >= 0 else 0

    def term(j, n):
        return direct_rotate(taps[j], symbol(n))

    values = []
    for n in cfe_model.DATA_SYMBOLS:
        g0 = list(y[n + window])
        g1 = list(y[n + 1 + window])
        for j in range(1, 5):
            g0 = [g0[0] - term(j, n - j)[0], g0[1] - term(j, n - j)[1]]
        for j in range(0, 5):
            if j != 1:
                g1 = [g1[0] - term(j, n + 1 - j)[0], g1[1] - term(j, n + 1 - j)[1]]
        metric = {}
        for s in ((0, 4) if mod == 0 else range(8)):
            a = direct_rotate(taps[0], s)
            b = direct_rotate(taps[1], s)
            metric[s] = direct_sq10(g0[0] - a[0], g0[1] - a[1]) + direct_sq10(g1[0] - b[0], g1[1] - b[1])
        if mod == 0:
            values.append(cfe_model.saturate((metric[4] - metric[0]) >> 5, 8))
        else:
            # Symbols whose d3i, d3i+1 and d3i+2 are 1 under the GSM/EDGE 8-PSK mapping
            for one_symbols in ((0, 5, 6, 7), (0, 1, 2, 7), (0, 1, 4, 5)):
                ones = min(metric[s] for s in one_symbols)
                zeros = min(metric[s] for s in range(8) if s not in one_symbols)
                values.append(cfe_model.saturate((ones - zeros) >> 5, 8))
    return values


def unpack_copy(words):
    return [(cfe_model.signed(w >> 16, 16), cfe_model.signed(w, 16)) for w in words]


def test_rounds_match_direct_loops():
    rng = np.random.default_rng(7)
    for mod, timing in ((0, -1), (1, 1), (0, 1), (1, -1)):
        tsc = int(rng.integers(0, 8))
        channel = burst.fixed_channel([1.0, 0.5, 0.3, 0.2, 0.1], rng)
        samples, _ = burst.make_burst(rng, mod, tsc, channel, float(rng.uniform(-1200, 900)), timing, 14.0, 0.0)
        soft, report, trace = cfe_model.process_burst(samples, mod, tsc, 1, 1, 0x200)
        for number, record in enumerate(trace["rounds"], 1):
            y = unpack_copy(record["copy"])
            taps = [tuple(t) for t in record["taps"]]
            detected, words = direct_equalizer(y, trace["window"], taps, mod, tsc)
            assert detected == record["detected"], f"mod {mod} round {number}: detected symbols differ"
            assert words == record["decisions"], f"mod {mod} round {number}: decisions differ"
            values = direct_soft(y, trace["window"], taps, detected, mod)
            assert values == record["soft"], f"mod {mod} round {number}: soft values differ"


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
