#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import shutil
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import burst  # noqa: E402
import cfe_model  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
DEFAULT_THRESHOLD = 0x800
GRID_OFFSETS = (-1200.0, -1000.0, -875.0, -500.0, -130.0, 0.0, 125.0, 375.0, 750.0, 900.0)


def case_rng(name, extra=0):
    return np.random.default_rng(zlib.crc32(name.encode()) + extra)


def sample_line(sample, first=False, mod=0, tsc=0, burst_id=0):
    value = ((int(sample[0]) & 0xFFF) << 12) | (int(sample[1]) & 0xFFF)
    if first:
        value |= (1 << 34) | ((mod & 1) << 33) | ((tsc & 7) << 30) | ((burst_id & 0x3F) << 24)
    return value


def junk_samples(rng, count, level=300):
    return [tuple(int(v) for v in rng.integers(-level, level, 2)) for _ in range(count)]


class Case:
    def __init__(self, name, control=0, threshold=DEFAULT_THRESHOLD, lanes=cfe_model.LANES, a1=False):
        self.name = name
        self.control = control
        self.threshold = threshold
        self.lanes = lanes
        self.a1 = a1
        self.bursts = []

    def add(self, samples, mod, tsc, burst_id, before=(), after=(), note=""):
        self.bursts.append({"samples": np.asarray(samples), "mod": mod, "tsc": tsc, "id": burst_id,
                            "before": list(before), "after": list(after), "note": note})

    def run(self):
        results = []
        for item in self.bursts:
            results.append(cfe_model.process_burst(item["samples"], item["mod"], item["tsc"], item["id"],
                                                   self.control & 1, self.threshold, self.lanes, self.a1))
        return results

    def write(self, root):
        ids = [item["id"] for item in self.bursts]
        assert len(set(ids)) == len(ids), f"{self.name}: burst ids repeat"
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        stimulus = []
        reports = []
        offsets = []
        soft = []
        notes = []
        for item, (words, report, trace) in zip(self.bursts, self.run()):
            stimulus += [sample_line(s) for s in item["before"]]
            stimulus.append(sample_line(item["samples"][0], True, item["mod"], item["tsc"], item["id"]))
            stimulus += [sample_line(s) for s in item["samples"][1:]]
            stimulus += [sample_line(s) for s in item["after"]]
            offsets.append(len(soft))
            soft += words
            reports.append(report)
            notes.append(describe(item, trace))
        config = [self.control, self.threshold, len(self.bursts), len(soft), len(stimulus), self.lanes, 0, 0]
        write_hex(os.path.join(directory, "case.hex"), config, 8)
        write_hex(os.path.join(directory, "stimulus.hex"), stimulus, 9)
        write_hex(os.path.join(directory, "expect_report.hex"), reports, 8)
        write_hex(os.path.join(directory, "expect_offset.hex"), offsets, 8)
        write_hex(os.path.join(directory, "expect_soft.hex"), soft, 8)
        with open(os.path.join(directory, "bursts.txt"), "w") as handle:
            handle.write("id mod tsc winner window rounds update offset report  description\n")
            handle.write("".join(line + "\n" for line in notes))
        print(f"gen_cases: {self.name}: {len(self.bursts)} bursts, {len(soft)} soft words, "
              f"{len(stimulus)} samples")


def describe(item, trace):
    last = trace["rounds"][-1]
    return (f"{item['id']:2d} {item['mod']:3d} {item['tsc']:3d} {trace['winner']:6d} {trace['window']:6d} "
            f"{len(trace['rounds']):6d} {last['U']:6d} {trace['offset']:6d} {trace['report']:08x}  {item['note']}")


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def random_burst(rng, mod=None, tsc=None, offset=None, snr=None, guard=None, channel=None, timing=None, rms=None):
    mod = int(rng.integers(0, 2)) if mod is None else mod
    tsc = int(rng.integers(0, 8)) if tsc is None else tsc
    offset = float(rng.uniform(-1200, 900)) if offset is None else offset
    snr = float(rng.uniform(12, 25)) if snr is None else snr
    timing = int(rng.integers(-1, 2)) if timing is None else timing
    rms = float(rng.uniform(250, 700)) if rms is None else rms
    channel = burst.random_channel(rng) if channel is None else channel
    samples, symbols = burst.make_burst(rng, mod, tsc, channel, offset, timing, snr, guard, rms)
    note = (f"{'8PSK' if mod else 'GMSK'} {offset:+.0f} Hz, timing {timing:+d}, "
            f"SNR {snr:.1f} dB, RMS {rms:.0f}, guard {'silent' if guard is None else f'{guard:+.0f} dB'}")
    return samples, mod, tsc, note


