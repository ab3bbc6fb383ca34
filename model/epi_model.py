from dataclasses import dataclass, field

from . import epi_arith as arith

# SIZING
SLICES = 4
TOKENS_PER_GROUP = 4
OUTLIERS = 8
BLOCK_ADDRESSES = 256                       # column word and weight SRAM depth per lane
STAT_CHANNELS = 4096
LISTS = 128
EXPONENT_BEAT_CHANNELS = 16

# COLUMN WORD FIELDS
FACTOR_MASK = 0xFFFF
EXPONENT_LSB = 16
EXCLUDE_BIT = 24

# TABLE ADDRESS MAP
COLUMN_BASE = 0x0000
COLUMN_LAST = 0x03FF
WEIGHT_BASE = 0x1000
WEIGHT_LAST = 0x1FFF
STAT_BASE = 0x2000
STAT_LAST = 0x23FF
LIST_BASE = 0x3000
LIST_LAST = 0x307F
EMPTY_POSITION = 0x8000
LIST_CHANNEL_MASK = 0xFFF


def channel_place(channel, lanes=4):
    """Column block, slice and lane within the slice of a channel.

    Channel c lies on lane j = c mod L of block c div L, with L = 4 x LANES,
    and lane j of the block is lane j mod LANES of slice j div LANES.
    Foyaite-EPI interface, Lane counts.
    """
    total_lanes = SLICES * lanes
    block, lane = divmod(channel, total_lanes)
    return block, lane // lanes, lane % lanes


def stat_place(channel, lanes=4):
    """Statistics SRAM, row within a bank and entry of a channel.

    The SRAM beneath a channel's slice holds it. A row holds two column blocks of
    the slice's lanes, block m in entries 4 (m mod 2) to 4 (m mod 2) + LANES - 1.
    Channels beyond the column memories have no entry (None).
    """
    block, sram, lane = channel_place(channel, lanes)
    if block >= BLOCK_ADDRESSES:
        return None
    return sram, block // 2, 4 * (block % 2) + lane


def stat_units(word, lanes=4):
    """Statistics SRAMs that weight-maxima word w (channels 8w to 8w + 7) writes.

    Two words that share an SRAM in consecutive cycles are paced (Foyaite-EPI
    interface, Weight-maxima pace).
    """
    places = (stat_place(8 * word + position, lanes) for position in range(8))
    return {place[0] for place in places if place is not None}


def field16(word, position):
    return (word >> (16 * position)) & 0xFFFF


def pack(values, width):
    """Pack values into one integer, element i in bits [width*i + width-1 : width*i]."""
    word = 0
    mask = (1 << width) - 1
    for index, value in enumerate(values):
        word |= (value & mask) << (width * index)
    return word


@dataclass
class LayerConfig:
    """Configuration copied at start, named after the registers COLUMNS to ALPHA.

    columns is the layer width N, outliers the input outlier count K,
    layer the outlier list index and bank the statistics bank.
    """
    columns: int
    tokens: int
    outliers: int = 0
    layer: int = 0
    bank: int = 0
    alpha: int = 0

    ALIASES = {"N": "columns", "ocount": "outliers"}

    @classmethod
    def make(cls, config):
        """Accept a LayerConfig or a mapping with the field names (N and ocount also taken)."""
        if isinstance(config, cls):
            return config
        fields = {cls.ALIASES.get(key, key): value for key, value in dict(config).items()}
        return cls(**fields)


@dataclass
class LayerResult:
    """Everything a layer sends, each list in port order.

    results holds (south_result_data, south_scale) per result beat,
    outliers the south_outlier_data beats, exponent_beats the
    west_sexp_data beats and exponents the exponent of channels 0 to N - 1.
    """
    results: list = field(default_factory=list)
    outliers: list = field(default_factory=list)
    exponent_beats: list = field(default_factory=list)
    exponents: list = field(default_factory=list)


