#!/usr/bin/env python3
"""Generate tests/cases/lane_vectors.hex, the reference vectors of the lane unit test.

Each vector is one beat of one lane: the inputs of epi_lane and the value and
smoothed value that the arithmetic model gives for them. The file is written
by this script alone and is not edited by hand. Run it from anywhere:

    python3 tests/unit/lane/gen_lane_vectors.py [--seed N] [--random N] [-o FILE]
"""

import argparse
import random
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO))

from model import epi_arith  # noqa: E402

DEFAULT_OUTPUT = REPO / "tests" / "cases" / "lane_vectors.hex"
VECTOR_BITS = 368

POSITIVE_INF = 0x7F80
NEGATIVE_INF = 0xFF80
QUIET_NAN = 0x7FC0
ONE = 0x3F80


# BF16 STIMULUS

def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def random_bf16(rng, low, high, zero_share=0.0):
    """A finite value with a biased exponent in [low, high], or a zero code."""
    if rng.random() < zero_share:
        return bf16(rng.getrandbits(1), 0, rng.getrandbits(7))
    return bf16(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(7))


def random_psum(rng):
    """A partial sum whose magnitude has a uniformly drawn bit length."""
    bits = rng.randint(0, 31)
    value = rng.getrandbits(bits) | (1 << bits) if bits else rng.randint(0, 1)
    if rng.getrandbits(1):
        value = -value
    return max(value, -(1 << 31)) & 0xFFFFFFFF


def signed_byte(value):
    return value & 0xFF


# VECTORS

class Beat:
    def __init__(self, psum=0, factor=ONE, exponent=0, exclude=0, weights=None, scale=ONE,
                 acts=None, ocount=0):
        self.psum = psum & 0xFFFFFFFF
        self.factor = factor
        self.exponent = exponent & 0xFF
        self.exclude = exclude
        self.weights = list(weights) if weights else [0] * 8
        self.scale = scale
        self.acts = list(acts) if acts else [0] * 8
        self.ocount = ocount

    def expected(self):
        value = epi_arith.lane_value(self.psum, self.factor, self.scale, self.acts, self.weights,
                                     self.ocount, self.exclude)
        return value, epi_arith.smooth(value, self.exponent)

    def word(self):
        value, smoothed = self.expected()
        fields = [
            (self.psum, 32),
            (self.factor, 16),
            (self.exponent, 8),
            (self.exclude, 4),
            (pack(self.weights), 128),
            (self.scale, 16),
            (pack(self.acts), 128),
            (self.ocount, 4),
            (value, 16),
            (smoothed, 16),
        ]
        word = 0
        for field, width in fields:
            word = (word << width) | (field & ((1 << width) - 1))
        return word


def pack(words):
    packed = 0
    for position, word in enumerate(words):
        packed |= (word & 0xFFFF) << (16 * position)
    return packed


def typical_beat(rng):
    """Operands in the ranges of a real layer: small factors, unit-sized activations."""
    return Beat(
        psum=random_psum(rng),
        factor=random_bf16(rng, 112, 124),
        exponent=rng.randint(-8, 8),
        weights=[random_bf16(rng, 118, 130, 0.05) for _ in range(8)],
        scale=random_bf16(rng, 118, 128),
        acts=[random_bf16(rng, 122, 134, 0.05) for _ in range(8)],
        ocount=rng.randint(0, 8),
    )


def wide_beat(rng):
    """Every field drawn over its whole range, specials and zero codes included."""
    return Beat(
        psum=rng.getrandbits(32),
        factor=rng.getrandbits(16),
        exponent=rng.getrandbits(8),
        exclude=int(rng.random() < 0.05),
        weights=[rng.getrandbits(16) for _ in range(8)],
        scale=rng.getrandbits(16),
        acts=[rng.getrandbits(16) for _ in range(8)],
        ocount=rng.randint(0, 8),
    )


def spread_beat(rng):
    """Finite operands with exponents over the whole range, for long alignment shifts."""
    return Beat(
        psum=random_psum(rng),
        factor=random_bf16(rng, 1, 254, 0.02),
        exponent=rng.randint(-128, 127),
        weights=[random_bf16(rng, 1, 254, 0.05) for _ in range(8)],
        scale=random_bf16(rng, 1, 254, 0.02),
        acts=[random_bf16(rng, 1, 254, 0.05) for _ in range(8)],
        ocount=rng.randint(0, 8),
    )


