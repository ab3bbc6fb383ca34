import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.epi_arith import from_float as bf  # noqa: E402
from model.epi_model import EpilogueModel, LayerConfig, channel_place, pack, stat_place, stat_units  # noqa: E402

ONE = 0x3F80
EMPTY = 0x8000
NAN = 0x7FC0


# TABLE HELPERS

def column_word(factor=ONE, exponent=0, exclude=False):
    return factor | ((exponent & 0xFF) << 16) | (int(exclude) << 24)


def load_columns(model, words):
    lanes = model.lanes
    for block in range(len(words) // model.total_lanes):
        for slice_index in range(4):
            first = model.total_lanes * block + lanes * slice_index
            model.load_table((slice_index << 8) | block, pack(words[first:first + lanes], 32))


def load_weights(model, weights):
    for column, row in enumerate(weights):
        block, lane = divmod(column, model.total_lanes)
        model.load_table(0x1000 | (lane << 8) | block, pack(row, 16))


def load_list(model, index, channels):
    entries = list(channels) + [EMPTY] * (8 - len(channels))
    model.load_table(0x3000 | index, pack(entries, 16))


def load_weight_maxima(model, bank, maxima):
    for word in range(len(maxima) // 8):
        model.load_table(0x2000 | (bank << 9) | word, pack(maxima[8 * word:8 * word + 8], 16))


def expected_beats(codes, scales, columns, lanes=16):
    beats = []
    for block in range(columns // lanes):
        for token in range(4):
            beats.append((pack(codes[token][lanes * block:lanes * (block + 1)], 8), scales[token]))
    return beats


def plain_model(columns=32, words=None):
    model = EpilogueModel()
    load_columns(model, words or [column_word()] * columns)
    load_list(model, 0, [])
    return model


# PLAIN LAYER

def test_unit_factors_give_partial_sums():
    # column 31 holds +-127, so every token maximum is 127, r = 1.0 and s = 1.0
    model = plain_model()
    psums = [[c + t - 10 for c in range(31)] + [127 if t % 2 == 0 else -127] for t in range(4)]
    config = {"N": 32, "tokens": 4, "ocount": 0, "layer": 0, "bank": 0, "alpha": 0}
    result = model.run_layer(config, [[0] * 8] * 4, [ONE] * 4, psums)

    assert result.results == expected_beats(psums, [ONE] * 4, 32)
    assert result.outliers == []
    assert result.exponents == [0] * 32
    assert result.exponent_beats == [0, 0]

    # column maxima over the four tokens, before smoothing
    assert model.read_stat(0, 0) >> 16 == bf(10.0)
    assert model.read_stat(0, 20) >> 16 == bf(13.0)
    assert model.read_stat(0, 31) >> 16 == bf(127.0)


def test_result_lanes_follow_north_order():
    model = plain_model()
    psums = [[c + 1 for c in range(31)] + [127] for _ in range(4)]
    result = model.run_layer(LayerConfig(columns=32, tokens=4), [[0] * 8] * 4, [ONE] * 4, psums)

    assert len(result.results) == 8
    second_block_token_two = result.results[6][0]
    assert second_block_token_two & 0xFF == 17        # column 16 in lane 0
    assert (second_block_token_two >> 120) & 0xFF == 127


# SIDE TERM AND INPUT SCALES

def test_side_term_and_input_scales():
    # v = 0.5 x a_t x p + 3.0 x 1.0, with a = 2.0 for token 0 and 4.0 for the others
    model = plain_model(words=[column_word(factor=bf(0.5))] * 32)
    load_weights(model, [[ONE] + [0] * 7] * 32)
    scales = [bf(2.0), bf(4.0), bf(4.0), bf(4.0)]
    activations = [[bf(3.0)] + [bf(1000.0)] * 7] * 4
    psums = [[c for c in range(31)] + [124]] + [[c for c in range(31)] + [62]] * 3
    result = model.run_layer(LayerConfig(columns=32, tokens=4, outliers=1), activations, scales, psums)

    codes = [[c + 3 for c in range(31)] + [127]] + [[2 * c + 3 for c in range(31)] + [127]] * 3
    assert result.results == expected_beats(codes, [ONE] * 4, 32)


# SMOOTHING, EXCLUDE AND OUTLIER LIST

def test_smoothing_exclude_and_listed_channels():
    words = [column_word()] * 32
    words[0] = column_word(exponent=1)
    words[3] = column_word(exclude=True)
    words[4] = column_word(factor=NAN)
    model = plain_model(words=words)
    load_list(model, 5, [31, EMPTY, 7, 4])

    psums = [[c + t - 10 for c in range(30)] + [-127, 100] for t in range(4)]
    result = model.run_layer(LayerConfig(columns=32, tokens=4, layer=5), [[0] * 8] * 4, [ONE] * 4, psums)

    codes = [list(row) for row in psums]
    for t in range(4):
        codes[t][3] = 0                               # excluded
        codes[t][4] = 0                               # NaN and listed
        codes[t][7] = 0                               # listed
        codes[t][31] = 0                              # listed
    # column 0 is halved: -5, -4.5, -4, -3.5 round to -5, -4, -4, -4
    codes[0][0], codes[1][0], codes[2][0], codes[3][0] = -5, -4, -4, -4
    assert result.results == expected_beats(codes, [ONE] * 4, 32)

    assert result.outliers == [pack([bf(100.0), 0, bf(float(t - 3)), NAN, 0, 0, 0, 0], 16) for t in range(4)]

    # the column maximum is taken before smoothing, NaN and excluded count as zero
    assert model.read_stat(0, 0) >> 16 == bf(10.0)
    assert model.read_stat(0, 3) >> 16 == 0
    assert model.read_stat(0, 4) >> 16 == 0
    assert model.read_stat(0, 31) >> 16 == bf(100.0)


def test_token_maximum_of_zero():
    model = plain_model()
    psums = [[0] * 32 for _ in range(4)]
    result = model.run_layer(LayerConfig(columns=32, tokens=4), [[0] * 8] * 4, [ONE] * 4, psums)
    assert result.results == [(0, 0)] * 8


# EXPONENTS AND WRITE-BACK

def test_exponents_and_next_pass():
    model = plain_model()
    load_list(model, 1, [5])
    maxima = [ONE] * 32
    maxima[1] = bf(4.0)
    maxima[2] = bf(256.0)
    maxima[3] = 0
    load_weight_maxima(model, 1, maxima)
    config = LayerConfig(columns=32, tokens=4, layer=1, bank=1, alpha=128)
    psums = [[16] * 32 for _ in range(4)]

    # X = 16: D = 128 x 512 - 128 x L(W) in units of 2^-15
    first = model.run_layer(config, [[0] * 8] * 4, [ONE] * 4, psums)
    expected = [2] * 32
    expected[1] = 1                                   # D = 2^15
    expected[2] = -2                                  # D = -2^16
    expected[3] = 0                                   # W is zero
    expected[5] = 0                                   # listed
    assert first.exponents == expected
    assert first.exponent_beats == [pack(expected[:16], 8), pack(expected[16:], 8)]
    assert first.exponent_beats[0] & 0xFFFFFFFF == 0x00FE0102
    assert model.column_words[2] == column_word(exponent=-2)
    assert model.column_words[5] == column_word()

    # r = 127/16 = 7.9375 and s = 16/127
    assert first.results[0][1] == 0x3E01
    assert first.results[0][0] & 0xFF == 127
    assert first.outliers == [pack([bf(16.0)] + [0] * 7, 16)] * 4

    # the next pass smooths with the new exponents: v_s = 4, 8, 64, 16 in columns 0 to 3
    second = model.run_layer(config, [[0] * 8] * 4, [ONE] * 4, psums)
    beat = second.results[0]
    assert beat[1] == 0x3F01                          # s = 64/127
    assert [(beat[0] >> (8 * lane)) & 0xFF for lane in range(6)] == [8, 16, 127, 32, 8, 0]


def test_first_group_replaces():
    model = plain_model()
    config = LayerConfig(columns=32, tokens=8)
    psums = [[50] * 32] * 4 + [[20] * 32] * 4
    model.run_layer(config, [[0] * 8] * 8, [ONE] * 8, psums)
    assert model.read_stat(0, 9) >> 16 == bf(50.0)

    model.run_layer(LayerConfig(columns=32, tokens=4), [[0] * 8] * 4, [ONE] * 4, [[20] * 32] * 4)
    assert model.read_stat(0, 9) >> 16 == bf(20.0)


def test_width_leaves_other_channels():
    model = plain_model(columns=64)
    model.run_layer(LayerConfig(columns=64, tokens=4), [[0] * 8] * 4, [ONE] * 4, [[9] * 64] * 4)
    model.run_layer(LayerConfig(columns=32, tokens=4), [[0] * 8] * 4, [ONE] * 4, [[3] * 32] * 4)
    assert model.read_stat(0, 31) >> 16 == bf(3.0)
    assert model.read_stat(0, 32) >> 16 == bf(9.0)


def test_passes_with_folded_exponents_keep_their_exponents():
    # X = 16 and W = 1 at alpha = 0.5 give e = 2 in every pass, since X is taken before
    # smoothing and the loader supplies W before folding
    maxima = [ONE] * 32
    maxima[1] = bf(4.0)
    maxima[2] = bf(0.25)
    config = LayerConfig(columns=32, tokens=4, layer=0, bank=0, alpha=128)
    psums = [[16] * 32 for _ in range(4)]
    model = plain_model()
    exponents = [0] * 32
    passes = []
    for _ in range(3):
        load_columns(model, [column_word(exponent=e) for e in exponents])
        load_weight_maxima(model, 0, maxima)
        result = model.run_layer(config, [[0] * 8] * 4, [ONE] * 4, psums)
        passes.append(result)
        exponents = result.exponents

    expected = [2] * 32
    expected[1] = 1
    expected[2] = 3
    assert [result.exponents for result in passes] == [expected] * 3
    assert passes[1].exponent_beats == passes[0].exponent_beats
    assert model.read_stat(0, 0) >> 16 == bf(16.0)

    # the smoothed values of the later passes are 16 / 2^e and stay the same
    assert passes[1].results == passes[2].results
    assert passes[1].outliers == passes[2].outliers
    assert passes[1].results != passes[0].results


def test_folded_weight_maximum_changes_the_exponent():
    # the same pass with W folded by e = 2 (W = 4) gives e = 1, so the loader's W matters
    model = plain_model()
    load_weight_maxima(model, 0, [bf(4.0)] * 32)
    result = model.run_layer(LayerConfig(columns=32, tokens=4, alpha=128), [[0] * 8] * 4, [ONE] * 4,
                             [[16] * 32 for _ in range(4)])
    assert result.exponents == [1] * 32


def test_outlier_count_and_list_flags_are_independent():
    # K = 8 terms with a list of two channels, then K = 2 with a list of six: the list's own
    # flags select the BF16 outputs, bits [14:12] of an entry are ignored, and channel 0
    # behind an empty entry stays an INT8 channel
    model = plain_model()
    load_weights(model, [[ONE] * 8] * 32)
    model.load_table(0x3000 | 7, pack([EMPTY, 0x8000 | 9, 0x7000 | 17, EMPTY, EMPTY, 0x1000 | 20, EMPTY, EMPTY], 16))
    model.load_table(0x3000 | 8, pack([5, EMPTY, 0x2000 | 6, 7, 0x8000 | 3, 2, 31, 0], 16))
    assert model.listed_channels(7) == [None, None, 17, None, None, 20, None, None]
    assert model.listed_channels(8) == [5, None, 6, 7, None, 2, 31, 0]

    activations = [[ONE] * 8] * 4
    psums = [[64] + [c for c in range(1, 32)] for _ in range(4)]
    first = model.run_layer(LayerConfig(columns=32, tokens=4, outliers=8, layer=7), activations, [ONE] * 4, psums)
    codes = [[min(127, round((p + 8) * 127 / 72)) for p in row] for row in psums]
    for t in range(4):
        codes[t][17] = 0
        codes[t][20] = 0
    assert first.results == expected_beats(codes, [bf(72.0 / 127)] * 4, 32)
    assert first.outliers == [pack([0, 0, bf(25.0), 0, 0, bf(28.0), 0, 0], 16)] * 4

    second = model.run_layer(LayerConfig(columns=32, tokens=4, outliers=2, layer=8), activations, [ONE] * 4, psums)
    listed = [5, 6, 7, 2, 31, 0]
    assert second.outliers == [pack([bf(7.0), 0, bf(8.0), bf(9.0), 0, bf(4.0), bf(33.0), bf(66.0)], 16)] * 4
    assert all((second.results[0][0] >> (8 * c)) & 0xFF == 0 for c in listed if c < 16)


def test_channel_listed_at_two_positions():
    # every used position of a repeated channel carries its value, whatever bits [14:12] hold,
    # while the channel behind an empty flag and a channel beyond N stay zero
    model = plain_model()
    model.load_table(0x3000 | 9, pack([3, 7, 0x8000 | 3, 40, 0x2003, 40, EMPTY, 7], 16))
    psums = [[64] + [c for c in range(1, 32)] for _ in range(4)]
    result = model.run_layer(LayerConfig(columns=32, tokens=4, layer=9), [[0] * 8] * 4, [ONE] * 4, psums)
    assert result.outliers == [pack([bf(3.0), bf(7.0), 0, 0, bf(3.0), 0, 0, bf(7.0)], 16)] * 4
    assert all((result.results[0][0] >> (8 * c)) & 0xFF == 0 for c in (3, 7))


# TABLE MAP

def test_table_map_with_two_lanes():
    model = EpilogueModel(lanes=2)
    assert model.total_lanes == 8

    # slice 3, block 5: columns 8 x 5 + 2 x 3 + i
    model.load_table(0x0305, pack([0x11111111, 0x22222222, 0x33333333, 0x44444444], 32))
    assert model.column_words[46] == 0x11111111
    assert model.column_words[47] == 0x22222222
    assert model.column_words[48] == 0

    # lane 7, block 2: column 23
    model.load_table(0x1702, pack(range(1, 9), 16))
    assert model.outlier_weights[23] == list(range(1, 9))
    model.load_table(0x1902, pack([7] * 8, 16))
    assert all(row == [0] * 8 for row in model.outlier_weights[24:])


def test_layer_with_two_lanes():
    model = EpilogueModel(lanes=2)
    load_columns(model, [column_word()] * 16)
    load_list(model, 0, [])
    psums = [[c - 4 for c in range(15)] + [127] for _ in range(4)]
    result = model.run_layer(LayerConfig(columns=16, tokens=4), [[0] * 8] * 4, [ONE] * 4, psums)
    assert result.results == expected_beats(psums, [ONE] * 4, 16, lanes=8)
    assert result.results[4][0] >> 64 == 0
    assert len(result.exponent_beats) == 1


def test_weight_maxima_clear_activation_maxima():
    model = plain_model()
    model.run_layer(LayerConfig(columns=32, tokens=4, bank=1), [[0] * 8] * 4, [ONE] * 4, [[5] * 32] * 4)
    assert model.read_stat(1, 25) == bf(5.0) << 16

    model.load_table(0x2203, pack(range(0x100, 0x108), 16))
    assert model.read_stat(1, 25) == 0x101
    assert model.read_stat(1, 23) == bf(5.0) << 16


def test_addresses_outside_the_map_are_dropped():
    model = EpilogueModel()
    before = (list(model.column_words), [list(row) for row in model.outlier_lists])
    for address in (0x0400, 0x0FFF, 0x2400, 0x3080, 0x4000, 0xFFFF):
        model.load_table(address, (1 << 128) - 1)
    assert (model.column_words, model.outlier_lists) == before
    assert model.weight_maxima == [[0] * 4096] * 2


# STIMULUS

def test_stimulus_order():
    model = EpilogueModel()
    psums = [[1000 * t + c for c in range(32)] for t in range(4)]
    beats = model.north_beats(psums)
    assert len(beats) == 8
    assert beats[1] & 0xFFFFFFFF == 1000
    assert beats[4] >> 480 == 16 + 15

    beats = model.activation_beats([[t] * 8 for t in range(4)], [ONE, 0, 0, bf(2.0)])
    assert beats[:4] == [pack([t] * 8, 16) for t in range(4)]
    assert beats[4] == ONE | (bf(2.0) << 48)


# REFUSED STARTS

@pytest.mark.parametrize("config", [
    LayerConfig(columns=48, tokens=4),
    LayerConfig(columns=0, tokens=4),
    LayerConfig(columns=4128, tokens=4),
    LayerConfig(columns=32, tokens=6),
    LayerConfig(columns=32, tokens=0),
    LayerConfig(columns=32, tokens=4, outliers=9),
])
def test_refused_configurations(config):
    with pytest.raises(ValueError):
        EpilogueModel().check_config(config)


# STATISTICS PLACES

@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_stat_place_is_the_slice_of_the_column(lanes):
    total_lanes = 4 * lanes
    places = set()
    for slice_index in range(4):
        for block in range(256):
            for lane in range(lanes):
                channel = total_lanes * block + lanes * slice_index + lane
                place = stat_place(channel, lanes)
                assert place == (slice_index, block // 2, 4 * (block % 2) + lane), channel
                places.add(place)
    assert len(places) == 256 * total_lanes
    assert stat_place(256 * total_lanes, lanes) is None


def test_weight_maxima_word_gives_half_rows_to_two_srams():
    for word in range(512):
        places = [stat_place(8 * word + position) for position in range(8)]
        partner = [stat_place(8 * (word ^ 2) + position) for position in range(8)]
        assert len({sram for sram, _, _ in places}) == 2
        for sram in {sram for sram, _, _ in places}:
            mine = [(row, entry) for unit, row, entry in places if unit == sram]
            assert len({row for row, _ in mine}) == 1
            assert sorted(entry for _, entry in mine) in ([0, 1, 2, 3], [4, 5, 6, 7])
        assert {(sram, row) for sram, row, _ in places} == {(sram, row) for sram, row, _ in partner}


def test_stat_entries_end_with_the_column_memories():
    model = EpilogueModel(lanes=2)
    model.load_table(0x2000 | 255, pack([ONE] * 8, 16))
    model.load_table(0x2000 | 256, pack([ONE] * 8, 16))
    assert model.read_stat(0, 8 * 255 + 7) == ONE
    assert model.read_stat(0, 2048) == 0


# LANE COUNTS

@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_channel_place_follows_the_block(lanes):
    total_lanes = 4 * lanes
    for channel in range(0, 4096, 7):
        block, slice_index, lane = channel_place(channel, lanes)
        assert total_lanes * block + lanes * slice_index + lane == channel
        assert slice_index == (channel % total_lanes) // lanes


def test_sixteen_lane_slice_rule_fails_below_four_lanes():
    # the rule (c mod 16) div 4 agrees with the block rule at LANES = 4 only
    for lanes in (2, 3):
        assert any(channel_place(c, lanes)[1] != (c % 16) // 4 for c in range(64))
    assert all(channel_place(c, 4)[1] == (c % 16) // 4 for c in range(4096))


@pytest.mark.parametrize("lanes, units", [
    (4, lambda w: {0, 1} if w % 2 == 0 else {2, 3}),
    (2, lambda w: {0, 1, 2, 3}),
    (3, lambda w: [{0, 1, 2}, {0, 1, 2, 3}, {1, 2, 3}][w % 3]),
])
def test_weight_maxima_word_units(lanes, units):
    words = min(512, 32 * 4 * lanes)
    for word in range(words):
        assert stat_units(word, lanes) == units(word), word
    if lanes < 4:
        assert stat_units(words, lanes) == set()
        assert all(stat_units(word, lanes) & stat_units(word + 1, lanes) for word in range(words - 1))


@pytest.mark.parametrize("lanes", [2, 3])
def test_lanes_beyond_the_slice_are_ignored(lanes):
    model = EpilogueModel(lanes=lanes)
    total_lanes = 4 * lanes

    # column words: lanes at and above LANES of the word have no column
    model.load_table(0x0203, pack([0x100 + lane for lane in range(4)], 32))
    first = total_lanes * 3 + 2 * lanes
    assert model.column_words[first:first + lanes] == [0x100 + lane for lane in range(lanes)]
    assert model.column_words[first + lanes] == 0
    assert sum(1 for word in model.column_words if word) == lanes

    # outlier weights: lane fields from L up are dropped
    for lane in range(total_lanes - 1, 16):
        model.load_table(0x1000 | (lane << 8) | 4, pack([lane + 1] * 8, 16))
    assert model.outlier_weights[total_lanes * 4 + total_lanes - 1] == [total_lanes] * 8
    assert sum(1 for row in model.outlier_weights if any(row)) == 1

    # weight maxima: channels from 256 L up have no entry
    last_word = 32 * total_lanes
    model.load_table(0x2000 | (last_word - 1), pack([ONE] * 8, 16))
    model.load_table(0x2000 | last_word, pack([ONE] * 8, 16))
    assert model.read_stat(0, 256 * total_lanes - 1) == ONE
    assert model.read_stat(0, 256 * total_lanes) == 0


@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_refused_widths(lanes):
    model = EpilogueModel(lanes=lanes)
    total_lanes = 4 * lanes
    widest = min(4096, 256 * total_lanes)
    for columns in (2 * total_lanes, 4 * total_lanes, widest):
        model.check_config(LayerConfig(columns=columns, tokens=4))
    for columns in (0, total_lanes, 3 * total_lanes, 2 * total_lanes - 1, widest + 2 * total_lanes, 4096 + 2 * total_lanes):
        with pytest.raises(ValueError):
            model.check_config(LayerConfig(columns=columns, tokens=4))
    if lanes < 4:
        with pytest.raises(ValueError):
            model.check_config(LayerConfig(columns=4096, tokens=4))


@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_layer_at_each_lane_count(lanes):
    total_lanes = 4 * lanes
    columns = 2 * total_lanes
    model = EpilogueModel(lanes=lanes)
    load_columns(model, [column_word()] * columns)
    load_list(model, 0, [])
    psums = [[c - 4 + t for c in range(columns - 1)] + [127] for t in range(4)]
    result = model.run_layer(LayerConfig(columns=columns, tokens=4), [[0] * 8] * 4, [ONE] * 4, psums)
    assert result.results == expected_beats(psums, [ONE] * 4, columns, lanes=total_lanes)
    assert all(data >> (8 * total_lanes) == 0 for data, _ in result.results)
    assert model.north_beats(psums)[4] == pack(psums[0][total_lanes:], 32)


def test_exponent_stream_at_three_lanes():
    # N = 24 gives one full beat and one with channels 16 to 23 in bits [63:0]; N = 48 gives
    # three full beats, block 1 lanes 0 to 3 in bits [127:96] of the first
    model = EpilogueModel(lanes=3)
    load_columns(model, [column_word()] * 48)
    load_list(model, 0, [])
    load_weight_maxima(model, 0, [bf(0.25)] * 8 + [bf(2.0)] * 8 + [bf(4.0)] * 8 + [ONE] * 24)
    config = LayerConfig(columns=24, tokens=4, alpha=0)
    result = model.run_layer(config, [[0] * 8] * 4, [ONE] * 4, [[16] * 24 for _ in range(4)])
    assert result.exponents == [2] * 8 + [-1] * 8 + [-2] * 8
    assert result.exponent_beats == [pack([2] * 8 + [-1] * 8, 8), pack([-2] * 8, 8)]
    assert result.exponent_beats[1] >> 64 == 0

    result = model.run_layer(LayerConfig(columns=48, tokens=4, alpha=0), [[0] * 8] * 4, [ONE] * 4,
                             [[16] * 48 for _ in range(4)])
    assert len(result.exponent_beats) == 3
    assert (result.exponent_beats[0] >> 96) == pack(result.exponents[12:16], 8)

