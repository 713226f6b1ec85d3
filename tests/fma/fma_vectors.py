#!/usr/bin/env python3
import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

QUIET_NAN = 0x7FC00000
SMALLEST_NORMAL = Fraction(1, 2**126)
OVERFLOW_LIMIT = Fraction(2**128)


def fields(word):
    return word >> 31, (word >> 23) & 0xFF, word & 0x7FFFFF


def is_nan(word):
    _, exponent, fraction = fields(word)
    return exponent == 255 and fraction != 0


def is_infinite(word):
    _, exponent, fraction = fields(word)
    return exponent == 255 and fraction == 0


def is_zero(word):
    return fields(word)[1] == 0


def value(word):
    sign, exponent, fraction = fields(word)
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | fraction, 1 << 23) * Fraction(2) ** (exponent - 127)
    return -magnitude if sign else magnitude


def floor_log2(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    return exponent


def round_to_step(magnitude, step):
    quotient = magnitude / step
    whole = quotient.numerator // quotient.denominator
    rest = quotient - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    return whole * step


def encode(sign, magnitude):
    if magnitude == 0:
        return sign << 31
    if magnitude >= OVERFLOW_LIMIT:
        return (sign << 31) | 0x7F800000
    exponent = floor_log2(magnitude)
    significand = magnitude / Fraction(2) ** (exponent - 23)
    assert significand.denominator == 1 and 2**23 <= significand < 2**24
    return (sign << 31) | ((exponent + 127) << 23) | (int(significand) - 2**23)


def fma(x, h, a):
    if is_nan(x) or is_nan(h) or is_nan(a):
        return QUIET_NAN
    product_sign = (x >> 31) ^ (h >> 31)
    addend_sign = a >> 31
    product_infinite = is_infinite(x) or is_infinite(h)
    if product_infinite and (is_zero(x) or is_zero(h)):
        return QUIET_NAN
    if product_infinite and is_infinite(a) and product_sign != addend_sign:
        return QUIET_NAN
    if product_infinite:
        return (product_sign << 31) | 0x7F800000
    if is_infinite(a):
        return a

    exact = value(x) * value(h) + value(a)
    if exact == 0:
        return (product_sign << 31) if product_sign == addend_sign else 0
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)

    # tininess after rounding
    step = Fraction(2) ** (floor_log2(magnitude) - 23)
    rounded = round_to_step(magnitude, step)
    if rounded < SMALLEST_NORMAL:
        return sign << 31
    return encode(sign, rounded)


def make(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def from_value(number):
    # exact encoding of a normal value with at most 24 significant bits
    sign = 1 if number < 0 else 0
    word = encode(sign, abs(number))
    assert value(word) == number
    return word


class Source:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def bits(self, count):
        return self.random.getrandbits(count)

    def normal(self, low=1, high=254):
        return make(self.bits(1), self.random.randint(low, high), self.bits(23))

    def subnormal(self):
        return make(self.bits(1), 0, self.random.randint(1, 2**23 - 1))

    def zero(self):
        return make(self.bits(1), 0, 0)

    def infinity(self):
        return make(self.bits(1), 255, 0)

    def nan(self):
        return make(self.bits(1), 255, self.random.randint(1, 2**23 - 1))

    def any_class(self):
        choice = self.random.randrange(8)
        if choice == 0:
            return self.zero()
        if choice == 1:
            return self.subnormal()
        if choice == 2:
            return self.infinity()
        if choice == 3:
            return self.nan()
        return self.normal()


def documented_cases():
    return [
        (0x3F7FFFFF, 0x00800000, 0x00000000),
        (0x3F7FFFFE, 0x00800000, 0x00000000),
        (0xBF7FFFFF, 0x00800000, 0x00000000),
        (0xBF7FFFFE, 0x00800000, 0x80000000),
        (0x3F118E00, 0x00E12000, 0x00000000),
        (0xBF118E00, 0x00E12000, 0x80000000),
        (0x00000000, 0x7F800000, 0x3F800000),
        (0x7F800000, 0x3F800000, 0xFF800000),
        (0x3F800000, 0x3F800000, 0xBF800000),
        (0x80000000, 0x3F800000, 0x80000000),
        (0x80000000, 0x3F800000, 0x00000000),
        (0x00000000, 0x3F800000, 0x00000000),
        (0x7F7FFFFF, 0x40000000, 0x00000000),
        (0xFF7FFFFF, 0x40000000, 0x00000000),
        (0x00400000, 0x3F800000, 0x00000000),
        (0x3F800000, 0x3F800000, 0x00400001),
        (0x7FC00001, 0x3F800000, 0x00000000),
        (0x3F800000, 0x7F800001, 0x00000000),
        (0x3F800000, 0x3F800000, 0xFFFFFFFF),
    ]


def zero_and_special_cases(source):
    cases = []
    specials = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
                0x7FC00000, 0xFFFFFFFF, 0x7F800001, 0x3F800000, 0xBF800000, 0x7F7FFFFF,
                0x00800000, 0x80800000]
    for x in specials:
        for h in specials:
            for a in specials:
                cases.append((x, h, a))
    for _ in range(20000):
        cases.append((source.any_class(), source.any_class(), source.any_class()))
    return cases


