#!/usr/bin/env python3
# Reference model evaluation

import argparse
import json
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import burst  # noqa: E402
import cfe_model  # noqa: E402

THRESHOLD = 0x800
HERTZ_PER_UNIT = burst.SYMBOL_RATE / (1 << 24)
MODEL_TIME = {"bursts": 0, "seconds": 0.0}


def soft_bits(values):
    return [1 if value < 0 else 0 for value in values]


def errors(received, sent):
    return sum(a != b for a, b in zip(received, sent))


def timed_model(samples, mod, tsc, control):
    start = time.time()
    outputs = cfe_model.process_burst(samples, mod, tsc, 1, control, THRESHOLD)
    MODEL_TIME["seconds"] += time.time() - start
    MODEL_TIME["bursts"] += 1
    return outputs


def run_burst(rng, mod, snr, offset, channel, timing=0, guard=None, rms=450.0, control=0):
    tsc = int(rng.integers(0, 8))
    samples, symbols = burst.make_burst(rng, mod, tsc, channel, offset, timing, snr, guard, rms)
    soft, report, trace = timed_model(samples, mod, tsc, control)
    sent = burst.transmitted_bits(symbols, mod)
    last = trace["rounds"][-1]
    return {
        "bits": len(sent),
        "hard": errors(cfe_model.detected_bits(last["detected"], mod), sent),
        "soft": errors(soft_bits(last["soft"]), sent),
        "first": errors(cfe_model.detected_bits(trace["rounds"][0]["detected"], mod), sent),
        "offset_error": trace["offset"] * HERTZ_PER_UNIT - offset,
        "rounds": len(trace["rounds"]),
        "winner": trace["winner"],
        "trace": trace,
        "samples": samples,
        "symbols": symbols,
    }


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def rate(count, total):
    return f"{count / total:.2e}" if count else f"0 (of {total})"


# Bit error rate, offset error and rounds

def error_rates(rng, bursts):
    rows = []
    offsets = {0: [], 1: []}
    rounds = {0: [0, 0, 0], 1: [0, 0, 0]}
    records = {0: [], 1: []}
    for mod in (0, 1):
        for snr in (12, 18, 24, 30):
            totals = {"bits": 0, "hard": 0, "soft": 0, "first": 0}
            for _ in range(bursts):
                result = run_burst(rng, mod, snr, float(rng.uniform(-1200, 900)), burst.random_channel(rng),
                                   int(rng.integers(-1, 2)))
                for key in totals:
                    totals[key] += result[key]
                offsets[mod].append(result["offset_error"])
                rounds[mod][result["rounds"] - 1] += 1
                records[mod].append({"snr": snr, "hard": result["hard"], "offset_error": result["offset_error"],
                                     "rounds": result["rounds"], "winner": result["winner"]})
            rows.append(["8PSK" if mod else "GMSK", snr, bursts, rate(totals["first"], totals["bits"]),
                         rate(totals["hard"], totals["bits"]), rate(totals["soft"], totals["bits"])])
    print(table(["Modulation", "SNR (dB)", "Bursts", "Round 1 bits", "Detected bits", "Soft signs"], rows))
    print()

    rows = []
    for mod in (0, 1):
        values = np.array(offsets[mod])
        rows.append(["8PSK" if mod else "GMSK", len(values), f"{np.mean(values):+.1f}", f"{np.std(values):.1f}",
                     f"{np.median(np.abs(values)):.1f}", f"{np.mean(np.abs(values) <= 50) * 100:.0f}%",
                     f"{np.sum(np.abs(values) > 100)}", f"{rounds[mod][0]} / {rounds[mod][1]} / {rounds[mod][2]}"])
    print(table(["Modulation", "Bursts", "Mean (Hz)", "Spread (Hz)", "Median abs (Hz)", "Within 50 Hz",
                 "Beyond 100 Hz", "Rounds 1 / 2 / 3"], rows))
    print()

    # share the detected-bit errors between bursts left near and far off
    for mod in (0, 1):
        far = [r for r in records[mod] if abs(r["offset_error"]) > 100]
        total = sum(r["hard"] for r in records[mod])
        single = sum(r["rounds"] == 1 for r in far)
        if total:
            share = f"with {sum(r['hard'] for r in far) / total * 100:.0f}% of the {total} detected-bit errors"
        else:
            share = "no detected-bit errors in any burst"
        print(f"{'8PSK' if mod else 'GMSK'}: {len(far)} bursts end more than 100 Hz off, {single} of them after one "
              f"round, {share}")
        for snr in (12, 18, 24, 30):
            count = sum(abs(r["offset_error"]) > 100 for r in records[mod] if r["snr"] == snr)
            print(f"  {snr} dB: {count} of {bursts} more than 100 Hz off")
    print()
    return {"offset_error": {m: list(map(float, offsets[m])) for m in offsets}, "rounds": rounds, "bursts": records}