class EpilogueModel:
    """Block-level reference model of Foyaite-EPI.

    Follows the Foyaite-EPI specification (Data order, Arithmetic, Layer
    sequence) and the Foyaite-EPI interface (Table address map,
    Activation stream, Exponent stream, South). The model is untimed: it
    gives the content and order of every beat, not the cycles.
    A layer's exponents are computed at its end from its own settings and
    bank, so table words, configuration writes and starts that come later
    never change a stream, however long the loader holds it.
    SRAM contents start at zero here. Note that a zero outlier list entry
    names channel 0, so every list that a layer uses must be loaded.
    """

    def __init__(self, lanes=4):
        if not 2 <= lanes <= 4:
            raise ValueError("LANES must be 2 to 4")
        self.lanes = lanes
        self.total_lanes = SLICES * lanes
        self.max_columns = min(STAT_CHANNELS, BLOCK_ADDRESSES * self.total_lanes)

        # PERSISTENT STATE
        self.column_words = [0] * self.max_columns
        self.outlier_weights = [[0] * OUTLIERS for _ in range(self.max_columns)]
        self.weight_maxima = [[0] * STAT_CHANNELS for _ in range(2)]
        self.activation_maxima = [[0] * STAT_CHANNELS for _ in range(2)]
        self.outlier_lists = [[0] * OUTLIERS for _ in range(LISTS)]

    # TABLE LOAD

    def load_table(self, address, data):
        """Write one west table word; words outside the address map are dropped.

        Foyaite-EPI interface, Table address map.
        """
        if COLUMN_BASE <= address <= COLUMN_LAST:
            # lanes at and above LANES have no column and their bits are ignored
            slice_index = (address >> 8) & 0x3
            block = address & 0xFF
            for lane in range(self.lanes):
                column = self.total_lanes * block + self.lanes * slice_index + lane
                self.column_words[column] = (data >> (32 * lane)) & 0xFFFFFFFF

        elif WEIGHT_BASE <= address <= WEIGHT_LAST:
            lane = (address >> 8) & 0xF
            block = address & 0xFF
            if lane >= self.total_lanes:
                return
            column = self.total_lanes * block + lane
            self.outlier_weights[column] = [field16(data, position) for position in range(OUTLIERS)]

        elif STAT_BASE <= address <= STAT_LAST:
            # weight maxima as they are before the loader folds the exponents into the weights
            bank = (address >> 9) & 0x1
            word = address & 0x1FF
            for position in range(8):
                channel = 8 * word + position
                if stat_place(channel, self.lanes) is None:
                    continue
                self.weight_maxima[bank][channel] = field16(data, position)
                self.activation_maxima[bank][channel] = 0

        elif LIST_BASE <= address <= LIST_LAST:
            index = address & 0x7F
            self.outlier_lists[index] = [field16(data, position) for position in range(OUTLIERS)]

    def read_stat(self, bank, channel):
        """STAT_DATA for one entry: weight maximum in [15:0], activation maximum in [31:16]."""
        if stat_place(channel, self.lanes) is None:
            return 0
        return self.weight_maxima[bank][channel] | (self.activation_maxima[bank][channel] << 16)

    # COLUMN WORD FIELDS

    def factor(self, column):
        return self.column_words[column] & FACTOR_MASK

    def column_exponent(self, column):
        return arith.to_signed(self.column_words[column] >> EXPONENT_LSB, 8)

    def excluded(self, column):
        return bool((self.column_words[column] >> EXCLUDE_BIT) & 1)

    def listed_channels(self, index):
        """Channels of outlier list index by position, None for an empty position.

        A channel takes bits [11:0] of its entry, bit 15 marks an empty position
        and bits [14:12] are ignored. OUTLIERS plays no part here.
        """
        return [None if entry & EMPTY_POSITION else entry & LIST_CHANNEL_MASK
                for entry in self.outlier_lists[index]]

    # LAYER

    def check_config(self, config):
        """Raise ValueError for a configuration that start refuses.

        Foyaite-EPI interface, Registers. State and bank conflicts are timing and are not modelled.
        """
        step = 2 * self.total_lanes
        if config.columns % step or not step <= config.columns <= self.max_columns:
            raise ValueError(f"N = {config.columns} is not a multiple of {step} in {step}..{self.max_columns}")
        if config.tokens <= 0 or config.tokens % TOKENS_PER_GROUP:
            raise ValueError(f"TOKENS = {config.tokens} is not a positive multiple of 4")
        if not 0 <= config.outliers <= OUTLIERS:
            raise ValueError(f"OUTLIERS = {config.outliers} is above 8")
        if not 0 <= config.layer < LISTS or config.bank not in (0, 1) or not 0 <= config.alpha < 512:
            raise ValueError("LAYER, BANK or ALPHA outside its field")

    def run_layer(self, config, activations, input_scales, psums):
        """Run one layer from start to the end of the exponent write-back.

        activations[t] holds the eight BF16 outlier activations of token t,
        input_scales[t] its BF16 input scale and psums[t][c] the INT32
        partial sum of token t and column c. Returns a LayerResult.
        """
        config = LayerConfig.make(config)
        self.check_config(config)
        if len(activations) != config.tokens or len(input_scales) != config.tokens or len(psums) != config.tokens:
            raise ValueError("one entry per token is needed")
        if any(len(row) != config.columns for row in psums):
            raise ValueError("one partial sum per column is needed")

        listed = self.listed_channels(config.layer)
        result = LayerResult()
        for group in range(config.tokens // TOKENS_PER_GROUP):
            first = TOKENS_PER_GROUP * group
            tokens = range(first, first + TOKENS_PER_GROUP)
            beats, outlier_beats = self.run_group(
                config, listed, group == 0,
                [activations[t] for t in tokens],
                [input_scales[t] for t in tokens],
                [psums[t] for t in tokens])
            result.results.extend(beats)
            result.outliers.extend(outlier_beats)

        result.exponents = self.end_layer(config, listed)
        result.exponent_beats = self.exponent_stream(result.exponents)
        return result

    def run_group(self, config, listed, first_group, activations, input_scales, psums):
        """One group of four tokens: lane values, maxima, tracking, quantization and output beats.

        Foyaite-EPI specification, Data order and Arithmetic.
        """
        columns = config.columns
        listed_set = {channel for channel in listed if channel is not None}

        # LANE VALUES AND SMOOTHING
        values = []
        smoothed = []
        for token in range(TOKENS_PER_GROUP):
            token_values = []
            token_smoothed = []
            for column in range(columns):
                v = arith.lane_value(
                    psums[token][column], self.factor(column), input_scales[token],
                    activations[token], self.outlier_weights[column],
                    config.outliers, self.excluded(column))
                token_values.append(v)
                token_smoothed.append(arith.smooth(v, self.column_exponent(column)))
            values.append(token_values)
            smoothed.append(token_smoothed)

        # CHANNEL STATISTICS
        tracked = self.activation_maxima[config.bank]
        for column in range(columns):
            maximum = arith.column_maximum([values[t][column] for t in range(TOKENS_PER_GROUP)],
                                           self.excluded(column))
            if first_group:
                tracked[column] = maximum
            else:
                tracked[column] = max(tracked[column], maximum)

        # TOKEN SCALE
        skip = [self.excluded(column) or column in listed_set for column in range(columns)]
        reciprocals = []
        scales = []
        for token in range(TOKENS_PER_GROUP):
            maximum = arith.token_maximum(smoothed[token], skip)
            reciprocals.append(arith.reciprocal(maximum))
            scales.append(arith.scale(maximum))

        # RESULT BEATS IN NORTH ORDER
        beats = []
        for block in range(columns // self.total_lanes):
            for token in range(TOKENS_PER_GROUP):
                codes = []
                for lane in range(self.total_lanes):
                    column = self.total_lanes * block + lane
                    if skip[column]:
                        codes.append(0)
                    else:
                        codes.append(arith.quantize(smoothed[token][column], reciprocals[token]))
                beats.append((pack(codes, 8), scales[token]))

        # OUTLIER BEATS
        outlier_beats = []
        if listed_set:
            for token in range(TOKENS_PER_GROUP):
                row = [smoothed[token][channel] if channel is not None and channel < columns else 0
                       for channel in listed]
                outlier_beats.append(pack(row, 16))

        return beats, outlier_beats

    def end_layer(self, config, listed):
        """Exponents of channels 0 to N - 1 from bank BANK, written into the column words.

        Foyaite-EPI specification, Arithmetic, Smoothing exponents, and Layer sequence.
        """
        listed_set = {channel for channel in listed if channel is not None}
        exponents = []
        for channel in range(config.columns):
            e = arith.exponent(self.activation_maxima[config.bank][channel],
                               self.weight_maxima[config.bank][channel],
                               config.alpha, channel in listed_set)
            exponents.append(e)
            kept = self.column_words[channel] & ~(0xFF << EXPONENT_LSB)
            self.column_words[channel] = kept | ((e & 0xFF) << EXPONENT_LSB)
        return exponents

    @staticmethod
    def exponent_stream(exponents):
        """west_sexp_data beats, channel 16k + i in bits [8i+7:8i] of beat k.

        A layer gives ceil(N/16) beats at every lane count. At LANES = 3 a layer whose N is an
        odd multiple of 24 ends on a beat with zeros in bits [127:64].
        """
        return [pack(exponents[start:start + EXPONENT_BEAT_CHANNELS], 8)
                for start in range(0, len(exponents), EXPONENT_BEAT_CHANNELS)]

    # STIMULUS

    def north_beats(self, psums):
        """north_psum_data beats of a layer in array order, lane j in bits [32j+31:32j]."""
        beats = []
        columns = len(psums[0])
        for first in range(0, len(psums), TOKENS_PER_GROUP):
            for block in range(columns // self.total_lanes):
                for token in range(first, first + TOKENS_PER_GROUP):
                    lanes = psums[token][self.total_lanes * block:self.total_lanes * (block + 1)]
                    beats.append(pack(lanes, 32))
        return beats

    @staticmethod
    def activation_beats(activations, input_scales):
        """west_oact_data beats: per group the four tokens' outlier activations, then the input scales."""
        beats = []
        for first in range(0, len(activations), TOKENS_PER_GROUP):
            tokens = range(first, first + TOKENS_PER_GROUP)
            beats.extend(pack(activations[t], 16) for t in tokens)
            beats.append(pack([input_scales[t] for t in tokens], 16))
        return beats