def close_beat(rng):
    """All terms within a few binades of each other, so that every term reaches the sum."""
    center = rng.randint(100, 150)
    return Beat(
        psum=random_psum(rng),
        factor=random_bf16(rng, center - 20, center - 10),
        exponent=rng.randint(-20, 20),
        weights=[random_bf16(rng, center - 3, center + 3) for _ in range(8)],
        scale=random_bf16(rng, 127 - 3, 127 + 3),
        acts=[random_bf16(rng, 124, 130) for _ in range(8)],
        ocount=rng.randint(0, 8),
    )


def cancelling_beat(rng):
    """Side terms that cancel the main term exactly or up to a few low bits."""
    psum = rng.randint(1, 255) * rng.choice([1, -1])
    factor = bf16(0, rng.randint(120, 134), 0)
    scale = bf16(0, 127, 0)
    main = psum * 2.0 ** ((factor >> 7) - 127)
    acts = [0] * 8
    weights = [0] * 8
    position = rng.randint(0, 7)
    acts[position] = epi_arith.from_float(-main)
    weights[position] = ONE
    ocount = rng.randint(position + 1, 8)
    if rng.getrandbits(1) and position < 7:
        acts[position + 1] = random_bf16(rng, 100, 126)
        weights[position + 1] = random_bf16(rng, 100, 126)
    return Beat(psum=psum, factor=factor, exponent=rng.randint(-4, 4), weights=weights,
                scale=scale, acts=acts, ocount=ocount)