# Winner compare across the grid

def compare_both(samples, mod, tsc):
    fits, _, _, _, winner = cfe_model.search(samples[:, 0], samples[:, 1], mod, tsc)
    residuals = [fit["residual"] for fit in fits]
    return winner, cfe_model.pick_winner(cfe_model.compare_words(residuals, fits[4]["training_energy"], True))


def winner_sweep(rng, quiet_rng, bursts):
    rows = []
    summary = []
    for offset in range(-1200, 901, 50):
        counts = {"a0_lane4": 0, "a1_lane4": 0, "a0_near": 0, "a1_near": 0, "quiet_a0_near": 0, "quiet_a1_lane4": 0}
        nearest = min(range(cfe_model.LANES), key=lambda lane: abs(cfe_model.lane_hypothesis(lane) * HERTZ_PER_UNIT - offset))
        for index in range(bursts):
            mod = index % 2
            tsc = int(rng.integers(0, 8))
            channel = burst.fixed_channel([1.0, 0.3, 0.1, 0.0, 0.0], rng)
            samples, _ = burst.make_burst(rng, mod, tsc, channel, float(offset), 0, 25.0, None, 1200.0)
            winner, a1_winner = compare_both(samples, mod, tsc)
            counts["a0_lane4"] += winner == 4
            counts["a1_lane4"] += a1_winner == 4
            counts["a0_near"] += winner == nearest
            counts["a1_near"] += a1_winner == nearest

            # repeat without noise from a generator of its own, so the other figures keep their draws
            quiet_channel = burst.fixed_channel([1.0, 0.3, 0.1, 0.0, 0.0], quiet_rng)
            samples, _ = burst.make_burst(quiet_rng, mod, tsc, quiet_channel, float(offset), 0, None, None, 1200.0)
            winner, a1_winner = compare_both(samples, mod, tsc)
            counts["quiet_a0_near"] += winner == nearest
            counts["quiet_a1_lane4"] += a1_winner == 4
        summary.append({"offset": offset, "nearest": nearest, **counts})
        if offset % 100 == 0 or abs(offset) <= 250:
            rows.append([f"{offset:+d}", nearest, f"{counts['a0_near']}/{bursts}", f"{counts['a1_near']}/{bursts}",
                         f"{counts['a0_lane4']}/{bursts}", f"{counts['a1_lane4']}/{bursts}",
                         f"{counts['quiet_a0_near']}/{bursts}", f"{counts['quiet_a1_lane4']}/{bursts}"])
    print(table(["Offset (Hz)", "Nearest lane", "A0 nearest", "A1 nearest", "A0 lane 4", "A1 lane 4",
                 "No noise: A0 nearest", "No noise: A1 lane 4"], rows))
    print()
    return summary


# 8PSK on the flat and the two-path channel