def divisors(number):
    found = [1]
    rest = number
    factor = 2
    while rest > 1:
        if factor * factor > rest:
            factor = rest
        power = 0
        while rest % factor == 0:
            rest //= factor
            power += 1
        found = [divisor * factor**index for divisor in found for index in range(power + 1)]
        factor += 1
    return found


def significand_pairs(product):
    # every pair of 24-bit significands whose product is exactly this
    return [(first, product // first) for first in divisors(product)
            if 2**23 <= first < 2**24 and 2**23 <= product // first < 2**24]


def flush_boundary_cases(source):
    cases = []

    # exactly 2^-126 - 2^-150 and exactly the tie at 2^-126 - 2^-151, with a zero addend
    for product in ((2**24 - 1) * 2**23, (2**25 - 1) * 2**22):
        for first, second in significand_pairs(product):
            for sign in (0, 1):
                exponent_x = source.random.randint(1, 126)
                x = make(sign, exponent_x, first - 2**23)
                h = make(source.bits(1), 127 - exponent_x, second - 2**23)
                cases.append((x, h, make(sign ^ (h >> 31), 0, 0)))
                cases.append((x, h, make(source.bits(1), 0, source.random.randint(0, 2**23 - 1))))

    # products next to the tie on both sides, down to the last sticky bit
    for _ in range(20000):
        exponent_x = source.random.randint(1, 126)
        first = source.random.randint(2**23, 2**24 - 1)
        second = ((2**25 - 1) * 2**22 + first // 2) // first + source.random.randint(-1, 1)
        if not 2**23 <= second < 2**24:
            continue
        x = make(source.bits(1), exponent_x, first - 2**23)
        h = make(source.bits(1), 127 - exponent_x, second - 2**23)
        a = make(source.bits(1), 0, 0) if source.bits(1) else make(source.bits(1), 0, source.bits(23))
        cases.append((x, h, a))

    # 2^-126 less a product just above, at or just below 2^-151
    tiny_values = [Fraction(1, 2**151)]
    for distance in range(152, 175):
        tiny_values += [Fraction(1, 2**151) - Fraction(1, 2**distance), Fraction(1, 2**151) + Fraction(1, 2**distance)]
    for tiny in tiny_values:
        for sign in (0, 1):
            x = from_value(-tiny * 2**100)
            h = from_value(Fraction(1, 2**100))
            a = from_value(SMALLEST_NORMAL)
            if sign:
                x ^= 1 << 31
                a ^= 1 << 31
            cases.append((x, h, a))

    smallest = 0x00800000
    for offset in range(0, 64):
        for sign in (0, 1):
            x = make(sign, 126, 2**23 - 1 - offset)
            cases.append((x, smallest, 0))
            cases.append((x, smallest, make(source.bits(1), 0, 0)))
    for _ in range(20000):
        # product near 2^-126 with a small addend nudging it across the boundary
        exponent_x = source.random.randint(1, 253)
        exponent_h = 253 - exponent_x + source.random.randint(-2, 2)
        exponent_h = min(max(exponent_h, 1), 254)
        x = make(source.bits(1), exponent_x, source.bits(23))
        h = make(source.bits(1), exponent_h, source.bits(23))
        choice = source.random.randrange(4)
        if choice == 0:
            a = 0
        elif choice == 1:
            a = make(source.bits(1), source.random.randint(1, 30), source.bits(23))
        elif choice == 2:
            a = make(source.bits(1), 1, 0)
        else:
            a = make(source.bits(1), source.random.randint(1, 4), source.bits(23))
        cases.append((x, h, a))
    for _ in range(10000):
        # exact result just below 2^-126, built from a normal addend and a tiny product
        steps = source.random.randint(1, 8)
        tiny = Fraction(steps, 2**(150 + source.random.randint(0, 3)))
        target = SMALLEST_NORMAL * (2 if source.bits(1) else 1)
        a = from_value(target)
        x = from_value(tiny * 2**100)
        h = from_value(-Fraction(1, 2**100))
        sign = source.bits(1)
        if sign:
            x ^= 1 << 31
            a ^= 1 << 31
        cases.append((x, h, a))
    return cases


def overflow_cases(source):
    cases = []
    for _ in range(10000):
        exponent_x = source.random.randint(100, 254)
        exponent_h = min(254, 254 - exponent_x + 127 + source.random.randint(-2, 3))
        x = make(source.bits(1), exponent_x, source.bits(23))
        h = make(source.bits(1), max(exponent_h, 1), source.bits(23))
        a = make(source.bits(1), source.random.randint(250, 254), source.bits(23))
        if source.bits(2) == 0:
            a = 0
        cases.append((x, h, a))
    for _ in range(2000):
        # largest finite value plus a fraction of its last place
        a = make(source.bits(1), 254, 2**23 - source.random.randint(1, 4))
        x = make(a >> 31, 230 + source.random.randint(0, 3), source.bits(23))
        h = make(0, 127, 0)
        cases.append((x, h, a))
    return cases


def cancellation_cases(source):
    cases = []
    for _ in range(40000):
        exponent_x = source.random.randint(64, 190)
        exponent_h = source.random.randint(64, 190)
        if not 1 <= exponent_x + exponent_h - 127 <= 254:
            exponent_h = 127
        x = make(source.bits(1), exponent_x, source.bits(23))
        h = make(source.bits(1), exponent_h, source.bits(23))
        product = value(x) * value(h)
        exponent = floor_log2(abs(product))
        step = Fraction(2) ** (exponent - 23)
        near = round_to_step(abs(product), step)
        near += step * source.random.randint(-3, 3)
        if near <= 0 or near >= OVERFLOW_LIMIT or near < SMALLEST_NORMAL:
            continue
        near = round_to_step(near, Fraction(2) ** (floor_log2(near) - 23))
        sign = 0 if product < 0 else 1
        cases.append((x, h, encode(sign, near)))
    return cases


def alignment_cases(source):
    cases = []
    for _ in range(30000):
        exponent_x = source.random.randint(40, 214)
        exponent_h = source.random.randint(40, 214)
        product_exponent = exponent_x + exponent_h - 127
        if not 1 <= product_exponent <= 254:
            continue
        distance = source.random.randint(-80, 80)
        exponent_a = min(max(product_exponent + distance, 1), 254)
        x = make(source.bits(1), exponent_x, source.bits(23))
        h = make(source.bits(1), exponent_h, source.bits(23))
        a = make(source.bits(1), exponent_a, source.bits(23))
        cases.append((x, h, a))
    return cases


def tie_cases(source):
    cases = []
    for _ in range(15000):
        # addend plus an odd multiple of half its last place
        exponent_a = source.random.randint(60, 200)
        a = make(source.bits(1), exponent_a, source.bits(23))
        half_step = Fraction(2) ** (exponent_a - 127 - 24)
        multiple = 2 * source.random.randint(0, 2**10) + 1
        product = half_step * multiple * (1 if source.bits(1) else -1)
        scale = Fraction(2) ** source.random.randint(-20, 20)
        x = from_value(product * scale)
        h = from_value(1 / scale)
        cases.append((x, h, a))
    for _ in range(30000):
        # product of exactly 25 significant bits, an odd multiple of half the last place
        factor = 2 * source.random.randint(1, 40) + 1
        low = -(-2**24 // factor)
        high = (2**25 - 1) // factor
        significand_x = source.random.randrange(low | 1, high + 1, 2)
        scale_x = 24 - significand_x.bit_length()
        scale_h = 24 - factor.bit_length()
        exponent_x = source.random.randint(80, 170)
        exponent_h = source.random.randint(80, 170)
        x = make(source.bits(1), exponent_x, (significand_x << scale_x) - (1 << 23))
        h = make(source.bits(1), exponent_h, (factor << scale_h) - (1 << 23))
        # a far smaller addend decides the tie through the sticky bit alone
        exponent_a = exponent_x + exponent_h - 127 - source.random.randint(24, 100)
        if exponent_a < 1 or source.random.randrange(3) == 0:
            a = make(source.bits(1), 0, 0)
        else:
            a = make(source.bits(1), exponent_a, source.bits(23))
        cases.append((x, h, a))
    return cases


def random_cases(source, count):
    cases = []
    for index in range(count):
        if index % 4 == 0:
            x = source.normal()
            h = source.normal()
            a = source.normal()
        else:
            exponent_x = source.random.randint(1, 254)
            exponent_h = source.random.randint(max(1, 128 - exponent_x), min(254, 380 - exponent_x))
            product_exponent = exponent_x + exponent_h - 127
            exponent_a = min(max(product_exponent + source.random.randint(-30, 30), 1), 254)
            x = source.normal(exponent_x, exponent_x)
            h = source.normal(exponent_h, exponent_h)
            a = source.normal(exponent_a, exponent_a)
        cases.append((x, h, a))
    return cases


def self_check():
    assert fma(0x3F7FFFFF, 0x00800000, 0) == 0x00000000
    assert fma(0xBF7FFFFF, 0x00800000, 0) == 0x80000000
    assert fma(0x3F118E00, 0x00E12000, 0) == 0x00800000
    scale = from_value(Fraction(1, 2**100))
    assert fma(from_value(-(Fraction(1, 2**151) - Fraction(1, 2**160)) * 2**100), scale, 0x00800000) == 0x00800000
    assert fma(from_value(-Fraction(1, 2**151) * 2**100), scale, 0x00800000) == 0x00800000
    assert fma(from_value(-(Fraction(1, 2**151) + Fraction(1, 2**160)) * 2**100), scale, 0x00800000) == 0x00000000
    assert fma(0, 0x7F800000, 0) == QUIET_NAN
    assert fma(0x7F800000, 0x3F800000, 0xFF800000) == QUIET_NAN
    assert fma(0x3F800000, 0x3F800000, 0xBF800000) == 0x00000000
    assert fma(0x80000000, 0x3F800000, 0x80000000) == 0x80000000
    assert fma(0x7F7FFFFF, 0x40000000, 0) == 0x7F800000
    assert fma(0x3F800000, 0x3F800001, 0) == 0x3F800001
    assert fma(0x3F800001, 0x3F800001, 0) == 0x3F800002


def main():
    parser = argparse.ArgumentParser(description="write FMA test vectors")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--random", type=int, default=200000, help="plain random cases")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    self_check()
    source = Source(arguments.seed)
    cases = documented_cases()
    cases += zero_and_special_cases(source)
    cases += flush_boundary_cases(source)
    cases += overflow_cases(source)
    cases += cancellation_cases(source)
    cases += alignment_cases(source)
    cases += tie_cases(source)
    cases += random_cases(source, arguments.random)

    arguments.folder.mkdir(parents=True, exist_ok=True)
    path = arguments.folder / "fma_vectors.hex"
    with path.open("w") as stream:
        for x, h, a in cases:
            stream.write(f"{x:08x}{h:08x}{a:08x}{fma(x, h, a):08x}\n")
    print(f"{len(cases)} vectors in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
