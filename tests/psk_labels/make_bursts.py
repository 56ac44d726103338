#!/usr/bin/env python3
# 8PSK label bursts

import argparse
import os
import sys

import numpy as np

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "model"))

import burst  # noqa: E402

# Symbol l of each bit triple (d3i, d3i+1, d3i+2), by GSM/EDGE's 8-PSK symbol mapping (3GPP TS 45.004, Symbol mapping)
GRAY_SYMBOL = {0b111: 0, 0b011: 1, 0b010: 2, 0b000: 3, 0b001: 4, 0b101: 5, 0b100: 6, 0b110: 7}

# Take the training codes and the burst layout from the model, and only the bit mapping from the table above
TRAINING_CODES = burst.cfe_model.TRAINING_CODES
BURST_SAMPLES = burst.cfe_model.BURST_SAMPLES
EQUALIZED_SYMBOLS = burst.cfe_model.EQUALIZED_SYMBOLS
TRAINING_START = burst.cfe_model.TRAINING_START
DATA_SYMBOLS = list(burst.cfe_model.DATA_SYMBOLS)
VALUES_PER_BURST = 3 * len(DATA_SYMBOLS)
FIRST_ID = 17


def check_mapping():
    labels = sorted(GRAY_SYMBOL, key=GRAY_SYMBOL.get)
    if sorted(GRAY_SYMBOL.values()) != list(range(8)):
        raise SystemExit("make_bursts: the symbol table is not one to one")

    # Require one bit of difference between neighbouring points, as a Gray mapping has
    for s in range(8):
        if bin(labels[s] ^ labels[(s + 1) % 8]).count("1") != 1:
            raise SystemExit(f"make_bursts: symbols {s} and {(s + 1) % 8} differ in more than one bit")


def burst_symbols(bits, tsc):
    symbols = np.zeros(EQUALIZED_SYMBOLS, dtype=np.int64)

    # Place the training symbols, s = 4c; the tails stay at s = 0
    for index, code in enumerate(TRAINING_CODES[tsc]):
        symbols[TRAINING_START + index] = 4 * int(code)

    # Map the data bits three at a time, d3i first
    for index, n in enumerate(DATA_SYMBOLS):
        d0, d1, d2 = bits[3 * index:3 * index + 3]
        symbols[n] = GRAY_SYMBOL[(d0 << 2) | (d1 << 1) | d2]
    return symbols


def sample_line(sample, first=False, tsc=0, burst_id=0):
    value = ((int(sample[0]) & 0xFFF) << 12) | (int(sample[1]) & 0xFFF)
    if first:
        value |= (1 << 34) | (1 << 33) | ((tsc & 7) << 30) | ((burst_id & 0x3F) << 24)
    return value


def main():
    parser = argparse.ArgumentParser(description="Clean 8PSK bursts and the bits that they carry")
    parser.add_argument("--out", required=True, help="folder for stimulus.hex, bits.hex and bursts.txt")
    parser.add_argument("--seed", type=int, default=45004)
    parser.add_argument("--bursts", type=int, default=4)
    parser.add_argument("--amplitude", type=float, default=900.0)
    arguments = parser.parse_args()

    check_mapping()
    os.makedirs(arguments.out, exist_ok=True)
    rng = np.random.default_rng(arguments.seed)
    channel = burst.fixed_channel(burst.FLAT_CHANNEL)
    print(f"make_bursts: seed {arguments.seed}, {arguments.bursts} bursts, 0 Hz, amplitude {arguments.amplitude:.0f}, "
          f"flat channel {list(burst.FLAT_CHANNEL)}, no noise")

    stimulus = []
    bits_out = []
    notes = []
    for index in range(arguments.bursts):
        tsc = int(rng.integers(0, 8))
        burst_id = FIRST_ID + index
        bits = [int(b) for b in rng.integers(0, 2, VALUES_PER_BURST)]
        symbols = burst_symbols(bits, tsc)
        samples, _ = burst.make_burst(rng, 1, tsc, channel, 0.0, 0, None, None, arguments.amplitude,
                                      symbols=symbols.copy())

        # Refuse a short burst or a clipped sample
        if samples.shape != (BURST_SAMPLES, 2):
            raise SystemExit(f"make_bursts: burst {index}: {samples.shape[0]} samples, expected {BURST_SAMPLES}")
        peak = int(np.abs(samples).max())
        if peak >= burst.FULL_SCALE:
            raise SystemExit(f"make_bursts: burst {index}: a sample reaches full scale ({peak})")

        stimulus.append(sample_line(samples[0], True, tsc, burst_id))
        stimulus += [sample_line(s) for s in samples[1:]]
        bits_out += bits
        ones = sum(bits)
        notes.append(f"{index} {burst_id:2d} {tsc:3d} {peak:5d} {ones:4d}  {''.join(str(s) for s in symbols)}")
        print(f"make_bursts: burst {index}: id {burst_id}, tsc {tsc}, peak {peak}, {ones} of {len(bits)} bits set")

    # Write the samples, the sent bits and a summary
    with open(os.path.join(arguments.out, "stimulus.hex"), "w") as handle:
        handle.write("".join(f"{value:09x}\n" for value in stimulus))
    with open(os.path.join(arguments.out, "bits.hex"), "w") as handle:
        handle.write("".join(f"{bit}\n" for bit in bits_out))
    with open(os.path.join(arguments.out, "bursts.txt"), "w") as handle:
        handle.write("burst id tsc  peak ones  symbols 0 to 147\n")
        handle.write("".join(line + "\n" for line in notes))
    print(f"make_bursts: {len(stimulus)} samples and {len(bits_out)} bits in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