def channel_loss(rng, bursts):
    rows = []
    results = {}
    for name, taps in (("flat", burst.FLAT_CHANNEL), ("two-path", burst.TWO_PATH_CHANNEL)):
        for snr in (20, 25, 30):
            totals = {"bits": 0, "hard": 0, "soft": 0, "first": 0}
            for _ in range(bursts):
                result = run_burst(rng, 1, snr, float(rng.uniform(-100, 100)), burst.fixed_channel(taps, rng))
                for key in totals:
                    totals[key] += result[key]
            results[f"{name} {snr}"] = totals
            rows.append([name, snr, bursts, rate(totals["first"], totals["bits"]),
                         rate(totals["hard"], totals["bits"]), rate(totals["soft"], totals["bits"])])
    print(table(["Channel", "SNR (dB)", "Bursts", "Round 1 bits", "Detected bits", "Soft signs"], rows))
    print()

    # equalize lane 4's copy with its own fit, at zero offset
    rows = []
    for name, taps in (("flat", burst.FLAT_CHANNEL), ("two-path", burst.TWO_PATH_CHANNEL)):
        for snr in (20, 25, 30):
            count = 0
            total = 0
            for _ in range(bursts):
                tsc = int(rng.integers(0, 8))
                samples, symbols = burst.make_burst(rng, 1, tsc, burst.fixed_channel(taps, rng), 0.0, 0, snr)
                fits, copies, _, _, _ = cfe_model.search(samples[:, 0], samples[:, 1], 1, tsc)
                window = fits[4]["window"]
                lane_taps = [fits[4]["taps"][window + j] for j in range(5)]
                detected, _, _ = cfe_model.equalize(copies[4][0], copies[4][1], window, lane_taps, 1, tsc)
                sent = burst.transmitted_bits(symbols, 1)
                count += errors(cfe_model.detected_bits(detected, 1), sent)
                total += len(sent)
            results[f"{name} {snr} lane 4"] = {"bits": total, "hard": count}
            rows.append([name, snr, bursts, rate(count, total)])
    print(table(["Channel", "SNR (dB)", "Bursts", "Detected bits"], rows))
    print()
    return results


# Design review cases

def misfit(taps, channel, window, mod=1):
    """Energy of the taps that no complex multiple of the true channel explains, in dB."""
    h = np.array([complex(*t) for t in taps])
    rotation = math.pi / 2 if mod == 0 else 3 * math.pi / 8
    lags = np.arange(len(channel))
    derotated = np.asarray(channel, dtype=complex) * np.exp(-1j * rotation * lags)
    padded = np.concatenate([np.zeros(1, dtype=complex), derotated, np.zeros(2)])
    g = padded[1 + window:1 + window + 5]
    projection = abs(np.vdot(g, h)) ** 2 / (np.vdot(g, g).real * np.vdot(h, h).real)
    return 10 * math.log10(max(1 - projection, 1e-12))


def branch_error(record, window, mod):
    """Mean squared error of the model with the round's taps and detected symbols (sq10 units)."""
    y = [(cfe_model.signed(w >> 16, 16), cfe_model.signed(w, 16)) for w in record["copy"]]
    table_i, table_q = cfe_model.rotation_table([tuple(t) for t in record["taps"]])
    detected = record["detected"]
    total = 0
    count = 0
    for n in range(cfe_model.EQUALIZED_SYMBOLS):
        if not 0 <= n + window < cfe_model.EQUALIZED_SYMBOLS:
            continue
        z_i = z_q = 0
        for j in range(5):
            s = detected[n - j] if n - j >= 0 else 0
            z_i += int(table_i[j][s])
            z_q += int(table_q[j][s])
        total += int(cfe_model.sq10(y[n + window][0] - z_i, y[n + window][1] - z_q))
        count += 1
    return total / count