# Cases

def workload():
    case = Case("workload", control=1)
    rng = case_rng(case.name)
    codes = list(range(8)) + [int(rng.integers(0, 8)), int(rng.integers(0, 8))]
    for index, offset in enumerate(GRID_OFFSETS):
        guard = float(rng.uniform(-20, 30))
        samples, mod, tsc, note = random_burst(rng, mod=index % 2, tsc=codes[index], offset=offset, guard=guard)
        case.add(samples, mod, tsc, 10 + index, note=note)
    return case


def converge():
    case = Case("converge", control=0)
    rng = case_rng(case.name)
    wanted = {1: 2, 2: 2, 3: 2}
    while any(wanted.values()):
        samples, mod, tsc, note = random_burst(rng, snr=float(rng.uniform(18, 25)))
        trace = cfe_model.process_burst(samples, mod, tsc, 0, 0, case.threshold)[2]
        rounds = len(trace["rounds"])
        if wanted[rounds]:
            wanted[rounds] -= 1
            before = junk_samples(rng, 3) if len(case.bursts) % 2 else []
            case.add(samples, mod, tsc, 20 + len(case.bursts), before=before, after=junk_samples(rng, 2),
                     note=f"{note}, {rounds} rounds")
    return case


def psk_125hz():
    case = Case("psk_125hz", control=1)
    rng = case_rng(case.name)
    for index in range(2):
        samples, mod, tsc, note = random_burst(rng, mod=1, tsc=index + 3, offset=125.0, snr=25.0, timing=0,
                                               channel=burst.fixed_channel([1.0, 0.35, 0.1, 0.0, 0.0], rng))
        case.add(samples, mod, tsc, 30 + index, note=note)
    return case


def guard_pair():
    cases = []
    rng = case_rng("guard")
    settings = []
    for mod in (0, 1):
        channel = burst.random_channel(rng)
        symbols = burst.random_symbols(rng, mod, 5)
        settings.append((mod, channel, symbols, int(rng.integers(0, 1 << 30))))
    for name, guard, first_id in (("guard_silent", None, 40), ("guard_loud", 30.0, 50)):
        case = Case(name, control=0)
        for index, (mod, channel, symbols, seed) in enumerate(settings):
            samples, _ = burst.make_burst(np.random.default_rng(seed), mod, 5, channel, 310.0, 0, 20.0, guard,
                                          500.0, symbols=symbols)
            label = "silent guard" if guard is None else "guard +30 dB"
            case.add(samples, mod, 5, first_id + index, note=f"{'8PSK' if mod else 'GMSK'} +310 Hz, 20 dB, {label}")
        cases.append(case)
    return cases


def threshold_cases():
    rng = case_rng("threshold")
    while True:
        samples, mod, tsc, note = random_burst(rng, mod=0, snr=22.0)
        trace = cfe_model.process_burst(samples, mod, tsc, 0, 1, 0)[2]
        update = abs(trace["rounds"][0]["U"])
        if 200 <= update <= 4000:
            break
    cases = []
    for name, threshold, relation in (("threshold_equal", update, "equal to"),
                                      ("threshold_below", update + 1, "one below"),
                                      ("threshold_above", update - 1, "one above")):
        case = Case(name, control=0, threshold=threshold)
        case.add(samples, mod, tsc, 60, note=f"{note}, round-1 |U| {update} {relation} the threshold")
        cases.append(case)
    return cases


def lane_residuals(samples, mod, tsc, lanes=cfe_model.LANES):
    """Residual of every lane and lane 4's training energy, all lanes at once."""
    words = np.array([cfe_model.frequency_word(mod, lane, 0) for lane in range(lanes)], dtype=np.int64)
    y_i, y_q, _ = cfe_model.derotate(samples[:, 0], samples[:, 1], words[:, None])
    training = slice(cfe_model.ENERGY_START, cfe_model.ENERGY_START + 16)
    y_i = y_i[:, training]
    y_q = y_q[:, training]

    # correlate every lag on the fixed window
    kernel = cfe_model.kernel_values(tsc)
    shifted = np.array([[kernel[(i + 2 - m) % 16] for i in range(16)] for m in cfe_model.LAGS], dtype=np.int64)
    taps_i = (y_i @ shifted.T + 8) >> 4
    taps_q = (y_q @ shifted.T + 8) >> 4
    energy = cfe_model.sq12(taps_i, taps_q)

    # pick the fitted window, nominal timing first
    captured = {d: energy[:, d + 1:d + 6].sum(axis=1) for d in cfe_model.WINDOWS}
    fitted = np.zeros(lanes, dtype=np.int64)
    for challenger in (-1, 1):
        best = np.choose(fitted + 1, [captured[-1], captured[0], captured[1]])
        fitted = np.where(captured[challenger] > best, challenger, fitted)

    # sum the rounded error of each window's fit
    bits = cfe_model.code_bits(tsc)
    samples_used = range(cfe_model.ENERGY_START, cfe_model.ENERGY_START + 16)
    residual = {}
    for d in cfe_model.WINDOWS:
        values = np.array([[1 - 2 * bits[u - d - j - cfe_model.TRAINING_START] for j in range(5)] for u in samples_used],
                          dtype=np.int64)
        error_i = cfe_model.saturate_array((y_i - taps_i[:, d + 1:d + 6] @ values.T + 2) >> 2, 12)
        error_q = cfe_model.saturate_array((y_q - taps_q[:, d + 1:d + 6] @ values.T + 2) >> 2, 12)
        residual[d] = np.sum(error_i ** 2 + error_q ** 2, axis=1)
    chosen = np.choose(fitted + 1, [residual[-1], residual[0], residual[1]])
    return [int(value) for value in chosen], int(np.sum(cfe_model.sq12(y_i[4], y_q[4])))