def residue_beat(rng):
    """A side term equal to the top bits of the main term and of opposite sign, so that only the
    main term's low product bits and sticky bit remain."""
    while True:
        bits = rng.randint(15, 31)
        magnitude = rng.getrandbits(bits) | (1 << bits)
        choice = rng.randint(0, 3)
        if choice and bits > 15:
            magnitude &= ~((1 << (bits - 15)) - 1)
            if choice == 2:
                magnitude |= 1 << (bits - 16)
            elif choice == 3:
                magnitude |= 1
        top = (magnitude << (31 - bits)) >> 16
        factor = bf16(0, rng.randint(124, 130), rng.getrandbits(7))
        scale = bf16(0, rng.randint(124, 130), rng.getrandbits(7))
        product = top * (128 + (factor & 0x7F)) * (128 + (scale & 0x7F))
        target = product >> 15
        divisors = [m for m in range(128, 256) if target % m == 0 and 128 <= target // m <= 255]
        main_exp = bits + ((factor >> 7) & 0xFF) - 127 + ((scale >> 7) & 0xFF) - 127
        if divisors and 1 <= 127 + main_exp <= 254:
            break
    weight_significand = rng.choice(divisors)
    negative = rng.getrandbits(1)
    psum = -magnitude if negative else magnitude
    acts = [0] * 8
    weights = [0] * 8
    acts[0] = bf16(1 - negative, 127 + main_exp, target // weight_significand - 128)
    weights[0] = bf16(0, 127, weight_significand - 128)
    return Beat(psum=psum, factor=factor, scale=scale, exponent=rng.randint(-4, 4),
                weights=weights, acts=acts, ocount=1)


def cancelled_pair_beat(rng):
    """Two side terms that cancel exactly and set the window, so that the remaining terms, aligned
    far below it, reach the result bit for bit."""
    first, second = rng.sample(range(8), 2)
    high = rng.randint(150, 200)
    acts = [random_bf16(rng, 1, 254, 0.1) for _ in range(8)]
    weights = [random_bf16(rng, 1, 254, 0.1) for _ in range(8)]
    acts[first] = random_bf16(rng, high, high)
    weights[first] = random_bf16(rng, high - 20, high + 20)
    acts[second] = acts[first] ^ 0x8000
    weights[second] = weights[first]
    for position in range(8):
        if position not in (first, second) and rng.getrandbits(1):
            acts[position] = 0
    return Beat(psum=random_psum(rng), factor=random_bf16(rng, 100, 254), scale=random_bf16(rng, 100, 200),
                exponent=rng.randint(-8, 8), weights=weights, acts=acts, ocount=max(first, second) + 1)


def tie_beat(rng):
    """Small partial sums with unit factors, where rounding ties to even are frequent."""
    psum = rng.randint(256, 1 << 12) * rng.choice([1, -1])
    return Beat(psum=psum, factor=ONE, scale=ONE, exponent=rng.randint(-2, 2),
                ocount=rng.randint(0, 1), acts=[ONE] + [0] * 7,
                weights=[bf16(rng.getrandbits(1), 127 - rng.randint(8, 12), 0)] + [0] * 7)


def directed_beats(rng):
    beats = []
    full_acts = [bf16(k & 1, 125 + k, 3 * k) for k in range(8)]
    full_weights = [bf16((k >> 1) & 1, 120 + k, 17 * k) for k in range(8)]

    # Zero operands, with both signs and stray fraction bits.
    for factor, scale, psum in [(0x0000, ONE, 5), (ONE, 0x8000, 5), (0x0055, ONE, 5),
                                (ONE, ONE, 0), (0x8000, 0x8000, 0)]:
        beats.append(Beat(psum=psum, factor=factor, scale=scale))
        beats.append(Beat(psum=psum, factor=factor, scale=scale, acts=full_acts,
                          weights=full_weights, ocount=8))
    for psum in (0x12345, -0x12345, 0x7FFF8001, -(1 << 31) + 1):
        for factor, scale in ((0x0000, ONE), (ONE, 0x0001)):
            beats.append(Beat(psum=psum, factor=factor, scale=scale))
            beats.append(Beat(psum=psum, factor=factor, scale=scale, acts=[bf16(0, 90, 1)] + [0] * 7,
                              weights=[ONE] + [0] * 7, ocount=1))
    zero_side = [bf16(0, 0, k) for k in range(8)]
    beats.append(Beat(psum=0, acts=zero_side, weights=full_weights, ocount=8))
    beats.append(Beat(psum=0, acts=full_acts, weights=zero_side, ocount=8))

    # Every outlier count over the same operands.
    for ocount in range(9):
        for psum in (0, 1000, -77777):
            beats.append(Beat(psum=psum, factor=bf16(0, 118, 5), scale=bf16(0, 126, 9),
                              acts=full_acts, weights=full_weights, ocount=ocount,
                              exponent=ocount - 4))

    # Infinity and NaN in each operand, inside and beyond the outlier count.
    for special in (POSITIVE_INF, NEGATIVE_INF, QUIET_NAN, 0xFF81, 0x7FFF):
        beats.append(Beat(psum=3, factor=special))
        beats.append(Beat(psum=3, scale=special))
        beats.append(Beat(psum=0, factor=special))
        for position in range(8):
            acts = list(full_acts)
            acts[position] = special
            beats.append(Beat(psum=3, acts=acts, weights=full_weights, ocount=position + 1))
            beats.append(Beat(psum=3, acts=acts, weights=full_weights, ocount=position))
            weights = list(full_weights)
            weights[position] = special
            beats.append(Beat(psum=3, acts=full_acts, weights=weights, ocount=8))
            beats.append(Beat(psum=3, acts=full_acts, weights=weights, ocount=position))
        beats.append(Beat(psum=3, factor=special, exclude=1))
        beats.append(Beat(psum=3, acts=[special] * 8, weights=full_weights, ocount=8, exclude=1))

    # Excluded columns.
    for _ in range(16):
        beat = typical_beat(rng)
        beat.exclude = 1
        beats.append(beat)

    # Partial sum extremes.
    for psum in (-(1 << 31), (1 << 31) - 1, -1, 1, -2, (1 << 16) + 1, -(1 << 16) - 1, 0xFFFF0001):
        for exponent in (0, 5, -5):
            beats.append(Beat(psum=psum, factor=bf16(0, 127, 0x7F), scale=bf16(1, 127, 0x7F),
                              exponent=exponent))
            beats.append(Beat(psum=psum, factor=bf16(0, 110, 1), scale=ONE, acts=full_acts,
                              weights=full_weights, ocount=8, exponent=exponent))

    # Saturation of the value and of the smoothed value.
    for psum in ((1 << 31) - 1, -(1 << 31), 1 << 20):
        beats.append(Beat(psum=psum, factor=bf16(0, 254, 0x7F), scale=bf16(0, 200, 0x40)))
        beats.append(Beat(psum=psum, factor=bf16(0, 200, 0), scale=bf16(1, 180, 0), exponent=-3))
    beats.append(Beat(psum=0, acts=[bf16(0, 254, 0x7F)] * 8, weights=[bf16(1, 254, 0x7F)] * 8,
                      ocount=8))
    for exponent in (-128, -127, -1, 0, 1, 127):
        beats.append(Beat(psum=1, factor=bf16(0, 253, 0x7F), scale=bf16(0, 127, 0x7F),
                          exponent=exponent))
        beats.append(Beat(psum=1, factor=bf16(0, 254, 0x7F), scale=bf16(0, 127, 0x7F),
                          exponent=exponent))
        beats.append(Beat(psum=(1 << 31) - 1, factor=bf16(0, 230, 0), scale=bf16(0, 127, 0),
                          exponent=exponent))

    # Flush to zero of the value and of the smoothed value.
    for psum in (1, -1, 12345):
        beats.append(Beat(psum=psum, factor=bf16(0, 1, 0), scale=bf16(0, 1, 0)))
        beats.append(Beat(psum=psum, factor=bf16(0, 1, 0x7F), scale=bf16(0, 127, 0)))
    for exponent in (-128, -1, 0, 1, 2, 127):
        beats.append(Beat(psum=1, factor=bf16(0, 2, 0), scale=bf16(0, 127, 0), exponent=exponent))
        beats.append(Beat(psum=1, factor=bf16(0, 127, 0), scale=bf16(0, 127, 0),
                          exponent=exponent))
        beats.append(Beat(psum=1, factor=bf16(0, 1, 0), scale=bf16(0, 127, 0x7F),
                          exponent=exponent))
    beats.append(Beat(psum=0, acts=[bf16(0, 1, 0)] * 8, weights=[bf16(1, 1, 0)] * 8, ocount=8))

    # Exact cancellation of the main term by one side term.
    beats.append(Beat(psum=1, acts=[bf16(1, 127, 0)] + [0] * 7, weights=[ONE] + [0] * 7,
                      ocount=1))
    beats.append(Beat(psum=-(1 << 31), factor=bf16(0, 96, 0), acts=[ONE] + [0] * 7,
                      weights=[ONE] + [0] * 7, ocount=1))
    beats.append(Beat(psum=0, acts=[ONE, ONE] + [0] * 6, weights=[ONE, bf16(1, 127, 0)] + [0] * 6,
                      ocount=2))

    # The largest sum, 2^31 + 2^23 + 1, where only its lowest bit breaks the tie.
    side_pairs = [(255, 255)] * 6 + [(251, 254), (226, 248)]
    beats.append(Beat(psum=(1 << 20) + 1, factor=ONE, scale=ONE,
                      acts=[bf16(0, 147, x - 128) for x, _ in side_pairs],
                      weights=[bf16(0, 127, w - 128) for _, w in side_pairs], ocount=8))

    # A tie in a side term broken by the sticky bit of a main term that is zero.
    for factor, scale in ((0x0000, ONE), (ONE, 0x8000)):
        beats.append(Beat(psum=0x12345, factor=factor, scale=scale,
                          acts=[bf16(0, 90, 12)] + [0] * 7, weights=[bf16(0, 127, 48)] + [0] * 7,
                          ocount=1))

    # Rounding carry into the exponent.
    beats.append(Beat(psum=511, factor=ONE, scale=ONE))
    beats.append(Beat(psum=-1023, factor=ONE, scale=ONE, exponent=3))
    beats.append(Beat(psum=0x7FFFFFFF, factor=ONE, scale=ONE))
    return beats


def all_beats(seed, random_count):
    rng = random.Random(seed)
    beats = directed_beats(rng)
    makers = [(typical_beat, 4), (wide_beat, 2), (spread_beat, 2), (close_beat, 2),
              (cancelling_beat, 1), (residue_beat, 1), (cancelled_pair_beat, 1), (tie_beat, 1)]
    weight_total = sum(weight for _, weight in makers)
    for maker, weight in makers:
        for _ in range(random_count * weight // weight_total):
            beats.append(maker(rng))
    return beats


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=6000, help="random beats beside the directed ones")
    parser.add_argument("-o", "--output", type=Path, default=DEFAULT_OUTPUT)
    args = parser.parse_args()

    beats = all_beats(args.seed, args.random)
    digits = VECTOR_BITS // 4
    lines = [f"// Generated by tests/unit/lane/gen_lane_vectors.py --seed {args.seed} "
             f"--random {args.random}; do not edit.",
             f"{len(beats):0{digits}X}"]
    lines += [f"{beat.word():0{digits}X}" for beat in beats]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{len(beats)} vectors written to {args.output}")


if __name__ == "__main__":
    main()