def psk_125hz(rng, bursts):
    rows = []
    improved = 0
    records = []
    for index in range(bursts):
        channel = burst.fixed_channel([1.0, 0.35, 0.1, 0.0, 0.0], rng)
        result = run_burst(rng, 1, 25.0, 125.0, channel, control=1)
        trace = result["trace"]
        first, second = trace["rounds"][0], trace["rounds"][1]
        h1 = np.array([complex(*t) for t in first["taps"]])
        h2 = np.array([complex(*t) for t in second["taps"]])
        turn = math.degrees(np.angle(np.vdot(h1, h2)))
        errors_first = branch_error(first, trace["window"], 1)
        errors_second = branch_error(second, trace["window"], 1)
        improved += errors_second < errors_first
        records.append({"winner": trace["winner"], "turn": turn, "misfit1": misfit(first["taps"], channel, trace["window"]),
                        "misfit2": misfit(second["taps"], channel, trace["window"]), "error1": errors_first,
                        "error2": errors_second, "U1": first["U"]})
        if index < 6:
            rows.append([index, trace["winner"], f"{first['U']:+d}", f"{turn:+.1f}",
                         f"{records[-1]['misfit1']:.1f}", f"{records[-1]['misfit2']:.1f}",
                         f"{errors_first:.0f}", f"{errors_second:.0f}"])
    print(table(["Burst", "Winner", "Round-1 U", "Tap turn (deg)", "Misfit 1 (dB)", "Misfit 2 (dB)",
                 "Branch error 1", "Branch error 2"], rows))
    mean = {key: float(np.mean([r[key] for r in records])) for key in ("turn", "misfit1", "misfit2", "error1", "error2")}
    print(f"\nover {bursts} bursts: mean tap turn {mean['turn']:+.1f} deg, misfit {mean['misfit1']:.1f} dB "
          f"then {mean['misfit2']:.1f} dB, branch error {mean['error1']:.0f} then {mean['error2']:.0f}, "
          f"round 2 below round 1 in {improved} of {bursts}\n")
    return {"bursts": records, "improved": improved}


def guard_check(rng, bursts):
    equal = 0
    for index in range(bursts):
        mod = index % 2
        tsc = int(rng.integers(0, 8))
        channel = burst.random_channel(rng)
        symbols = burst.random_symbols(rng, mod, tsc)
        seed = int(rng.integers(0, 1 << 30))
        offset = float(rng.uniform(-1200, 900))
        outputs = []
        for guard in (None, 30.0):
            samples, _ = burst.make_burst(np.random.default_rng(seed), mod, tsc, channel, offset, 0, 18.0, guard,
                                          450.0, symbols=symbols)
            soft, report, _ = timed_model(samples, mod, tsc, 0)
            outputs.append((soft, report))
        equal += outputs[0] == outputs[1]
    print(f"guard +30 dB against a silent guard: {equal} of {bursts} bursts give equal soft words and reports\n")
    return equal


def main():
    global THRESHOLD
    parser = argparse.ArgumentParser(description="evaluate the reference model")
    parser.add_argument("--bursts", type=int, default=30, help="bursts a point of the error-rate tables")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=THRESHOLD,
                        help="THRESHOLD for every burst (default 0x800, the reset value)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build",
                                                      "model", "evaluation.json"))
    arguments = parser.parse_args()
    THRESHOLD = arguments.threshold
    rng = np.random.default_rng(arguments.seed)
    start = time.time()
    results = {}

    print(f"THRESHOLD 0x{THRESHOLD:x}, seed {arguments.seed}\n")
    print("Bit errors, offset error and rounds (random channels, -1200 to +900 Hz, timing -1 to +1)\n")
    results["rates"] = error_rates(rng, arguments.bursts)
    print("Winner compare across the grid (25 dB, RMS 1200)\n")
    results["winner"] = winner_sweep(rng, np.random.default_rng(arguments.seed + 1), 8)
    print("8PSK on the flat and the two-path channel (-100 to +100 Hz, then 0 Hz in lane 4 alone)\n")
    results["channels"] = channel_loss(rng, arguments.bursts)
    print("8PSK at +125 Hz, three rounds (25 dB)\n")
    results["psk_125hz"] = psk_125hz(rng, 20)
    results["guard"] = guard_check(rng, 20)

    os.makedirs(os.path.dirname(os.path.normpath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        json.dump(results, handle, indent=1, default=int)
    print(f"model: {MODEL_TIME['bursts']} whole bursts, {MODEL_TIME['seconds'] / MODEL_TIME['bursts'] * 1000:.0f} ms "
          f"a burst")
    print(f"evaluate: {time.time() - start:.0f} s, figures in {os.path.normpath(arguments.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