def tie_order_differs(residuals, winner, lane4_energy):
    lowest = min(residuals)
    tied = [lane for lane, value in enumerate(residuals) if value == lowest]
    return len(tied) > 1 and 4 not in tied and winner != min(tied) and lane4_energy > 0


def traced_tie(trace):
    return tie_order_differs([lane["residual"] for lane in trace["lane"]], trace["winner"], trace["lane"][4]["Y"])


def equal_residuals():
    case = Case("equal_residuals", control=0)
    case.add(np.zeros((156, 2), dtype=np.int64), 0, 0, 1, note="all-zero samples, every word 0, lane 4 wins")
    rng = case_rng(case.name)
    draws = 0
    while True:
        offset = float(rng.choice([-750.0, -625.0, 500.0, 625.0, 750.0]) + rng.uniform(-60, 60))
        samples, mod, tsc, note = random_burst(rng, offset=offset, snr=30.0, timing=0,
                                               channel=burst.fixed_channel([1.0, 0.2, 0.0, 0.0, 0.0], rng))
        draws += 1

        # screen with the vectorized fit, because a tie takes tens of thousands of draws
        residuals, lane4_energy = lane_residuals(samples, mod, tsc)

        # compare the screen with the model every 64th draw, so that a change to the fit stops the run
        if draws % 64 == 1:
            fits = cfe_model.search(samples[:, 0], samples[:, 1], mod, tsc)[0]
            if residuals != [fit["residual"] for fit in fits] or lane4_energy != fits[4]["training_energy"]:
                raise RuntimeError(f"equal_residuals: screen differs from the model at draw {draws}")
        winner = cfe_model.pick_winner(cfe_model.compare_words(residuals, lane4_energy))
        if not tie_order_differs(residuals, winner, lane4_energy):
            continue

        # confirm with the model itself
        trace = cfe_model.process_burst(samples, mod, tsc, 0, 0, case.threshold)[2]
        if not traced_tie(trace):
            raise RuntimeError(f"equal_residuals: screen found a tie that the model does not at draw {draws}")
        break
    print(f"gen_cases: equal_residuals: tie found after {draws} draws")
    residuals = [lane["residual"] for lane in trace["lane"]]
    tied = [lane for lane, value in enumerate(residuals) if value == min(residuals)]
    case.add(samples, mod, tsc, 2, note=f"{note}, lanes {tied} tie, lane {trace['winner']} wins by the tie order")
    return case


def saturated():
    case = Case("saturated", control=0)
    rng = case_rng(case.name)
    for mod in (0, 1):
        samples, mod, tsc, note = random_burst(rng, mod=mod, offset=-220.0, snr=25.0, timing=0, rms=5000.0)
        clipped = int(np.sum(np.abs(samples) >= 2047))
        case.add(samples, mod, tsc, 3 + mod, note=f"{note}, {clipped} clipped components")
    return case


def psk_channel(name, taps, first_id):
    case = Case(name, control=0)
    rng = case_rng(name)
    for index in range(3):
        samples, mod, tsc, note = random_burst(rng, mod=1, tsc=index, offset=float(rng.uniform(-100, 100)),
                                               snr=25.0, timing=0, channel=burst.fixed_channel(taps, rng))
        case.add(samples, mod, tsc, first_id + index, note=f"{note}, channel {list(taps)}")
    return case


