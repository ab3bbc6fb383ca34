#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import epi_arith as arith  # noqa: E402

# SIZES
LANES = 4
TOTAL_LANES = 4 * LANES
OUTLIERS = 8
TOKENS = 4

# LAYERS
# The second layer keeps blocks 0 and 1 from the first, with the exponents
# of the write-back, and loads blocks 2 and 3 afresh.
LAYERS = [
    {"columns": 32, "groups": 12, "ocount": 5, "load_from": 0},
    {"columns": 64, "groups": 10, "ocount": 8, "load_from": 2},
]


def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def random_bf16(rng, low, high, zero_share=0.0, negative_share=0.5):
    if rng.random() < zero_share:
        return 0
    sign = 1 if rng.random() < negative_share else 0
    return bf16(sign, rng.randint(low, high), rng.randrange(128))


def random_psum(rng):
    pick = rng.random()
    if pick < 0.05:
        return 0
    if pick < 0.07:
        return -(1 << 31)
    bits = rng.randint(18, 21) if rng.random() < 0.85 else rng.randint(1, 31)
    value = rng.randrange(1 << (bits - 1), 1 << bits)
    return -value if rng.random() < 0.5 else value


def column_of(block, slice_index, lane):
    return TOTAL_LANES * block + LANES * slice_index + lane


