#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO))

from model import epi_arith as arith  # noqa: E402
from model.epi_model import pack  # noqa: E402

# SIZES
SLICES = 4
LANES = 4
TOTAL_LANES = SLICES * LANES
TOKENS_PER_GROUP = 4
OUTLIERS = 8
EMPTY_POSITION = 0x8000

# LAYERS
# Gaps are the share of cycles, in percent, in which a source holds its
# valid low although it could send. A pattern instead gives the cycle, counted
# from a staging word's first beat, in which each of its eight beats is sent, so
# that values arrive just after a partial word has been written.
LAYERS = [
    {"columns": 64, "tokens": 32, "outliers": 3, "list": [5, 40], "psum_gap": 0, "oact_gap": 0},
    {"columns": 32, "tokens": 32, "outliers": 8, "list": [], "psum_gap": 0, "oact_gap": 0},
    {"columns": 32, "tokens": 32, "outliers": 8, "list": [3, 17, 30], "psum_gap": 30, "oact_gap": 30},
    {"columns": 256, "tokens": 16, "outliers": 0, "list": [100], "psum_gap": 50, "oact_gap": 20},
    {"columns": 1024, "tokens": 8, "outliers": 5, "list": [7, 513, 1000], "psum_gap": 0, "oact_gap": 0},
    {"columns": 128, "tokens": 16, "outliers": 2, "list": [64], "psum_gap": 70, "oact_gap": 50},
    {"columns": 4096, "tokens": 8, "outliers": 1, "list": [4095], "psum_gap": 0, "oact_gap": 0},
    {"columns": 64, "tokens": 16, "outliers": 4, "list": [], "psum_gap": 90, "oact_gap": 0},
    {"columns": 32, "tokens": 8, "outliers": 2, "list": [9], "psum_gap": 0, "oact_gap": 0,
     "pattern": [0, 10, 40, 41, 42, 43, 44, 45]},
    {"columns": 64, "tokens": 8, "outliers": 8, "list": [], "psum_gap": 0, "oact_gap": 0,
     "pattern": [0, 1, 9, 17, 25, 33, 41, 49]},
    {"columns": 32, "tokens": 8, "outliers": 0, "list": [], "psum_gap": 0, "oact_gap": 0,
     "pattern": [0, 14, 15, 16, 29, 30, 31, 60]},
]


def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def random_bf16(rng, low, high, zero_share=0.0):
    if rng.random() < zero_share:
        return 0
    return bf16(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(7))


def random_psum(rng):
    bits = rng.randint(1, 31)
    value = rng.randrange(1 << (bits - 1), 1 << bits)
    return (-value if rng.getrandbits(1) else value) & 0xFFFFFFFF


def column_of(block, slice_index, lane):
    return TOTAL_LANES * block + LANES * slice_index + lane


# ONE LAYER

def make_layer(rng, index, spec, lines):
    columns = spec["columns"]
    tokens = spec["tokens"]
    ocount = spec["outliers"]
    blocks = columns // TOTAL_LANES
    bank = index % 2
    listed = set(spec["list"])

    column_words = []
    for _ in range(columns):
        exponent = rng.randint(-3, 3) & 0xFF
        column_words.append(random_bf16(rng, 118, 128) | (exponent << 16))
    weights = [[random_bf16(rng, 110, 126, zero_share=0.2) for _ in range(OUTLIERS)]
               for _ in range(columns)]

    lines.append(f"layer {columns} {tokens} {ocount} {index} {bank} 128 "
                 f"{spec['psum_gap']} {spec['oact_gap']}")
    if "pattern" in spec:
        lines.append("pattern " + " ".join(str(offset) for offset in spec["pattern"]))

    # TABLES
    for block in range(blocks):
        for slice_index in range(SLICES):
            first = column_of(block, slice_index, 0)
            word = pack(column_words[first:first + LANES], 32)
            lines.append(f"tbl {(slice_index << 8) | block:04x} {word:032x}")
    for column in range(columns):
        block, lane = divmod(column, TOTAL_LANES)
        lines.append(f"tbl {0x1000 | (lane << 8) | block:04x} {pack(weights[column], 16):032x}")
    for word in range(columns // 8):
        maxima = [random_bf16(rng, 120, 130) & 0x7FFF for _ in range(8)]
        lines.append(f"tbl {0x2000 | (bank << 9) | word:04x} {pack(maxima, 16):032x}")
    entries = sorted(listed) + [EMPTY_POSITION] * (OUTLIERS - len(listed))
    lines.append(f"tbl {0x3000 | index:04x} {pack(entries, 16):032x}")

    # GROUPS
    for first_token in range(0, tokens, TOKENS_PER_GROUP):
        acts = [[random_bf16(rng, 112, 130, zero_share=0.1) for _ in range(OUTLIERS)]
                for _ in range(TOKENS_PER_GROUP)]
        scales = [random_bf16(rng, 118, 126) & 0x7FFF for _ in range(TOKENS_PER_GROUP)]
        for token in range(TOKENS_PER_GROUP):
            lines.append(f"oact {pack(acts[token], 16):032x}")
        lines.append(f"oact {pack(scales, 16):032x}")

        maxima = [[0] * TOKENS_PER_GROUP for _ in range(SLICES)]
        for block in range(blocks):
            for token in range(TOKENS_PER_GROUP):
                psums = []
                values = []
                for lane in range(TOTAL_LANES):
                    column = TOTAL_LANES * block + lane
                    word = column_words[column]
                    # Every lane value is nonzero, so that the testbench can tell the write
                    # that holds a beat from a partial write that still holds zero there.
                    while True:
                        psum = random_psum(rng)
                        v = arith.lane_value(psum, word & 0xFFFF, scales[token], acts[token],
                                             weights[column], ocount, False)
                        v_s = arith.smooth(v, (word >> 16) & 0xFF)
                        if not arith.is_zero(v_s):
                            break
                    psums.append(psum)
                    values.append(v_s)
                    if column not in listed and not arith.is_nan(v_s):
                        slice_index = lane // LANES
                        maxima[slice_index][token] = max(maxima[slice_index][token],
                                                         arith.magnitude(v_s))
                lines.append(f"psum {pack(psums, 32):0128x} {pack(values, 16):064x}")

        token_maxima = [max(maxima[s][t] for s in range(SLICES)) for t in range(TOKENS_PER_GROUP)]
        reciprocals = [arith.reciprocal(a) for a in token_maxima]
        partial = " ".join(f"{pack(maxima[s], 15):015x}" for s in range(SLICES))
        lines.append(f"group {partial} {pack(reciprocals, 16):016x}")

    lines.append("end")


def main():
    parser = argparse.ArgumentParser(description="Layers and expected values of the latency testbench")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    for index, spec in enumerate(LAYERS):
        make_layer(rng, index, spec, lines)
    lines.append("done")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "layers.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