def reset_traffic():
    case = Case("reset_traffic", control=0)
    rng = case_rng(case.name)
    for index in range(12):
        samples, mod, tsc, note = random_burst(rng, mod=index % 2, snr=20.0)
        before = junk_samples(rng, 4) if index % 3 == 1 else []
        after = junk_samples(rng, 3) if index % 4 == 2 else []
        case.add(samples, mod, tsc, 1 + index, before=before, after=after, note=note)
    return case


def lane_residual_wrapped(fit, y_i, y_q, tsc):
    """Lane residual as specified and with the positive clamp of the Q error left out, wrapping in 12 bits."""
    fitted = 0
    for challenger in (-1, 1):
        if fit["captured"][challenger] > fit["captured"][fitted]:
            fitted = challenger
    bits = cfe_model.code_bits(tsc)
    total = 0
    wrapped = 0
    clipped = 0
    for u in range(cfe_model.ENERGY_START, cfe_model.ENERGY_START + 16):
        model_i = 0
        model_q = 0
        for j in range(5):
            value = 1 - 2 * bits[u - fitted - j - cfe_model.TRAINING_START]
            model_i += value * fit["taps"][fitted + j][0]
            model_q += value * fit["taps"][fitted + j][1]
        error_i = int(cfe_model.saturate((int(y_i[u]) - model_i + 2) >> 2, 12))
        error_q = (int(y_q[u]) - model_q + 2) >> 2
        clamped_q = int(cfe_model.saturate(error_q, 12))
        wrapped_q = clamped_q
        if error_q > 2047:
            clipped += 1
            wrapped_q = ((error_q + 2048) % 4096) - 2048
        total += error_i * error_i + clamped_q * clamped_q
        wrapped += error_i * error_i + wrapped_q * wrapped_q
    return total, wrapped, clipped


def lane_clip():
    case = Case("lane_clip", control=0)
    rng = case_rng(case.name)
    for mod in (0, 1):
        draws = 0
        while True:
            offset = float(rng.uniform(-1000, -700))
            snr = float(rng.uniform(3, 12))
            samples, mod, tsc, note = random_burst(rng, mod=mod, offset=offset, snr=snr, timing=0, rms=5000.0)
            fits, copies, _, words, winner = cfe_model.search(samples[:, 0], samples[:, 1], mod, tsc)
            draws += 1
            if draws > 2000:
                raise RuntimeError(f"lane_clip: no {'8PSK' if mod else 'GMSK'} burst after {draws} draws")

            # stop if the recomputed residual is not the model's, because the search below relies on it
            residual, wrapped, clipped = lane_residual_wrapped(fits[0], copies[0][0], copies[0][1], tsc)
            if residual != fits[0]["residual"]:
                raise RuntimeError(f"lane_clip: lane 0 residual {residual} differs from the model's {fits[0]['residual']}")

            # keep a burst whose winner depends on lane 0's positive Q clamp
            if clipped == 0:
                continue
            residuals = [fit["residual"] for fit in fits]
            residuals[0] = wrapped
            wrapped_winner = cfe_model.pick_winner(cfe_model.compare_words(residuals, fits[4]["training_energy"]))
            if wrapped_winner != winner:
                break
        case.add(samples, mod, tsc, 5 + mod, note=f"{note}, lane 0 Q error above +8190 at {clipped} samples, "
                 f"lane {wrapped_winner} would win without the clamp")
    return case


def lane0_margin():
    case = Case("lane0_margin", control=0)
    rng = case_rng(case.name)
    for draws in range(2000):
        samples, mod, tsc, note = random_burst(rng, offset=float(rng.uniform(-900, -850)), snr=30.0, timing=0,
                                               channel=burst.fixed_channel([1.0, 0.2, 0.0, 0.0, 0.0], rng))
        words, winner = cfe_model.search(samples[:, 0], samples[:, 1], mod, tsc)[3:]
        if winner == 0 and sorted(words)[1] < 64:
            break
    else:
        raise RuntimeError("lane0_margin: no burst that lane 0 wins by a small margin")
    case.add(samples, mod, tsc, 7, note=f"{note}, lane 0 wins with the next word {sorted(words)[1]}")
    return case


