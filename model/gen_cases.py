"""Generates the layer cases of the top-level testbench into tests/cases/.

Each case is a folder with, for every layer k, the files layerk_cfg.hex,
layerk_tbl.hex, layerk_act.hex, layerk_res.hex, layerk_olo.hex,
layerk_sexp.hex, layerk_stat.hex and, for small layers, layerk_psum.hex.
Expected outputs come from the block model. Large layers take their partial
sums from a hash that the testbench computes in the same way.

Run from the repository root: python3 model/gen_cases.py
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import epi_arith as arith  # noqa: E402
from model.epi_model import EpilogueModel, pack  # noqa: E402

CASES = ROOT / "tests" / "cases"
LANES = 16
EMPTY = 0x8000
MASK32 = 0xFFFFFFFF

# CONFIGURATION WORDS (order read by the testbench)
CFG_FIELDS = ["columns", "tokens", "outliers", "layer", "bank", "alpha", "psum_file", "psum_seed",
              "tables", "activations", "results", "outlier_beats", "exponent_beats", "stats"]


# PARTIAL SUM HASH

def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def psum_hash(seed, beat, lane):
    x = mix32(seed ^ (((beat * LANES + lane) * 0x9E3779B1) & MASK32))
    y = mix32(x ^ 0x5BD1E995)
    shift = (y & 3) + ((y >> 2) & 1)
    return arith.to_signed(x, 32) >> shift


def hashed_psums(seed, columns, tokens):
    """psums[t][c] in the order the array sends them: group, block, token."""
    psums = [[0] * columns for _ in range(tokens)]
    per_group = columns // 4
    for group in range(tokens // 4):
        for block in range(columns // LANES):
            for token in range(4):
                beat = group * per_group + 4 * block + token
                for lane in range(LANES):
                    psums[4 * group + token][LANES * block + lane] = psum_hash(seed, beat, lane)
    return psums


# VALUES

def bf16(rng, low, high, negative=0.5, zero=0.0):
    """A random normal BF16 with a biased exponent in [low, high]."""
    if rng.random() < zero:
        return 0
    sign = 1 if rng.random() < negative else 0
    return (sign << 15) | (rng.randint(low, high) << 7) | rng.randint(0, 127)


def column_word(factor, exponent=0, exclude=False):
    return (factor & 0xFFFF) | ((exponent & 0xFF) << 16) | (int(exclude) << 24)


class Layer:
    """One layer's configuration, table words and stimulus."""

    def __init__(self, columns, tokens, outliers=8, layer=0, bank=0, alpha=128, seed=1):
        self.cfg = dict(columns=columns, tokens=tokens, outliers=outliers, layer=layer, bank=bank, alpha=alpha)
        self.rng = random.Random(seed)
        self.seed = seed
        self.tables = []
        self.activations = []
        self.scales = []
        self.psums = None
        self.psum_file = False
        self.stat_channels = []
        self.fold = False

    # TABLE WORDS

    def column_words(self, words, slices=range(4), blocks=None):
        for block in blocks if blocks is not None else range(len(words) // LANES):
            for slice_index in slices:
                first = LANES * block + 4 * slice_index
                self.tables.append(((slice_index << 8) | block, pack(words[first:first + 4], 32)))

    def weights(self, rows):
        for column, row in enumerate(rows):
            block, lane = divmod(column, LANES)
            self.tables.append((0x1000 | (lane << 8) | block, pack(row, 16)))

    def weight_maxima(self, maxima, bank=None):
        bank = self.cfg["bank"] if bank is None else bank
        for word in range(len(maxima) // 8):
            self.tables.append((0x2000 | (bank << 9) | word, pack(maxima[8 * word:8 * word + 8], 16)))

    def outlier_list(self, index, channels):
        entries = list(channels) + [EMPTY] * (8 - len(channels))
        self.tables.append((0x3000 | index, pack(entries, 16)))

    def junk(self, count):
        """Words outside the address map, which the block takes and drops."""
        ranges = [(0x0400, 0x0FFF), (0x2400, 0x2FFF), (0x3080, 0x3FFF), (0x4000, 0xFFFF)]
        for _ in range(count):
            low, high = self.rng.choice(ranges)
            self.tables.append((self.rng.randint(low, high), self.rng.getrandbits(128)))

    # DEFAULT CONTENT

    def random_columns(self, exclude=0.02, exponent_range=1):
        rng = self.rng
        return [column_word(bf16(rng, 111, 113, zero=0.01), rng.randint(-exponent_range, exponent_range),
                            rng.random() < exclude)
                for _ in range(self.cfg["columns"])]

    def random_weights(self):
        rng = self.rng
        return [[bf16(rng, 124, 131, zero=0.05) for _ in range(8)] for _ in range(self.cfg["columns"])]

    def random_maxima(self):
        rng = self.rng
        return [bf16(rng, 110, 135, negative=0.1, zero=0.02) for _ in range(self.cfg["columns"])]

    def random_stimulus(self, hashed=True):
        rng = self.rng
        tokens = self.cfg["tokens"]
        self.activations = [[bf16(rng, 118, 134, zero=0.05) for _ in range(8)] for _ in range(tokens)]
        self.scales = [bf16(rng, 118, 126, negative=0.0) for _ in range(tokens)]
        if hashed:
            self.psums = hashed_psums(self.seed, self.cfg["columns"], tokens)
        else:
            self.psum_file = True
            self.psums = [[psum_hash(self.seed, t, c) for c in range(self.cfg["columns"])] for t in range(tokens)]

    def full_tables(self, listed, junk=0, shuffle=False):
        """Every table the layer reads: column words, weights, maxima of its bank and its list."""
        self.column_words(self.random_columns())
        if self.cfg["outliers"]:
            self.weights(self.random_weights())
        self.weight_maxima(self.random_maxima())
        self.outlier_list(self.cfg["layer"], listed)
        self.junk(junk)
        if shuffle:
            self.rng.shuffle(self.tables)

    def stats_to_check(self, count=12):
        columns = self.cfg["columns"]
        picks = {0, columns - 1} | {self.rng.randrange(columns) for _ in range(count)}
        self.stat_channels = sorted(picks)


# OUTPUT

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def fold_exponents(tables, exponents):
    """Column words with the exponent fields that the loader returns after folding them into the weights."""
    folded = []
    for address, data in tables:
        if address <= 0x03FF:
            slice_index = (address >> 8) & 0x3
            block = address & 0xFF
            for lane in range(4):
                column = LANES * block + 4 * slice_index + lane
                if column < len(exponents):
                    data &= ~(0xFF << (32 * lane + 16))
                    data |= (exponents[column] & 0xFF) << (32 * lane + 16)
        folded.append((address, data))
    return folded


def write_case(name, layers):
    """Runs the layers through one model in order, writes the case folder and returns the results."""
    model = EpilogueModel()
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("layer*_*.hex"):
        old.unlink()
    results = []
    for index, layer in enumerate(layers):
        if layer.fold:
            layer.tables = fold_exponents(layer.tables, results[-1].exponents)
        for address, data in layer.tables:
            model.load_table(address, data)
        result = model.run_layer(layer.cfg, layer.activations, layer.scales, layer.psums)
        results.append(result)
        north = model.north_beats(layer.psums)
        activation_beats = model.activation_beats(layer.activations, layer.scales)
        stats = [(layer.cfg["bank"] << 12 | channel, model.read_stat(layer.cfg["bank"], channel))
                 for channel in layer.stat_channels]
        if not layer.psum_file:
            for beat in (0, len(north) // 2, len(north) - 1):
                assert north[beat] == pack([psum_hash(layer.seed, beat, lane) for lane in range(LANES)], 32)

        counts = dict(layer.cfg, psum_file=int(layer.psum_file), psum_seed=layer.seed & MASK32,
                      tables=len(layer.tables), activations=len(activation_beats),
                      results=len(result.results), outlier_beats=len(result.outliers),
                      exponent_beats=len(result.exponent_beats), stats=len(stats))
        prefix = folder / f"layer{index}_"
        Path(f"{prefix}cfg.hex").write_text(hex_lines([counts[key] & MASK32 for key in CFG_FIELDS], 8))
        files = {
            "tbl": hex_lines([(address << 128) | data for address, data in layer.tables], 36),
            "act": hex_lines(activation_beats, 32),
            "res": hex_lines([(scale << 128) | data for data, scale in result.results], 36),
            "olo": hex_lines(result.outliers, 32),
            "sexp": hex_lines(result.exponent_beats, 32),
            "stat": hex_lines([(entry << 32) | value for entry, value in stats], 12),
        }
        if layer.psum_file:
            files["psum"] = hex_lines(north, 128)
        for kind, text in files.items():
            if text:
                Path(f"{prefix}{kind}.hex").write_text(text)
        print(f"{name} layer {index}: N {layer.cfg['columns']} tokens {layer.cfg['tokens']} "
              f"tables {len(layer.tables)} results {len(result.results)} outliers {len(result.outliers)} "
              f"exponents {len(result.exponent_beats)}")
    return results


def distinct_channels(rng, columns, count):
    return rng.sample(range(columns), count)


def plain_layer(columns, tokens, outliers=8, layer=0, bank=0, alpha=128, seed=1, listed=4, hashed=True,
                junk=0, shuffle=False):
    """A layer with random tables, a list of `listed` channels and random stimulus."""
    item = Layer(columns, tokens, outliers, layer, bank, alpha, seed)
    item.full_tables(distinct_channels(item.rng, columns, listed), junk, shuffle)
    item.random_stimulus(hashed)
    item.stats_to_check()
    return item


# CASES

def case_layers():
    """Three layers: banks 0, 1, 0, with tables partly kept from the layers before."""
    first = Layer(64, 12, outliers=3, layer=5, bank=0, alpha=128, seed=11)
    first.full_tables([7, 30], junk=6, shuffle=True)
    first.random_stimulus(hashed=False)
    first.stats_to_check()

    second = Layer(64, 8, outliers=8, layer=9, bank=1, alpha=200, seed=12)
    second.column_words(second.random_columns(), slices=range(2))
    second.weights(second.random_weights())
    second.weight_maxima(second.random_maxima())
    second.outlier_list(9, distinct_channels(second.rng, 64, 8))
    second.junk(4)
    second.random_stimulus(hashed=False)
    second.stats_to_check()

    third = Layer(32, 8, outliers=2, layer=5, bank=0, alpha=64, seed=13)
    third.column_words(third.random_columns(), blocks=[1])
    third.random_stimulus(hashed=False)
    third.stats_to_check()
    return [first, second, third]


def case_outliers():
    none = Layer(64, 8, outliers=0, layer=0, bank=0, alpha=128, seed=21)
    none.full_tables([])
    none.random_stimulus(hashed=False)
    none.scales[5] = 0x0000                          # zero scale without side terms gives zero
    none.scales[6] = 0x0001                          # subnormal scale counts as zero

    full = plain_layer(32, 8, outliers=8, layer=1, bank=1, alpha=96, seed=22, listed=8, hashed=False)

    partial = Layer(96, 4, outliers=5, layer=2, bank=0, alpha=160, seed=23)
    channels = distinct_channels(partial.rng, 96, 3)
    entries = [EMPTY, channels[0], EMPTY, EMPTY, channels[1], EMPTY, channels[2], EMPTY]
    partial.column_words(partial.random_columns())
    partial.weights(partial.random_weights())
    partial.weight_maxima(partial.random_maxima())
    partial.tables.append((0x3000 | 2, pack(entries, 16)))
    partial.random_stimulus(hashed=False)
    return [none, full, partial] + case_outlier_counts()


def case_outlier_counts():
    """K = 8 with a list of two channels, then K = 2 with six, both lists with empty positions.

    Empty positions carry channel bits, and used ones bits [14:12], which must not
    matter. Channel 0 has the largest values of the first layer, so a list that
    took it in would change every scale.
    """
    eight = Layer(64, 8, outliers=8, layer=40, bank=1, alpha=128, seed=24)
    words = eight.random_columns(exclude=0.0)
    words[0] = column_word(0x3D00)
    eight.column_words(words)
    eight.weights(eight.random_weights())
    eight.weight_maxima(eight.random_maxima())
    entries = [EMPTY, 0x8000 | 33, 0x7000 | 17, EMPTY | 0x7FFF, EMPTY, 0x1000 | 50, 0x8000 | 1, EMPTY]
    eight.tables.append((0x3000 | 40, pack(entries, 16)))
    eight.random_stimulus(hashed=False)
    eight.stats_to_check(6)

    two = Layer(96, 8, outliers=2, layer=41, bank=0, alpha=96, seed=25)
    two.column_words(two.random_columns(exclude=0.0))
    two.weights(two.random_weights())
    two.weight_maxima(two.random_maxima())
    entries = [5, EMPTY, 0x2000 | 90, 60, 0x8000 | 7, 2, 33, 0]
    two.tables.append((0x3000 | 41, pack(entries, 16)))
    two.random_stimulus(hashed=False)
    two.stats_to_check(6)
    return [eight, two]


def case_boundary():
    """Special values at N = 32, N = 4096 with list 127, then special values spread over every lane."""
    rng = random.Random(31)
    columns = 32
    item = Layer(columns, 12, outliers=8, layer=126, bank=0, alpha=256, seed=31)
    words = item.random_columns(exclude=0.0)
    specials = {
        0: column_word(0x7F80),                      # infinite factor
        1: column_word(0x7FC1),                      # NaN factor
        2: column_word(0x0000),                      # zero factor
        3: column_word(0x7F00, 0),                   # large factor, saturating sums
        4: column_word(0x0080, 0),                   # smallest normal factor, flushed results
        5: column_word(0x3F80, 0, exclude=True),     # excluded column
        6: column_word(0x3F80, 127),                 # exponent that flushes
        7: column_word(0x3F80, -127),                # exponent that saturates
        8: column_word(0x0001, 0),                   # subnormal factor counts as zero
        9: column_word(0xBF80, -3),                  # negative factor
        10: column_word(0x8000, 0),                  # negative zero factor
        11: column_word(0x4780, -1) | (0x7F << 25),  # unused bits set
    }
    for column, word in specials.items():
        words[column] = word
    item.column_words(words)

    weights = item.random_weights()
    weights[12][3] = 0x7FC5                          # NaN weight
    weights[13][7] = 0xFF80                          # infinite weight at the last position
    weights[14] = [0x0001] * 8                       # subnormal weights
    weights[15] = [0x7F7F] * 8                       # largest weights
    item.weights(weights)

    maxima = item.random_maxima()
    maxima[0] = 0x7F80                               # exponent 255 gives e = 0
    maxima[1] = 0x0000                               # zero weight maximum
    maxima[2] = 0xC2F0                               # sign ignored
    maxima[3] = 0x0080
    maxima[4] = 0x7F7F
    item.weight_maxima(maxima)
    item.outlier_list(126, [5, 7, 3, 31])

    tokens = item.cfg["tokens"]
    item.activations = [[bf16(rng, 118, 134, zero=0.05) for _ in range(8)] for _ in range(tokens)]
    item.scales = [bf16(rng, 118, 126, negative=0.0) for _ in range(tokens)]
    item.psums = [[psum_hash(31, t, c) for c in range(columns)] for t in range(tokens)]
    item.psum_file = True
    item.activations[1][0] = 0x7F80                  # token 1: infinite activation, all NaN
    item.psums[2] = [0] * columns                    # token 2: zero row
    item.activations[2] = [0] * 8
    item.scales[3] = 0x0000                          # token 3: zero scale
    item.scales[4] = 0x7F80                          # token 4: infinite scale
    item.activations[5] = [0x7F7F] * 8               # token 5: largest activations
    item.activations[6] = [0x0001] * 8               # token 6: subnormal activations
    item.psums[7] = [-(1 << 31), (1 << 31) - 1, -1, 1] * (columns // 4)
    item.scales[8] = 0x7F7F                          # token 8: largest scale
    item.psums[9] = [(1 << 31) - 1] * columns
    item.activations[9] = [0] * 8
    item.scales[10] = 0x0080                         # token 10: smallest normal scale
    item.activations[11][7] = 0x7FC0                 # NaN at the last position
    item.stats_to_check(20)

    wide = Layer(4096, 4, outliers=0, layer=127, bank=1, alpha=0, seed=32)
    wide.column_words(wide.random_columns(exponent_range=6))
    wide_maxima = wide.random_maxima()
    wide_maxima[4095] = 0x7F80
    wide.weight_maxima(wide_maxima)
    wide.outlier_list(127, [4095, 0, 2048, 17, EMPTY, 1000, 0xFC0, 0x7FF])
    wide.random_stimulus(hashed=True)
    wide.stats_to_check(8)
    return [item, wide, case_specials(), case_smoothing(), case_cancellation(), case_ties()]


def case_specials():
    """Infinity and NaN at every outlier position in every lane, a zero scale and zero partial sums."""
    columns = 256
    item = Layer(columns, 12, outliers=8, layer=120, bank=0, alpha=128, seed=33)
    rng = item.rng
    item.column_words(item.random_columns(exclude=0.0))
    weights = item.random_weights()
    for column in range(columns // 2, columns):
        block, lane = divmod(column, LANES)
        weights[column][(block + lane) % 8] = 0x7F80 if column % 2 else 0xFFC1
    item.weights(weights)
    item.weight_maxima(item.random_maxima())
    item.outlier_list(120, [3, 100, 250, 17])
    item.random_stimulus(hashed=False)
    for token in range(8):
        item.activations[token][token] = 0xFF80 if token % 2 else 0x7FD3
    item.scales[8] = 0x0000                          # side terms alone
    item.psums[9] = [0] * columns                    # zero main term beside inexact side terms
    item.psums[10] = [rng.choice([-3, -2, -1, 1, 2, 3]) for _ in range(columns)]
    item.stats_to_check(6)
    return item


def case_smoothing():
    """Column exponents that saturate and flush the smoothed value in every lane."""
    columns = 64
    item = Layer(columns, 8, outliers=4, layer=121, bank=1, alpha=128, seed=34)
    rng = item.rng
    words = item.random_columns(exclude=0.0)
    for column in range(columns):
        block = column // LANES
        exponent = [-127, 127, rng.randint(-40, -20), rng.randint(20, 40)][block]
        words[column] = (words[column] & ~(0xFF << 16)) | ((exponent & 0xFF) << 16)
    item.column_words(words)
    item.weights(item.random_weights())
    item.weight_maxima(item.random_maxima())
    item.outlier_list(121, [])
    item.random_stimulus(hashed=False)
    return item


def case_ties():
    """Side terms that sum to an exact rounding tie (1 + 2^-8), beside main terms that are zero.

    Any sticky bit leaking from a zero main term rounds the tie up, which the outlier beats show.
    """
    columns = 32
    tokens = 8
    item = Layer(columns, tokens, outliers=2, layer=123, bank=1, alpha=128, seed=36)
    rng = item.rng
    words = [column_word(0x0000) for _ in range(LANES)]
    words += [column_word(bf16(rng, 111, 113, negative=0.0)) for _ in range(LANES)]
    item.column_words(words)
    item.weights([[0x3F80, 0x3F80] + [bf16(rng, 124, 131) for _ in range(6)] for _ in range(columns)])
    item.weight_maxima(item.random_maxima())
    item.outlier_list(123, [0, 3, 7, 12, 16, 19, 25, 31])
    item.activations = [[0x3F80, 0x3B80] + [bf16(rng, 118, 134) for _ in range(6)] for _ in range(tokens)]
    item.scales = [bf16(rng, 118, 126, negative=0.0) for _ in range(4)] + [0x0000, 0x0001, 0x0000, 0x8000]
    item.psums = [[rng.choice([-1, 1]) * rng.randint(1 << 20, 1 << 30) for _ in range(columns)]
                  for _ in range(tokens)]
    item.psum_file = True
    item.stats_to_check(4)
    return item


def case_cancellation():
    """Nine terms of nearly equal exponents and random signs, so sums cancel to any width."""
    columns = 64
    tokens = 16
    item = Layer(columns, tokens, outliers=8, layer=122, bank=0, alpha=64, seed=35)
    rng = item.rng

    def near(low, high):
        return (rng.randint(0, 1) << 15) | (rng.randint(low, high) << 7) | rng.randint(0, 127)

    item.column_words([column_word(near(110, 112)) for _ in range(columns)])
    item.weights([[near(126, 128) for _ in range(8)] for _ in range(columns)])
    item.weight_maxima(item.random_maxima())
    item.outlier_list(122, [1, 62])
    item.activations = [[near(127, 128) for _ in range(8)] for _ in range(tokens)]
    item.scales = [0x3F80 | rng.randint(0, 127) for _ in range(tokens)]
    item.psums = [[rng.choice([-1, 1]) * rng.randint(1 << 14, 1 << 19) for _ in range(columns)]
                  for _ in range(tokens)]
    item.psum_file = True
    item.stats_to_check(6)
    return item


def case_credits():
    """Layers of 8 beats, then layers whose activations come late, at N = 32 and above."""
    return [plain_layer(32, 4, outliers=8, layer=50, bank=0, seed=71, listed=2, hashed=False),
            plain_layer(32, 4, outliers=3, layer=51, bank=1, seed=72, listed=8, hashed=False),
            plain_layer(32, 16, outliers=8, layer=52, bank=0, seed=73, listed=3, hashed=False),
            plain_layer(64, 8, outliers=5, layer=53, bank=1, seed=74, listed=1, hashed=False),
            plain_layer(96, 4, outliers=2, layer=54, bank=0, seed=75, listed=4, hashed=False)]


def case_passes():
    """Three passes of one layer on the same data, with the loader folding each pass's exponents.

    The loader returns the exponents in the column words and supplies the weight
    maxima as they are before folding, so every pass must give the same exponents.
    """
    source = Layer(64, 8, outliers=2, layer=60, bank=0, alpha=128, seed=81)
    words = source.random_columns(exclude=0.0, exponent_range=0)
    weights = source.random_weights()
    maxima = source.random_maxima()
    listed = distinct_channels(source.rng, 64, 2)
    source.random_stimulus(hashed=False)
    passes = []
    for index in range(3):
        item = Layer(64, 8, outliers=2, layer=60, bank=index % 2, alpha=128, seed=81)
        item.column_words(words)
        item.weights(weights)
        item.weight_maxima(maxima)
        item.outlier_list(60, listed)
        item.activations = source.activations
        item.scales = source.scales
        item.psums = source.psums
        item.psum_file = True
        item.fold = index > 0
        item.stats_to_check(4)
        passes.append(item)
    return passes


def case_stalled_bank():
    """Weight maxima loaded into the bank whose exponents wait on a stalled stream.

    The first layer's stream must still give the exponents of the bank as it was
    at that layer's end. Words for the other bank come first and must pass.
    """
    first = plain_layer(512, 8, outliers=4, layer=61, bank=1, alpha=128, seed=82, listed=3)

    second = Layer(512, 8, outliers=4, layer=62, bank=1, alpha=160, seed=83)
    second.column_words(second.random_columns())
    second.weight_maxima(second.random_maxima()[:16], bank=0)
    second.weight_maxima([bf16(second.rng, 126, 140, negative=0.1) for _ in range(512)])
    second.weights(second.random_weights())
    second.outlier_list(62, distinct_channels(second.rng, 512, 2))
    second.random_stimulus()
    second.stats_to_check(6)
    return [first, second]


def case_changed_settings():
    """A stream held after 100 of 256 beats while the next layer is configured and started.

    The next layer has another N, TOKENS, OUTLIERS, ALPHA, LAYER and bank, and its
    tables rewrite the first layer's outlier list. They end with a weight-maxima word
    for the held bank, which must wait through that layer and then reach the third
    layer, whose own tables leave that word out.
    """
    first = plain_layer(4096, 4, outliers=0, layer=63, bank=0, alpha=200, seed=84, listed=5)

    second = Layer(1024, 8, outliers=6, layer=64, bank=1, alpha=60, seed=85)
    second.full_tables(distinct_channels(second.rng, 1024, 3))
    second.outlier_list(63, [1, 2, 3, 4, 5, 6, 7, 8])
    second.random_stimulus()
    second.stats_to_check(6)

    third = Layer(64, 8, outliers=2, layer=65, bank=0, alpha=128, seed=86)
    maxima = third.random_maxima()
    second.weight_maxima(maxima[:8], bank=0)
    third.column_words(third.random_columns())
    third.weights(third.random_weights())
    third.tables += [(0x2000 | word, pack(maxima[8 * word:8 * word + 8], 16)) for word in range(1, 8)]
    third.outlier_list(65, [40])
    third.random_stimulus(hashed=False)
    third.stats_to_check(4)
    return [first, second, third]


def case_resets():
    return [plain_layer(64, 16, seed=41 + index, layer=index, bank=index % 2, hashed=index != 4)
            for index in range(5)]


def main():
    write_case("small", [plain_layer(32, 8, outliers=8, layer=3, seed=1, listed=4, hashed=False)])
    write_case("registers", [plain_layer(64, 8, outliers=2, layer=3, seed=2, listed=3, hashed=False)])
    write_case("layers", case_layers())
    write_case("outliers", case_outliers())
    write_case("boundary", case_boundary())
    write_case("resets", case_resets())
    write_case("credits", case_credits())
    streams = write_case("streams", case_passes() + case_stalled_bank() + case_changed_settings())
    assert streams[0].exponents == streams[1].exponents == streams[2].exponents
    assert any(streams[0].exponents)
    write_case("sustain32", [plain_layer(32, 128, seed=51, listed=4)])
    write_case("sustain256", [plain_layer(256, 64, seed=52, listed=6)])
    workload = Layer(4096, 64, outliers=8, layer=0, bank=0, alpha=128, seed=53)
    workload.full_tables([0x555, 0xAAA, 0xF0F, 0x0F0, 0xCCC, 0x333, 0x03F, 0x800])
    workload.random_stimulus()
    workload.stats_to_check()
    write_case("workload", [workload])


if __name__ == "__main__":
    main()
