#!/usr/bin/env python3
# Manosque-CFE reference model

import argparse
import json
import math
import os
import sys

import numpy as np

TRAINING_CODES = [
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
]

BURST_SAMPLES = 156
EQUALIZED_SYMBOLS = 148
TRAINING_START = 61
KERNEL_START = 66
ENERGY_START = 68
LAGS = range(-1, 6)
WINDOWS = (-1, 0, 1)
LANE_STEP = 15487
SYMBOL_ROTATION = (1 << 22, 3 << 20)
PHASE_MASK = (1 << 24) - 1
METRIC_MASK = (1 << 24) - 1
METRIC_HALF = 1 << 23
KNOWN_PENALTY = 1 << 21
TIE_ORDER = (4, 3, 5, 2, 6, 1, 7, 0, 8)
A1_MARGIN = 0x1000
HALVES = (range(10, 74), range(74, 138))
UPDATE_SCALE = 41722
DATA_SYMBOLS = list(range(3, 61)) + list(range(87, 145))
MAX_ROUNDS = 3

# The design's lane count, as set from the first synthesis
LANES = 6


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def saturate_array(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def make_sine_table():
    table = []
    for index in range(129):
        exact = 2047 * math.sin(2 * math.pi * index / 512)
        table.append(int(math.floor(exact + 0.5)))
    return table


SINE_TABLE = np.array(make_sine_table(), dtype=np.int64)


def code_bits(tsc):
    return [int(bit) for bit in TRAINING_CODES[tsc]]


def kernel_values(tsc):
    bits = code_bits(tsc)
    return np.array([1 - 2 * bits[5 + i] for i in range(16)], dtype=np.int64)


def known_symbols(mod, tsc):
    """Symbol index (0 to 7) of every known symbol, keyed by symbol number."""
    known = {}
    for n in list(range(0, 3)) + list(range(145, 148)):
        known[n] = 0
    for i, bit in enumerate(code_bits(tsc)):
        known[TRAINING_START + i] = 4 * bit
    return known


# Complex rotations by x(s)

def turn_forward(i, q, count):
    count &= 3
    if count == 0:
        return i, q
    if count == 1:
        return -q, i
    if count == 2:
        return -i, -q
    return q, -i


def turn(i, q):
    return ((i - q) * 181 + 128) >> 8, ((i + q) * 181 + 128) >> 8


def unturn(i, q):
    return ((i + q) * 181 + 128) >> 8, ((q - i) * 181 + 128) >> 8


def rotate(i, q, symbol):
    """v * x(s): turn for odd s, then (s >> 1) forward quarter turns."""
    if symbol & 1:
        i, q = turn(i, q)
    return turn_forward(i, q, symbol >> 1)


def rotate_back(i, q, symbol):
    """v * conj(x(s)): unturn for odd s, then (s >> 1) backward quarter turns."""
    if symbol & 1:
        i, q = unturn(i, q)
    return turn_forward(i, q, -(symbol >> 1))


def quarter_array(i, q, count):
    count = count & 3
    out_i = np.select([count == 0, count == 1, count == 2], [i, -q, -i], q)
    out_q = np.select([count == 0, count == 1, count == 2], [q, i, -q], -i)
    return out_i, out_q


def rotate_back_array(i, q, symbols):
    odd = (symbols & 1) == 1
    ui, uq = unturn(i, q)
    i = np.where(odd, ui, i)
    q = np.where(odd, uq, q)
    return quarter_array(i, q, -(symbols >> 1))


def rotation_table(taps):
    """taps[j] * x(s) for every tap j and symbol s, as (5, 8) arrays."""
    table_i = np.zeros((len(taps), 8), dtype=np.int64)
    table_q = np.zeros((len(taps), 8), dtype=np.int64)
    for j, (ti, tq) in enumerate(taps):
        for s in range(8):
            table_i[j, s], table_q[j, s] = rotate(ti, tq, s)
    return table_i, table_q


# Squared magnitudes

def sq12(i, q):
    return saturate_array((np.asarray(i) + 8) >> 4, 12) ** 2 + saturate_array((np.asarray(q) + 8) >> 4, 12) ** 2


def sq10(i, q):
    return saturate_array(np.asarray(i) >> 6, 10) ** 2 + saturate_array(np.asarray(q) >> 6, 10) ** 2


# Derotation

def lane_hypothesis(lane):
    return (lane - 4) * LANE_STEP


def frequency_word(mod, lane, correction):
    return (SYMBOL_ROTATION[mod] + lane_hypothesis(lane) + correction) & PHASE_MASK


def derotate(samples_i, samples_q, word):
    """Copy y[0..155] of one lane for frequency word W."""
    start = ((-147 * word) % (1 << 25)) >> 1
    n = np.arange(BURST_SAMPLES, dtype=np.int64)
    phase = (start + n * word) & PHASE_MASK
    p = ((phase + (1 << 14)) >> 15) & 511
    quadrant = p >> 7
    index = p & 127
    direct = SINE_TABLE[index]
    mirror = SINE_TABLE[128 - index]
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [direct, mirror, -direct], -mirror)
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [mirror, -direct, -mirror], direct)
    y_i = (samples_i * cosine + samples_q * sine + 128) >> 8
    y_q = (samples_q * cosine - samples_i * sine + 128) >> 8
    return y_i, y_q, start