def offset_clip():
    case = Case("offset_clip", control=0)
    rng = case_rng(case.name)
    for draws in range(200):
        channel = burst.fixed_channel([1.0, 0.2, 0.0, 0.0, 0.0], rng)
        tsc = int(rng.integers(0, 8))
        samples, _ = burst.make_burst(rng, 0, tsc, channel, -1000.0, 0, 30.0, None, 1200.0)

        # turn the samples before the fit window by +60 degrees and those after it by -60
        index = np.arange(cfe_model.BURST_SAMPLES)
        turn = np.where(index < cfe_model.ENERGY_START, np.exp(1j * np.pi / 3),
                        np.where(index >= cfe_model.ENERGY_START + 16, np.exp(-1j * np.pi / 3), 1.0))
        value = (samples[:, 0] + 1j * samples[:, 1]) * turn
        samples = np.stack([burst.quantize(value.real), burst.quantize(value.imag)], axis=1)
        trace = cfe_model.process_burst(samples, 0, tsc, 0, 0, case.threshold)[2]

        # keep a burst with a phase product of no positive real part and a saturated offset
        turned = [r["round"] for r in trace["rounds"] if r["Pi"][0] <= 0 and r["Pi"][1] != 0]
        total = cfe_model.lane_hypothesis(trace["winner"]) + cfe_model.signed(trace["rounds"][-1]["correction"], 24)
        if turned and total < -(1 << 17):
            break
    else:
        raise RuntimeError("offset_clip: no burst with a turned phase product and a saturated offset")
    case.add(samples, 0, tsc, 9, note=f"GMSK -1000 Hz, 30 dB, halves turned +60 and -60 degrees about the fit window, "
             f"phase product with no positive real part in round {turned[0]}, offset {total} before saturation")
    return case


COPY_LIMIT = 23148


def lane4_samples(copy_i, copy_q, mod):
    """Samples that lane 4's search derotation turns into the given copy, rounded and clipped."""
    word = cfe_model.frequency_word(mod, 4, 0)
    start = ((-147 * word) % (1 << 25)) >> 1
    index = np.arange(cfe_model.BURST_SAMPLES)
    angle = ((start + index * word) & cfe_model.PHASE_MASK) * (2 * np.pi / (1 << 24))
    value = (copy_i + 1j * copy_q) * np.exp(1j * angle) * 256 / 2047
    return np.stack([burst.quantize(value.real), burst.quantize(value.imag)], axis=1)


def square_burst(tsc, level, spread, rng):
    """GMSK burst whose copy in lane 4 is the training code one symbol late at full scale, and a constant level elsewhere."""
    values = np.ones(cfe_model.BURST_SAMPLES)
    for n, s in cfe_model.known_symbols(0, tsc).items():
        values[n] = 1 - 2 * (s >> 2)
    copy = np.full(cfe_model.BURST_SAMPLES, float(level))
    for n in range(cfe_model.TRAINING_START, cfe_model.TRAINING_START + 26):
        copy[n] = COPY_LIMIT * values[n - 1]
    copy[cfe_model.EQUALIZED_SYMBOLS:] = 0
    samples = lane4_samples(copy, np.zeros(cfe_model.BURST_SAMPLES), 0)

    # spread the data samples, so that a one-step change of a tap moves some soft value
    data = list(range(3, 61)) + list(range(87, 145))
    samples[data] = np.clip(samples[data] + rng.integers(-spread, spread + 1, (len(data), 2)), -2048, 2047)
    return samples


def refit_sums(trace, number, half):
    """Refitted taps of one half in one round before the 16-bit saturation, as (I, Q) pairs."""
    record = trace["rounds"][number]
    copy = np.array(record["copy"], dtype=np.int64)
    y_i = (copy >> 16) - ((copy >> 31) << 16)
    y_q = (copy & 0xFFFF) - (((copy >> 15) & 1) << 16)
    detected = np.array(record["detected"], dtype=np.int64)
    taps = [tuple(t) for t in record["taps"]]
    n = np.array(list(cfe_model.HALVES[half]), dtype=np.int64)
    table_i, table_q = cfe_model.rotation_table(taps)
    error_i = y_i[n + trace["window"]] - sum(table_i[k][detected[n - k]] for k in range(5))
    error_q = y_q[n + trace["window"]] - sum(table_q[k][detected[n - k]] for k in range(5))
    sums = []
    for j in range(5):
        turned_i, turned_q = cfe_model.rotate_back_array(error_i, error_q, detected[n - j])
        sums.append((taps[j][0] + ((int(np.sum(turned_i)) + 32) >> 6), taps[j][1] + ((int(np.sum(turned_q)) + 32) >> 6)))

    # stop if the saturated sums are not the model's, because the search below relies on them
    fitted = record["h2" if half else "h1"]
    if [[cfe_model.saturate(i, 16), cfe_model.saturate(q, 16)] for i, q in sums] != fitted:
        raise RuntimeError(f"refit_clip: refitted taps of round {number + 1} differ from the model's")
    return sums