class Vectors:
    def __init__(self, slice_index, seed):
        self.rng = random.Random(seed)
        self.slice_index = slice_index
        self.column_words = {}
        self.weights = {}
        self.files = {name: [] for name in (
            "olist", "tables", "oact", "psum", "smoothed", "other", "writeback",
            "expect_result", "expect_tag", "expect_outlier", "expect_cmax",
            "expect_tmax", "expect_rcp")}
        self.params = [0] * 32
        self.group_count = 0

    # TABLES
    def make_column_word(self):
        rng = self.rng
        factor = random_bf16(rng, 118, 120, negative_share=0.1)
        exponent = rng.randint(-1, 1)
        if rng.random() < 0.06:
            exponent = rng.choice([20, 127])
        exclude = 1 if rng.random() < 0.08 else 0
        spare = rng.randrange(128)
        return (spare << 25) | (exclude << 24) | ((exponent & 0xFF) << 16) | factor

    def load_tables(self, layer, blocks, entries):
        rng = self.rng
        lines = []

        # One listed channel saturates on smoothing, which the token maximum
        # must leave out.
        saturated = None
        for block in range(layer["load_from"], blocks):
            for lane in range(LANES):
                if saturated is None and column_of(block, self.slice_index, lane) in entries:
                    saturated = (block, lane)

        for block in range(layer["load_from"], blocks):
            words = []
            for lane in range(LANES):
                word = self.make_column_word()
                if (block, lane) == saturated:
                    word = (word & ~(0x1FF << 16)) | (0x81 << 16)
                self.column_words[(block, lane)] = word
                words.append(word)
            data = sum(word << (32 * lane) for lane, word in enumerate(words))
            lines.append((0, 0, block, data))
            for lane in range(LANES):
                weights = [random_bf16(rng, 112, 124, zero_share=0.15) for _ in range(OUTLIERS)]
                self.weights[(block, lane)] = weights
                data = sum(weight << (16 * position) for position, weight in enumerate(weights))
                lines.append((1, lane, block, data))

        # Special columns: a NaN factor in the first layer, an infinite
        # weight within the outlier count in the second.
        if layer["load_from"] == 0:
            word = self.column_words[(1, 1)]
            word = (word & ~0x1FFFFFF) | 0x7FC1
            self.column_words[(1, 1)] = word
            data = sum(self.column_words[(1, lane)] << (32 * lane) for lane in range(LANES))
            lines.append((0, 0, 1, data))
        else:
            self.weights[(3, 2)][6] = 0x7F80
            data = sum(weight << (16 * position) for position, weight in enumerate(self.weights[(3, 2)]))
            lines.append((1, 2, 3, data))

        for weight_table, lane, block, data in lines:
            self.files["tables"].append(f"{(weight_table << 139) | (lane << 136) | (block << 128) | data:035x}")
        return len(lines)

    def write_back(self, blocks):
        for block in range(blocks):
            exponents = [self.rng.randint(-2, 2) for _ in range(LANES)]
            packed = 0
            for lane, exponent in enumerate(exponents):
                word = self.column_words[(block, lane)]
                word = (word & ~(0xFF << 16)) | ((exponent & 0xFF) << 16)
                self.column_words[(block, lane)] = word
                packed |= (exponent & 0xFF) << (8 * lane)
            self.files["writeback"].append(f"{(block << 32) | packed:010x}")
        return blocks

    # OUTLIER LIST
    def make_list(self, blocks):
        rng = self.rng
        channels = []
        inside = rng.sample([(block, lane) for block in range(blocks) for lane in range(LANES)], 2)
        for block, lane in inside:
            channels.append(column_of(block, self.slice_index, lane))
        other_slice = (self.slice_index + 1) % 4
        channels.append(column_of(0, other_slice, 1))
        entries = [None] * OUTLIERS
        positions = rng.sample(range(OUTLIERS), len(channels))
        for position, channel in zip(positions, channels):
            entries[position] = channel
        valid = 0
        for position, channel in enumerate(entries):
            if channel is None:
                self.files["olist"].append(f"{rng.randrange(4096):03x}")
            else:
                valid |= 1 << position
                self.files["olist"].append(f"{channel:03x}")
        return entries, valid

    # GROUPS
    def run_group(self, layer, blocks, entries, zero_token):
        rng = self.rng
        acts = [[random_bf16(rng, 118, 130, zero_share=0.15) for _ in range(OUTLIERS)] for _ in range(TOKENS)]
        scales = [random_bf16(rng, 120, 126, negative_share=0.05) for _ in range(TOKENS)]
        if zero_token is not None:
            acts[zero_token] = [0] * OUTLIERS
        for token in range(TOKENS):
            self.files["oact"].append(f"{sum(a << (16 * p) for p, a in enumerate(acts[token])):032x}")
        self.files["oact"].append(f"{sum(s << (16 * t) for t, s in enumerate(scales)):032x}")

        listed = {}
        for position, channel in enumerate(entries):
            if channel is not None:
                listed[channel] = position

        beats = []
        token_values = [[] for _ in range(TOKENS)]
        token_skip = [[] for _ in range(TOKENS)]
        for block in range(blocks):
            block_values = [[] for _ in range(LANES)]
            for token in range(TOKENS):
                psums = []
                values = []
                smoothed = []
                for lane in range(LANES):
                    psum = 0 if token == zero_token else random_psum(rng)
                    word = self.column_words[(block, lane)]
                    exclude = (word >> 24) & 1
                    v = arith.lane_value(psum & 0xFFFFFFFF, word & 0xFFFF, scales[token], acts[token],
                                         self.weights[(block, lane)], layer["ocount"], exclude)
                    v_s = arith.smooth(v, (word >> 16) & 0xFF)
                    channel = column_of(block, self.slice_index, lane)
                    psums.append(psum & 0xFFFFFFFF)
                    values.append(v)
                    smoothed.append(v_s)
                    block_values[lane].append((v, exclude))
                    token_values[token].append(v_s)
                    token_skip[token].append(bool(exclude) or channel in listed)
                beats.append((block, token, psums, smoothed))
            cmax = 0
            for lane in range(LANES):
                exclude = block_values[lane][0][1]
                maximum = arith.column_maximum([v for v, _ in block_values[lane]], exclude=bool(exclude))
                cmax |= maximum << (15 * lane)
            self.files["expect_cmax"].append(f"{(block << 60) | cmax:017x}")

        tmax = [arith.token_maximum(token_values[t], token_skip[t]) for t in range(TOKENS)]
        other = []
        for token in range(TOKENS):
            pick = rng.random()
            if token == zero_token or pick < 0.35:
                other.append(0)
            elif pick < 0.55:
                other.append(rng.randrange(tmax[token] + 1))
            elif pick < 0.75:
                other.append(min(0x7F7F, tmax[token] + rng.randint(1, 100)))
            else:
                # A fraction of 126 gives a reciprocal that is a power of
                # two, so many products fall exactly halfway.
                tied = (tmax[token] & 0x7F80) | 126
                if tied < tmax[token]:
                    tied += 0x80
                other.append(min(0x7F7E, tied))
        maxima = [max(tmax[t], other[t]) for t in range(TOKENS)]
        reciprocals = [arith.reciprocal(a) for a in maxima]
        self.files["expect_tmax"].append(f"{sum(m << (15 * t) for t, m in enumerate(tmax)):015x}")
        self.files["other"].append(f"{sum(m << (15 * t) for t, m in enumerate(other)):015x}")
        self.files["expect_rcp"].append(f"{sum(r << (16 * t) for t, r in enumerate(reciprocals)):016x}")

        for index, (block, token, psums, smoothed) in enumerate(beats):
            result = 0
            outlier_valid = 0
            outlier_position = 0
            outlier_data = 0
            for lane in range(LANES):
                channel = column_of(block, self.slice_index, lane)
                if channel in listed:
                    q = 0
                    outlier_valid |= 1 << lane
                    outlier_position |= listed[channel] << (3 * lane)
                    outlier_data |= smoothed[lane] << (16 * lane)
                else:
                    q = arith.quantize(smoothed[lane], reciprocals[token])
                result |= (q & 0xFF) << (8 * lane)
            last = 1 if index == len(beats) - 1 else 0
            self.files["psum"].append(f"{sum(p << (32 * lane) for lane, p in enumerate(psums)):032x}")
            self.files["smoothed"].append(f"{sum(s << (16 * lane) for lane, s in enumerate(smoothed)):016x}")
            self.files["expect_result"].append(f"{result:08x}")
            self.files["expect_tag"].append(f"{(last << 2) | token:01x}")
            self.files["expect_outlier"].append(
                f"{(outlier_valid << 76) | (outlier_position << 64) | outlier_data:020x}")
        self.group_count += 1
        return len(beats)

    def build(self):
        self.params[0] = self.slice_index
        self.params[1] = len(LAYERS)
        total_beats = 0
        for number, layer in enumerate(LAYERS):
            blocks = layer["columns"] // TOTAL_LANES
            entries, valid = self.make_list(blocks)
            table_count = self.load_tables(layer, blocks, entries)
            zero_token = 1 if number == 0 else None
            for group in range(layer["groups"]):
                total_beats += self.run_group(layer, blocks, entries, zero_token if group == 2 else None)
            base = 8 + 8 * number
            self.params[base:base + 5] = [blocks, layer["ocount"], layer["groups"], valid, table_count]
            if number == 0:
                self.params[2] = self.write_back(blocks)
        self.params[3] = total_beats
        self.params[4] = self.group_count

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "params.hex").write_text("".join(f"{word:08x}\n" for word in self.params))
        (folder / "rtable.hex").write_text("".join(f"{entry:04x}\n" for entry in arith.RECIPROCAL_TABLE))
        for name, lines in self.files.items():
            (folder / f"{name}.hex").write_text("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser(description="Write the slice smoke bench vectors.")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--slice-index", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    vectors = Vectors(arguments.slice_index, arguments.seed)
    vectors.build()
    vectors.write(arguments.folder)


if __name__ == "__main__":
    main()