def copy_word(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


# Lane fit

def lane_fit(y_i, y_q, tsc):
    kernel = kernel_values(tsc)
    taps = {}
    energy = {}
    for m in LAGS:
        shifted = np.array([kernel[(i + 2 - m) % 16] for i in range(16)], dtype=np.int64)
        ci = (int(np.dot(shifted, y_i[68:84])) + 8) >> 4
        cq = (int(np.dot(shifted, y_q[68:84])) + 8) >> 4
        taps[m] = (ci, cq)
        energy[m] = int(sq12(ci, cq))
    captured = {d: sum(energy[d + j] for j in range(5)) for d in WINDOWS}
    leading = {d: energy[d] + energy[d + 1] for d in WINDOWS}

    # the fitted window holds the most energy, nominal timing first
    fitted = 0
    for challenger in (-1, 1):
        if captured[challenger] > captured[fitted]:
            fitted = challenger

    # the equalizer's window prefers energy in the first two taps among nearly equal ones
    floor = captured[fitted] - (captured[fitted] >> 4)
    window = fitted
    for challenger in (-1, 0, 1):
        if challenger != fitted and captured[challenger] >= floor and leading[challenger] > leading[window]:
            window = challenger

    training_energy = int(np.sum(sq12(y_i[ENERGY_START:ENERGY_START + 16], y_q[ENERGY_START:ENERGY_START + 16])))
    bits = code_bits(tsc)
    residual = 0
    for u in range(ENERGY_START, ENERGY_START + 16):
        model_i = 0
        model_q = 0
        for j in range(5):
            value = 1 - 2 * bits[u - fitted - j - 61]
            model_i += value * taps[fitted + j][0]
            model_q += value * taps[fitted + j][1]
        ei = int(saturate((int(y_i[u]) - model_i + 2) >> 2, 12))
        eq = int(saturate((int(y_q[u]) - model_q + 2) >> 2, 12))
        residual += ei * ei + eq * eq
    return {
        "taps": taps,
        "energy": energy,
        "captured": captured,
        "leading": leading,
        "window": window,
        "training_energy": training_energy,
        "residual": residual,
    }


# Winner compare

def compare_words(residuals, lane4_energy, a1=False):
    lowest = min(residuals)
    words = []
    for residual in residuals:
        excess = residual - lowest
        if lane4_energy > 0:
            words.append(min(65535, (excess << 19) // lane4_energy))
        else:
            words.append(0 if excess == 0 else 65535)
    if a1:
        words[4] = max(0, words[4] - A1_MARGIN)
    return words


def pick_winner(words):
    lanes = len(words)
    winner = None
    for lane in TIE_ORDER:
        if lane >= lanes:
            continue
        if winner is None or words[lane] < words[winner]:
            winner = lane
    return winner


# Equalizer

def trellis(mod):
    """Predecessor table, the own symbol of each state, initial survivors."""
    states = np.arange(8)
    if mod:
        predecessors = np.tile(np.arange(8), (8, 1))
        own = states.copy()
        survivors = np.zeros((8, 4), dtype=np.int64)
        survivors[:, 0] = own
    else:
        base = (states & 3) << 1
        predecessors = np.stack([base, base + 1], axis=1)
        own = 4 * (states >> 2)
        survivors = np.zeros((8, 4), dtype=np.int64)
        survivors[:, 0] = 4 * ((states >> 2) & 1)
        survivors[:, 1] = 4 * ((states >> 1) & 1)
        survivors[:, 2] = 4 * (states & 1)
    return predecessors, own, survivors


def equalize(y_i, y_q, window, taps, mod, tsc):
    """Run the DFSE over symbols 0 to 147 and trace back."""
    predecessors, own, survivors = trellis(mod)
    known = known_symbols(mod, tsc)
    table_i, table_q = rotation_table(taps)
    metrics = np.full(8, KNOWN_PENALTY, dtype=np.int64)
    metrics[0] = 0
    head_i = table_i[0][own][:, None]
    head_q = table_q[0][own][:, None]
    count = predecessors.shape[1]
    decisions = np.zeros((EQUALIZED_SYMBOLS, 8), dtype=np.int64)
    words = []

    for n in range(EQUALIZED_SYMBOLS):
        past = survivors[predecessors]
        z_i = head_i + table_i[1][past[..., 0]] + table_i[2][past[..., 1]] + table_i[3][past[..., 2]] + table_i[4][past[..., 3]]
        z_q = head_q + table_q[1][past[..., 0]] + table_q[2][past[..., 1]] + table_q[3][past[..., 2]] + table_q[4][past[..., 3]]
        sample = n + window
        if 0 <= sample < EQUALIZED_SYMBOLS:
            branch = sq10(y_i[sample] - z_i, y_q[sample] - z_q)
        else:
            branch = np.zeros_like(z_i)
        candidates = (metrics[predecessors] + branch) & METRIC_MASK

        # scan the predecessors upwards, replacing only on a smaller metric
        best = candidates[:, 0].copy()
        choice = np.zeros(8, dtype=np.int64)
        for k in range(1, count):
            smaller = ((candidates[:, k] - best) & METRIC_MASK) >= METRIC_HALF
            best = np.where(smaller, candidates[:, k], best)
            choice = np.where(smaller, k, choice)
        chosen = predecessors[np.arange(8), choice]

        if n in known:
            best = (best + np.where(own != known[n], KNOWN_PENALTY, 0)) & METRIC_MASK
        metrics = best
        survivors = np.concatenate([own[:, None], survivors[chosen, 0:3]], axis=1)
        decisions[n] = chosen
        words.append(int(np.sum(chosen << (3 * np.arange(8)))))

    detected = np.zeros(EQUALIZED_SYMBOLS, dtype=np.int64)
    state = 0
    for n in range(EQUALIZED_SYMBOLS - 1, -1, -1):
        detected[n] = own[state]
        state = decisions[n, state]
    return detected, words, metrics


# Re-estimator

def half_fit(y_i, y_q, window, detected, half, taps):
    n = np.array(list(half), dtype=np.int64)
    table_i, table_q = rotation_table(taps)
    model_i = sum(table_i[k][detected[n - k]] for k in range(5))
    model_q = sum(table_q[k][detected[n - k]] for k in range(5))
    error_i = y_i[n + window] - model_i
    error_q = y_q[n + window] - model_q
    fitted = []
    for j in range(5):
        ri, rq = rotate_back_array(error_i, error_q, detected[n - j])
        accumulated_i = int(np.sum(ri))
        accumulated_q = int(np.sum(rq))
        fitted.append((saturate(taps[j][0] + ((accumulated_i + 32) >> 6), 16), saturate(taps[j][1] + ((accumulated_q + 32) >> 6), 16)))
    return fitted


def offset_update(first, second):
    product_i = 0
    product_q = 0
    for (ai, aq), (bi, bq) in zip(first, second):
        ui, uq = saturate(ai >> 4, 12), saturate(aq >> 4, 12)
        vi, vq = saturate(bi >> 4, 12), saturate(bq >> 4, 12)
        product_i += vi * ui + vq * uq
        product_q += vq * ui - vi * uq
    if product_i > 0:
        magnitude = abs(product_q) * UPDATE_SCALE // product_i
        update = saturate(magnitude if product_q >= 0 else -magnitude, 16)
    elif product_q == 0:
        update = 0
    else:
        update = 32767 if product_q > 0 else -32768
    return (product_i, product_q), update


def reestimate(y_i, y_q, window, detected, taps):
    first = half_fit(y_i, y_q, window, detected, HALVES[0], taps)
    second = half_fit(y_i, y_q, window, detected, HALVES[1], taps)
    product, update = offset_update(first, second)
    refitted = [((ai + bi + 1) >> 1, (aq + bq + 1) >> 1) for (ai, aq), (bi, bq) in zip(first, second)]
    return first, second, product, update, refitted


# Soft values

# Bits (d3i, d3i+1, d3i+2) of each 8PSK symbol, first bit most significant, by the GSM/EDGE symbol mapping
SYMBOL_LABELS = [0b111, 0b011, 0b010, 0b000, 0b001, 0b101, 0b100, 0b110]


def soft_values(y_i, y_q, window, taps, detected, mod):
    table_i, table_q = rotation_table(taps)
    padded = np.concatenate([np.zeros(1, dtype=np.int64), detected])
    n = np.array(DATA_SYMBOLS, dtype=np.int64)

    def symbol(index):
        return padded[index + 1]

    g0_i = y_i[n + window].copy()
    g0_q = y_q[n + window].copy()
    for j in range(1, 5):
        g0_i -= table_i[j][symbol(n - j)]
        g0_q -= table_q[j][symbol(n - j)]
    g1_i = y_i[n + 1 + window] - table_i[0][symbol(n + 1)]
    g1_q = y_q[n + 1 + window] - table_q[0][symbol(n + 1)]
    for j in range(2, 5):
        g1_i -= table_i[j][symbol(n + 1 - j)]
        g1_q -= table_q[j][symbol(n + 1 - j)]

    candidates = (0, 4) if mod == 0 else range(8)
    metric = {}
    for s in candidates:
        metric[s] = (sq10(g0_i - table_i[0][s], g0_q - table_q[0][s])
                     + sq10(g1_i - table_i[1][s], g1_q - table_q[1][s]))

    values = []
    if mod == 0:
        likelihood = metric[4] - metric[0]
        for value in likelihood:
            values.append(saturate(int(value) >> 5, 8))
    else:
        stacked = np.stack([metric[s] for s in range(8)], axis=1)
        columns = []
        for bit in (2, 1, 0):
            ones = [s for s in range(8) if (SYMBOL_LABELS[s] >> bit) & 1]
            zeros = [s for s in range(8) if not (SYMBOL_LABELS[s] >> bit) & 1]
            columns.append(stacked[:, ones].min(axis=1) - stacked[:, zeros].min(axis=1))
        for row in np.stack(columns, axis=1):
            for value in row:
                values.append(saturate(int(value) >> 5, 8))
    return values


def pack_soft(values):
    words = []
    for start in range(0, len(values), 4):
        word = 0
        for value in values[start:start + 4]:
            word = (word << 8) | (value & 0xFF)
        words.append(word)
    return words


# Burst

def sticky_set(report):
    """Whether the snapshot of this report sets the A1 sticky flag, STATUS bit 15."""
    return (report >> 4) & 3 == 3 and bool((report >> 6) & 1)


def report_word(offset, burst_id, mod, above, rounds, winner):
    return (((offset & 0x3FFFF) << 14) | ((burst_id & 0x3F) << 8) | ((mod & 1) << 7)
            | ((1 if above else 0) << 6) | ((rounds & 3) << 4) | (winner & 0xF))


def pairs(values_i, values_q):
    return [[int(i), int(q)] for i, q in zip(values_i, values_q)]


def search(samples_i, samples_q, mod, tsc, lanes=LANES, a1=False):
    """Derotate and fit every lane, then compare them."""
    fits = []
    copies = []
    records = []
    for lane in range(lanes):
        word = frequency_word(mod, lane, 0)
        y_i, y_q, start = derotate(samples_i, samples_q, word)
        fit = lane_fit(y_i, y_q, tsc)
        fits.append(fit)
        copies.append((y_i, y_q))
        records.append({
            "frequency_word": word,
            "start_phase": start,
            "copy": [copy_word(i, q) for i, q in zip(y_i, y_q)],
            "copy_taps": [copy_word(*fit["taps"][m]) for m in LAGS],
            "c": [list(fit["taps"][m]) for m in LAGS],
            "e": [fit["energy"][m] for m in LAGS],
            "E": [fit["captured"][d] for d in WINDOWS],
            "G": [fit["leading"][d] for d in WINDOWS],
            "window": fit["window"],
            "Y": fit["training_energy"],
            "residual": fit["residual"],
        })
    residuals = [fit["residual"] for fit in fits]
    words = compare_words(residuals, fits[4]["training_energy"], a1)
    winner = pick_winner(words)
    return fits, copies, records, words, winner


def process_burst(samples, mod, tsc, burst_id, force_rounds, threshold, lanes=LANES, a1=False):
    """Process one burst of 156 (I, Q) samples; return soft words, report, trace."""
    if not 6 <= lanes <= 9:
        raise ValueError("LANES must be 6 to 9")
    samples = np.asarray(samples, dtype=np.int64).reshape(BURST_SAMPLES, 2)
    samples_i = samples[:, 0]
    samples_q = samples[:, 1]

    # search every lane
    fits, copies, records, words, winner = search(samples_i, samples_q, mod, tsc, lanes, a1)
    trace = {"mod": mod, "tsc": tsc, "id": burst_id, "force_rounds": int(bool(force_rounds)),
             "threshold": threshold, "lanes": lanes, "a1": bool(a1), "lane": records,
             "words": words, "winner": winner}

    # run the rounds
    window = fits[winner]["window"]
    taps = [fits[winner]["taps"][window + j] for j in range(5)]
    y_i, y_q = copies[winner]
    correction = 0
    rounds = []
    values = []
    above = False
    for number in range(1, MAX_ROUNDS + 1):
        if number > 1:
            y_i, y_q, _ = derotate(samples_i, samples_q, frequency_word(mod, winner, correction))
        detected, decision_words, metrics = equalize(y_i, y_q, window, taps, mod, tsc)
        values = soft_values(y_i, y_q, window, taps, detected, mod)
        first, second, product, update, refitted = reestimate(y_i, y_q, window, detected, taps)
        correction = (correction + update) & PHASE_MASK
        above = abs(update) > threshold
        rounds.append({
            "round": number,
            "frequency_word": frequency_word(mod, winner, (correction - update) & PHASE_MASK),
            "copy": [copy_word(i, q) for i, q in zip(y_i, y_q)],
            "taps": [list(t) for t in taps],
            "decisions": decision_words,
            "final_metrics": [int(m) for m in metrics],
            "detected": [int(s) for s in detected],
            "h1": [list(t) for t in first],
            "h2": [list(t) for t in second],
            "Pi": list(product),
            "U": update,
            "above": above,
            "refitted": [list(t) for t in refitted],
            "soft": values,
            "correction": correction,
        })
        if not force_rounds and not above:
            break
        taps = refitted

    offset = saturate(lane_hypothesis(winner) + signed(correction, 24), 18)
    soft_words = pack_soft(values)
    report = report_word(offset, burst_id, mod, above, len(rounds), winner)
    trace["rounds"] = rounds
    trace["window"] = window
    trace["offset"] = offset
    trace["report"] = report
    trace["soft_words"] = soft_words
    if a1:
        trace["sticky_set"] = sticky_set(report)
    return soft_words, report, trace


def detected_bits(detected, mod):
    """Data bits of the detected symbols, in soft-value order."""
    bits = []
    for n in DATA_SYMBOLS:
        s = int(detected[n])
        if mod == 0:
            bits.append(s >> 2)
        else:
            label = SYMBOL_LABELS[s]
            bits.extend([(label >> 2) & 1, (label >> 1) & 1, label & 1])
    return bits


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def split_stimulus(lines):
    """Bursts as the sample port captures them: (mod, tsc, id, samples)."""
    bursts = []
    current = None
    for value in lines:
        first = (value >> 34) & 1
        sample_i = signed(value >> 12, 12)
        sample_q = signed(value, 12)
        if first:
            current = {"mod": (value >> 33) & 1, "tsc": (value >> 30) & 7, "id": (value >> 24) & 0x3F,
                       "samples": []}
        if current is None:
            continue
        current["samples"].append((sample_i, sample_q))
        if len(current["samples"]) == BURST_SAMPLES:
            bursts.append(current)
            current = None
    return bursts


def load_case(case_dir):
    config = read_hex(os.path.join(case_dir, "case.hex"))
    stimulus = read_hex(os.path.join(case_dir, "stimulus.hex"))
    return {"control": config[0], "threshold": config[1], "bursts": config[2], "soft_words": config[3],
            "samples": config[4], "lanes": config[5], "stimulus": split_stimulus(stimulus)}


def main():
    parser = argparse.ArgumentParser(description="Manosque-CFE reference model")
    parser.add_argument("--trace", metavar="CASE_DIR", required=True, help="case directory")
    parser.add_argument("--burst", type=int, default=0, help="burst index in stimulus order")
    parser.add_argument("--out", required=True, help="JSON file to write")
    parser.add_argument("--a1", action="store_true", help="apply the Respin A1 margin and report the sticky flag")
    arguments = parser.parse_args()

    case = load_case(arguments.trace)
    burst = case["stimulus"][arguments.burst]
    print(f"cfe_model: {arguments.trace} burst {arguments.burst} (id {burst['id']}, mod {burst['mod']}, tsc {burst['tsc']})")
    soft, report, trace = process_burst(burst["samples"], burst["mod"], burst["tsc"], burst["id"],
                                        case["control"] & 1, case["threshold"] & 0xFFFF, case["lanes"],
                                        arguments.a1)
    trace["samples"] = [list(s) for s in burst["samples"]]
    with open(arguments.out, "w") as handle:
        json.dump(trace, handle, indent=1)
    print(f"cfe_model: winner {trace['winner']}, rounds {len(trace['rounds'])}, report {report:08x}, "
          f"{len(soft)} soft words, trace in {arguments.out}")
    if arguments.a1:
        print(f"cfe_model: A1 sticky flag {'set' if trace['sticky_set'] else 'not set'} by this snapshot")
    return 0


if __name__ == "__main__":
    sys.exit(main())