def last_round_moves(samples, tsc, trace, tap):
    """Whether the last round's soft words or update change with one tap's I one step higher."""
    taps = [list(t) for t in trace["rounds"][-1]["taps"]]
    taps[tap][0] += 1
    word = cfe_model.frequency_word(0, trace["winner"], trace["rounds"][-2]["correction"])
    y_i, y_q, _ = cfe_model.derotate(samples[:, 0], samples[:, 1], word)
    detected = cfe_model.equalize(y_i, y_q, trace["window"], taps, 0, tsc)[0]
    soft = cfe_model.pack_soft(cfe_model.soft_values(y_i, y_q, trace["window"], taps, detected, 0))
    update = cfe_model.reestimate(y_i, y_q, trace["window"], detected, taps)[3]
    return soft != trace["soft_words"] or update != trace["rounds"][-1]["U"]


def refit_clip():
    case = Case("refit_clip", control=1)
    rng = case_rng(case.name)
    tsc = 4
    tap = 1
    target = 32766

    def second_round(samples):
        trace = cfe_model.process_burst(samples, 0, tsc, 0, 1, case.threshold)[2]
        value = refit_sums(trace, 1, 1)[tap][0]
        first = trace["rounds"][1]["h1"][tap][0]
        return abs(value - target) + (first & 1), value, trace

    # find a noise draw and a level at which round 2's second-half sum of tap 1 rises smoothly
    # through the bound, since a change of the detected symbols makes it jump elsewhere
    start = None
    for draw in range(40):
        noise_seed = int(rng.integers(0, 1 << 30))
        previous = None
        for level in range(-17800, -17000, 25):
            value = second_round(square_burst(tsc, level, 200, np.random.default_rng(noise_seed)))[1]
            if previous is not None and previous[1] < target <= value and value - previous[1] < 60:
                start = previous[0]
                break
            previous = (level, value)
        if start is not None:
            break
    else:
        raise RuntimeError("refit_clip: no level that brings the round-2 refitted sum smoothly to the bound")

    # take the highest level below the bound
    low = start
    for level in range(start + 1, start + 25):
        if second_round(square_burst(tsc, level, 200, np.random.default_rng(noise_seed)))[1] < target:
            low = level
    samples = square_burst(tsc, low, 200, np.random.default_rng(noise_seed))
    score, value, trace = second_round(samples)

    # move single samples a few steps at a time until the sum is exactly 32766, the first half's tap
    # is even, so that a saturation at 32767 would move the refitted tap, and the move shows
    positions = list(range(10, 61)) + list(range(88, 138))
    for step in range(20000):
        if score == 0 and last_round_moves(samples, tsc, trace, tap):
            break
        candidate = samples.copy()
        n = int(rng.choice(positions))
        c = int(rng.integers(0, 2))
        candidate[n, c] = np.clip(candidate[n, c] + int(rng.choice([-8, -4, -2, -1, 1, 2, 4, 8])), -2048, 2047)
        new_score, new_value, new_trace = second_round(candidate)
        if abs(new_value - value) > 2:
            continue
        if new_score < score or (new_score == score and rng.random() < 0.3) or score == 0:
            samples, score, value, trace = candidate, new_score, new_value, new_trace
    else:
        raise RuntimeError("refit_clip: no burst whose round-2 refitted sum is exactly 32766")
    case.add(samples, 0, tsc, 11, note=f"GMSK full-scale square training, round-2 second-half sum of tap {tap} I is "
             f"{value}, one below the bound, found after {step} steps")

    # raise the level until the sums saturate, and negate the burst to saturate them downwards
    def sums_of(samples):
        trace = cfe_model.process_burst(samples, 0, tsc, 0, 1, case.threshold)[2]
        return [value for number in range(3) for half in (0, 1) for pair in refit_sums(trace, number, half)
                for value in pair]

    for level in range(low + 25, low + 1000, 25):
        louder = square_burst(tsc, level, 200, np.random.default_rng(noise_seed))
        negated = np.clip(-louder, -2048, 2047)
        highest = max(sums_of(louder))
        lowest = min(sums_of(negated))
        if highest > 32767 and lowest < -32768:
            break
    else:
        raise RuntimeError("refit_clip: no louder burst that saturates refitted sums both ways")
    case.add(louder, 0, tsc, 12, note=f"as burst 11 with the level {level - low} higher, largest refitted sum {highest}")
    case.add(negated, 0, tsc, 13, note=f"burst 12 negated, smallest refitted sum {lowest}")
    return case


# Respin A1 cases

A1_BOUNDARY = 0x1000


def a1_words(samples, mod, tsc):
    """A0 compare words of every lane, from the vectorized fit."""
    residuals, lane4_energy = lane_residuals(samples, mod, tsc)
    return cfe_model.compare_words(residuals, lane4_energy)


def walk_to_word(rng, samples, mod, tsc, lowest, target):
    """Move training-window samples one or two steps at a time until lane 4's A0 word is the target."""
    words = a1_words(samples, mod, tsc)
    for step in range(20000):
        if words[4] == target and words[lowest] == 0:
            break
        candidate = samples.copy()
        n = int(rng.integers(cfe_model.ENERGY_START, cfe_model.ENERGY_START + 16))
        c = int(rng.integers(0, 2))
        candidate[n, c] = np.clip(candidate[n, c] + int(rng.choice([-2, -1, 1, 2])), -2048, 2047)
        moved = a1_words(candidate, mod, tsc)
        if moved[lowest] != 0:
            continue
        if abs(moved[4] - target) <= abs(words[4] - target) or rng.random() < 0.2:
            samples, words = candidate, moved
    else:
        raise RuntimeError(f"a1_boundary: lane 4's word did not reach 0x{target:04x}")

    # confirm with the model itself
    fits, _, _, model_words, _ = cfe_model.search(samples[:, 0], samples[:, 1], mod, tsc)
    if model_words != words:
        raise RuntimeError(f"a1_boundary: screen words {words} differ from the model's {model_words}")
    return samples, words, step


def a1_boundary():
    case = Case("a1_boundary", control=0, a1=True)
    rng = case_rng(case.name)
    sides = ((5, 0, (200.0, 280.0), ((0x0FFF, "just inside"), (A1_BOUNDARY, "on the boundary, a tie at 0"),
                                     (0x1001, "just outside"))),
             (3, 1, (-280.0, -200.0), ((A1_BOUNDARY, "on the boundary, a tie at 0"),)))
    burst_id = 1
    for lowest, mod, span, targets in sides:
        for draws in range(2000):
            samples, mod, tsc, note = random_burst(rng, mod=mod, offset=float(rng.uniform(*span)), snr=30.0, timing=0,
                                                   rms=1200.0, channel=burst.fixed_channel([1.0, 0.2, 0.0, 0.0, 0.0], rng))
            words = a1_words(samples, mod, tsc)
            if words[lowest] == 0 and abs(words[4] - A1_BOUNDARY) < 400:
                break
        else:
            raise RuntimeError(f"a1_boundary: no burst near the margin with lane {lowest} lowest")
        for target, place in targets:
            moved, words, steps = walk_to_word(rng, samples, mod, tsc, lowest, target)
            case.add(moved, mod, tsc, burst_id, note=f"{note}, lane 4 word 0x{words[4]:04x} against lane {lowest}'s 0, "
                     f"{place} ({steps} steps)")
            burst_id += 1
    return case


def a1_flag_cases():
    rng = case_rng("a1_flag")
    for draws in range(2000):
        samples, mod, tsc, note = random_burst(rng, mod=0, snr=22.0)
        trace = cfe_model.process_burst(samples, mod, tsc, 0, 1, 0, a1=True)[2]
        updates = [abs(r["U"]) for r in trace["rounds"]]
        if 200 <= updates[2] <= 4000 and min(updates[:2]) > updates[2] + 1:
            break
    else:
        raise RuntimeError("a1_flag: no burst whose third-round update is below the first two")
    update = updates[2]
    cases = []
    for name, threshold, relation in (("a1_flag_below", update + 1, "one below"),
                                      ("a1_flag_equal", update, "equal to"),
                                      ("a1_flag_above", update - 1, "one above")):
        case = Case(name, control=0, threshold=threshold, a1=True)
        case.add(samples, mod, tsc, 61, note=f"{note}, round-1 to 3 |U| {updates}, round-3 |U| {relation} the threshold")
        cases.append(case)
    return cases


def a1_variant(case):
    """The case with A1 expectations, or None where the margin changes none of its outputs."""
    variant = Case("a1_" + case.name, case.control, case.threshold, case.lanes, a1=True)
    variant.bursts = case.bursts
    a0 = [(words, report) for words, report, _ in case.run()]
    a1 = [(words, report) for words, report, _ in variant.run()]
    return variant if a0 != a1 else None


def a1_margin(root):
    directory = os.path.join(root, "a1_margin")
    os.makedirs(directory, exist_ok=True)
    rng = case_rng("a1_margin")
    lines = ["offset_hz mod seed a0_winner a1_winner a0_words a1_words"]
    for offset in range(-400, 401, 25):
        for mod in (0, 1):
            for seed in range(4):
                samples, _ = burst.make_burst(rng, mod, seed, burst.fixed_channel([1.0, 0.3, 0.1, 0, 0], rng),
                                              float(offset), 0, 25.0, None, 1200.0)
                fits, _, _, words, a0_winner = cfe_model.search(samples[:, 0], samples[:, 1], mod, seed)
                a1_words = cfe_model.compare_words([fit["residual"] for fit in fits], fits[4]["training_energy"], True)
                a1 = cfe_model.pick_winner(a1_words)
                lines.append(f"{offset:+5d} {mod} {seed} {a0_winner} {a1} {','.join(map(str, words))} "
                             f"{','.join(map(str, a1_words))}")
    with open(os.path.join(directory, "winners.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"gen_cases: a1_margin: {len(lines) - 1} bursts (model only)")


def readme(root, names):
    text = f"""The case directories listed at the end are generated by `{COMMAND}`,
run from the repository root, and are not edited by hand. The folders a1_trial, a1_source,
floorplan, scan, clock_report and tm2 hold bad-input tests of the project's own scripts,
written by hand; each has its own script and makes its inputs at test time.

Each of them holds one testbench case:

  case.hex           CONTROL, THRESHOLD, bursts, soft words, stimulus samples, LANES, 0, 0
  stimulus.hex       one sample a line, 36 bits: 34 smp_first, 33 smp_mod, 32:30 smp_tsc,
                     29:24 smp_id, 23:12 I, 11:0 Q
  expect_report.hex  report word of each burst, in stimulus order
  expect_offset.hex  index of each burst's first word in expect_soft.hex
  expect_soft.hex    soft words of every burst, in stimulus order
  bursts.txt         what each burst is, with the model's winner, window, rounds, last update

Samples without smp_first before or after a burst must be discarded.
threshold_equal, threshold_below and threshold_above hold one burst whose round-1 update
is equal to, one below and one above THRESHOLD. guard_silent and guard_loud hold the
same bursts and must give equal outputs apart from the id field.
lane_clip holds full-scale bursts whose winner depends on the clamp of lane 0's Q residual
error, and lane0_margin one burst that lane 0 wins with the next compare word below 64.
offset_clip holds a burst whose halves are turned apart by 120 degrees, so that a phase
product has no positive real part and the reported offset saturates.
refit_clip holds a burst whose round-2 refitted tap sum is exactly 32766, and two that
saturate refitted sums, upwards and downwards.
a1_margin is model-only: winners.txt lists the A0 and A1 winners over an offset sweep.

The a1_ cases hold Respin A1's expectations, with the margin on lane 4's compare word.
a1_boundary holds bursts whose lane 4 word is 0x0FFF, 0x1000 and 0x1001 against lane 5
at 0, so that the reduced word saturates at 0, is exactly 0 and is 1: lane 4 wins the
first two by the tie order and loses the third. A fourth, 8PSK, ties at 0x1000 against
lane 3. a1_flag_below, a1_flag_equal and a1_flag_above hold one burst of three rounds
whose round-3 update is one below, equal to and one above THRESHOLD, so that only the
last sets the sticky flag.
a1_NAME holds case NAME with A1 expectations, written only where the margin changes an
output; the A1 testbench takes it in place of NAME.

Cases: {', '.join(names)}
"""
    with open(os.path.join(root, "README.txt"), "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="case names to write")
    arguments = parser.parse_args()
    root = os.path.normpath(arguments.out)

    cases = [workload(), converge(), psk_125hz()] + guard_pair() + threshold_cases()
    cases += [equal_residuals(), saturated(), psk_channel("psk_flat", burst.FLAT_CHANNEL, 70),
              psk_channel("psk_two_path", burst.TWO_PATH_CHANNEL, 80), reset_traffic(), lane_clip(),
              lane0_margin(), offset_clip(), refit_clip()]
    names = [case.name for case in cases]
    for case in cases:
        if not arguments.only or case.name in arguments.only:
            case.write(root)
    if not arguments.only or "a1_margin" in arguments.only:
        a1_margin(root)

    # Write A1's own cases, and A1 expectations where the margin changes a case
    a1_cases = [a1_boundary()] + a1_flag_cases()
    for case in cases:
        variant = a1_variant(case)
        stale = os.path.join(root, "a1_" + case.name)
        if variant is not None:
            a1_cases.append(variant)
        elif os.path.isdir(stale) and (not arguments.only or case.name in arguments.only):
            print(f"gen_cases: removing a1_{case.name}, since the margin no longer changes {case.name}")
            shutil.rmtree(stale)
    for case in a1_cases:
        if not arguments.only or case.name in arguments.only or case.name[3:] in arguments.only:
            case.write(root)
    readme(root, names + ["a1_margin"] + [case.name for case in a1_cases])
    return 0


if __name__ == "__main__":
    sys.exit(main())
