#!/usr/bin/env python3
# Reference model self-tests

import math
import random
import struct
import sys
import time
from fractions import Fraction

import numpy

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import attn_model as am

# With --inject every check passes its first model result through a
# perturbation (one flipped bit, or a shift beyond the check's tolerance),
# so every check must then report a failure.
INJECT = "--inject" in sys.argv


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.compared = 0
        self.injected = False

    def result(self, value, bad=None):
        if INJECT and not self.injected:
            self.injected = True
            if bad is not None:
                return bad(value)
            if isinstance(value, float):
                return value * 1.01 + 1e-3
            return value ^ 1
        return value

    def expect(self, condition, message):
        self.compared += 1
        if not condition and len(self.failures) < 5:
            self.failures.append(message)
        elif not condition:
            self.failures.append(None)


CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# exact reference arithmetic

def ref_value(bits):
    """FP32 bits as a Fraction with subnormals flushed, or 'nan', '+inf', '-inf'."""
    sign = -1 if bits >> 31 else 1
    exp = (bits >> 23) & 0xFF
    frac = bits & 0x7FFFFF
    if exp == 0xFF:
        return "nan" if frac else ("-inf" if sign < 0 else "+inf")
    if exp == 0:
        return ("zero", sign)
    return sign * (1 + Fraction(frac, 1 << 23)) * Fraction(2) ** (exp - 127)


def ref_round(value, sign_of_zero=1):
    """Round an exact nonzero Fraction to FP32 bits by the block's rules."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exp = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exp > magnitude:
        exp -= 1
    while Fraction(2) ** (exp + 1) <= magnitude:
        exp += 1
    scaled = magnitude / Fraction(2) ** (exp - 23)
    kept = math.floor(scaled)
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2 == 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exp += 1
    if exp >= 128:
        return sign << 31 | 0x7F800000
    if exp < -126:
        return sign << 31
    return sign << 31 | (exp + 127) << 23 | (kept - (1 << 23))


def ref_add(a, b):
    x, y = ref_value(a), ref_value(b)
    if x == "nan" or y == "nan":
        return am.CANONICAL_NAN
    if isinstance(x, str) and isinstance(y, str):
        return am.CANONICAL_NAN if x != y else a
    if isinstance(x, str):
        return a
    if isinstance(y, str):
        return b
    if isinstance(x, tuple) and isinstance(y, tuple):
        return 0x80000000 if x[1] < 0 and y[1] < 0 else 0
    xv = 0 if isinstance(x, tuple) else x
    yv = 0 if isinstance(y, tuple) else y
    total = xv + yv
    if total == 0:
        return 0
    return ref_round(total)


def ref_mul(a, b):
    x, y = ref_value(a), ref_value(b)
    if x == "nan" or y == "nan":
        return am.CANONICAL_NAN
    sign = ((a ^ b) >> 31) & 1
    x_zero, y_zero = isinstance(x, tuple), isinstance(y, tuple)
    if isinstance(x, str) or isinstance(y, str):
        if x_zero or y_zero:
            return am.CANONICAL_NAN
        return sign << 31 | 0x7F800000
    if x_zero or y_zero:
        return sign << 31
    return ref_round(x * y)


def ref_fp8(code):
    sign = -1 if code & 0x80 else 1
    exp = (code >> 3) & 0xF
    frac = code & 7
    if exp == 15 and frac == 7:
        return None
    if exp == 0:
        return sign * Fraction(frac, 8) * Fraction(2) ** -6
    return sign * (1 + Fraction(frac, 8)) * Fraction(2) ** (exp - 7)


def ref_product(q, k):
    x = ref_value(q << 16)
    y = ref_fp8(k)
    if x == "nan" or y is None:
        return am.CANONICAL_NAN
    sign = ((q >> 15) ^ (k >> 7)) & 1
    if isinstance(x, str):
        return am.CANONICAL_NAN if y == 0 else sign << 31 | 0x7F800000
    if isinstance(x, tuple) or y == 0:
        return sign << 31
    return ref_round(x * y)


def float_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_fp32(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice([0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000,
                           0x7F800001, 0xFFFFFFFF, 0x00000001, 0x807FFFFF, 0x00800000,
                           0x7F7FFFFF, 0xFF7FFFFF])
    if choice < 0.5:
        return rng.getrandbits(32)
    exp = rng.choice([rng.randint(1, 254), rng.randint(100, 154), rng.randint(1, 10),
                      rng.randint(245, 254)])
    return rng.getrandbits(1) << 31 | exp << 23 | rng.getrandbits(23)


def near(rng, bits):
    """A value with an exponent near that of bits, for cancellation and ties."""
    exp = (bits >> 23) & 0xFF
    exp = min(254, max(1, exp + rng.randint(-25, 25)))
    mant = rng.getrandbits(23)
    if rng.random() < 0.3:
        mant &= ~((1 << rng.randint(1, 22)) - 1)
    return rng.getrandbits(1) << 31 | exp << 23 | mant


# checks

@check
def fp32_add_directed(c):
    cases = [
        (0x3F800000, 0x33800000, 0x3F800000),   # 1 + 2^-24 ties to even
        (0x3F800001, 0x33800000, 0x3F800002),   # odd ties up
        (0x7F7FFFFF, 0x73000000, 0x7F800000),   # half an ulp above the max ties to 2^128
        (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
        (0x00C00000, 0x80800000, 0x00000000),   # 2^-127 flushes to +0
        (0x80C00000, 0x00800000, 0x80000000),   # and -2^-127 to -0
        (0x00000000, 0x80000000, 0x00000000),
        (0x80000000, 0x80000000, 0x80000000),
        (0x3F800000, 0xBF800000, 0x00000000),
        (0xBF800000, 0x3F800000, 0x00000000),
        (0x7F800000, 0xFF800000, am.CANONICAL_NAN),
        (0x7F800000, 0x3F800000, 0x7F800000),
        (0xFF800000, 0x7F7FFFFF, 0xFF800000),
        (0x7FA00000, 0x3F800000, am.CANONICAL_NAN),
        (0xFFFFFFFF, 0x7F800000, am.CANONICAL_NAN),
        (0x00000001, 0x80000000, 0x00000000),   # subnormal inputs are zeros
        (0x80000001, 0x80000000, 0x80000000),
        (0x007FFFFF, 0x00800000, 0x00800000),
        (0x3F800000, 0x00400000, 0x3F800000),
    ]
    for a, b, expected in cases:
        got = c.result(am.fp32_add(a, b))
        c.expect(got == expected, f"add {a:08x} {b:08x}: {got:08x}, expected {expected:08x}")
        c.expect(am.fp32_add(b, a) == expected, f"add {b:08x} {a:08x} not symmetric")


@check
def fp32_add_random(c):
    rng = random.Random(11)
    for n in range(30000):
        a = random_fp32(rng)
        b = near(rng, a) if n % 2 else random_fp32(rng)
        got = c.result(am.fp32_add(a, b))
        expected = ref_add(a, b)
        c.expect(got == expected, f"add {a:08x} {b:08x}: {got:08x}, expected {expected:08x}")

        # numpy agrees away from the subnormal range
        if all(0 < (x >> 23) & 0xFF < 255 for x in (a, b, expected)):
            with numpy.errstate(over="ignore"):
                native = bits_of(float(numpy.float32(float_of(a)) + numpy.float32(float_of(b))))
            if not (native & 0x7F800000) == 0:
                c.expect(native == got, f"add {a:08x} {b:08x}: {got:08x}, numpy {native:08x}")


@check
def fp32_mul_directed(c):
    cases = [
        (0x3F800000, 0x3F800000, 0x3F800000),
        (0x3F800001, 0x3F800001, 0x3F800002),   # 1 + 2^-22 + 2^-46 rounds down
        (0x3FC00000, 0x3F800001, 0x3FC00002),   # 1.5 + 1.5 x 2^-23 ties to even
        (0x7F000000, 0x40000000, 0x7F800000),   # exactly 2^128 overflows
        (0x7EFFFFFF, 0x40000000, 0x7F7FFFFF),
        (0x00800000, 0x3F000000, 0x00000000),   # 2^-127 flushes
        (0x80800000, 0x3F000000, 0x80000000),
        (0x00800000, 0x3F800000, 0x00800000),
        (0x1F800000, 0x1F800000, 0x00000000),   # 2^-128 flushes
        (0x9F800000, 0x1F800000, 0x80000000),
        (0x80000000, 0x3F800000, 0x80000000),
        (0x80000000, 0x80000000, 0x00000000),
        (0x00000000, 0x7F800000, am.CANONICAL_NAN),
        (0x7F800000, 0x80000001, am.CANONICAL_NAN),  # subnormal counts as zero
        (0xFF800000, 0xC0000000, 0x7F800000),
        (0x7FC00001, 0x00000000, am.CANONICAL_NAN),
        (0x00400000, 0x7E800000, 0x00000000),
        (0x3FB8AA3B, 0x00000000, 0x00000000),
    ]
    for a, b, expected in cases:
        got = c.result(am.fp32_mul(a, b))
        c.expect(got == expected, f"mul {a:08x} {b:08x}: {got:08x}, expected {expected:08x}")


@check
def fp32_mul_random(c):
    rng = random.Random(12)
    for n in range(30000):
        a = random_fp32(rng)
        if n % 3 == 0:
            # exponents that meet at the underflow or overflow threshold
            target = rng.choice([-126, -125, -127, 127, 128, 126])
            exp_a = rng.randint(1, 254)
            exp_b = min(254, max(1, target - (exp_a - 127) + 127))
            a = rng.getrandbits(1) << 31 | exp_a << 23 | rng.getrandbits(23)
            b = rng.getrandbits(1) << 31 | exp_b << 23 | rng.getrandbits(23)
        else:
            b = random_fp32(rng)
        got = c.result(am.fp32_mul(a, b))
        expected = ref_mul(a, b)
        c.expect(got == expected, f"mul {a:08x} {b:08x}: {got:08x}, expected {expected:08x}")


@check
def fp8_decode(c):
    for code in range(256):
        expected = ref_fp8(code)
        value = am.fp8_value(code)
        got = None if value is None else (-1 if value[0] else 1) * value[1] * Fraction(2) ** value[2]
        if code == 0:
            got = c.result(got, bad=lambda v: Fraction(1, 512))
        c.expect(got == expected, f"fp8 {code:02x}: {got}, expected {expected}")
        units = am.fp8_units(code)
        c.expect(units == (0 if expected is None else expected * 512),
                 f"fp8 {code:02x} units {units}")
    c.expect(ref_fp8(0x7E) == 448 and ref_fp8(0x01) == Fraction(1, 512), "fp8 table ends")
    c.expect(am.fp8_is_nan(0x7F) and am.fp8_is_nan(0xFF) and not am.fp8_is_nan(0x7E), "fp8 NaN codes")


@check
def bf16_decode(c):
    # a product with FP8 1.0 (0x38) is the BF16 value itself under the FP32 rules
    for q in range(1 << 16):
        got = am.bf16_fp8_product(q, 0x38)
        if q == 0x3F80:
            got = c.result(got)
        exp = (q >> 7) & 0xFF
        if exp == 0xFF and q & 0x7F:
            expected = am.CANONICAL_NAN
        elif exp == 0:
            expected = (q & 0x8000) << 16
        else:
            expected = q << 16
        c.expect(got == expected, f"bf16 {q:04x}: {got:08x}, expected {expected:08x}")
        if exp not in (0, 0xFF):
            native = numpy.array([q << 16], dtype=numpy.uint32).view(numpy.float32)[0]
            c.expect(float(native) == float_of(got), f"bf16 {q:04x} against numpy")


@check
def bf16_fp8_product(c):
    rng = random.Random(13)
    queries = [0x3F80, 0xBF80, 0x7F80, 0xFF80, 0x7FC0, 0x0000, 0x8000, 0x0001, 0x7F7F,
               0x0080, 0x0081, 0x0C00, 0x0B80, 0x7E00, 0x1A00]
    queries += [rng.getrandbits(16) for _ in range(150)]
    for q in queries:
        for k in range(256):
            got = am.bf16_fp8_product(q, k)
            if q == 0x3F80 and k == 0x38:
                got = c.result(got)
            expected = ref_product(q, k)
            c.expect(got == expected, f"product {q:04x} x {k:02x}: {got:08x}, expected {expected:08x}")


@check
def bf16_rounding(c):
    rng = random.Random(14)
    cases = [(0x3F808000, 0x3F80), (0x3F818000, 0x3F82), (0x3F808001, 0x3F81),
             (0x3F807FFF, 0x3F80), (0x7F7FFFFF, 0x7F80), (0x3F7FFFFF, 0x3F80)]
    for x, expected in cases:
        got = c.result(am.fp32_to_bf16(x))
        c.expect(got == expected, f"bf16 of {x:08x}: {got:04x}, expected {expected:04x}")
    for _ in range(20000):
        x = rng.getrandbits(31)
        if not 0 < (x >> 23) < 0xFF:
            continue
        value = ref_value(x)
        scaled = value / Fraction(2) ** (((x >> 23) & 0xFF) - 127 - 7)
        kept = math.floor(scaled)
        rest = scaled - kept
        if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2):
            kept += 1
        expected = ((x >> 23) << 7) + kept - 128
        got = am.fp32_to_bf16(x)
        c.expect(got == expected, f"bf16 of {x:08x}: {got:04x}, expected {expected:04x}")


@check
def exp2neg_accuracy(c):
    # Linear interpolation of 2^-x over steps of 1/64 errs by at most
    # (1/64)^2 / 8 x ln(2)^2 = 1.466e-5 of the value; table and interpolation
    # rounding add below 3e-7.
    bound = 1.5e-5
    table = am.EXP2_TABLE
    for i, entry in enumerate(table):
        low = (2 * entry - 1) ** 64
        high = (2 * entry + 1) ** 64
        exact = 1 << (1536 - i)
        c.expect(low <= exact < high, f"T[{i}] = {entry} is not round(2^(23 - {i}/64))")
    for count in range(1, 17):
        c.expect(am.POOL_RECIPROCAL[count] == -(-65536 // count), f"R[{count}]")

    worst = 0.0
    previous = None
    samples = list(range(0, 1 << 17, 7)) + [65535, 65536, 65537, 1023, 1024, 1025]
    samples += [n << 16 | f for n in (0, 1, 20, 100, 124, 125) for f in range(0, 65536, 997)]
    for u in sorted(samples):
        got = am.exp2neg(u)
        if u == 1001:
            got = c.result(got, bad=lambda v: v + (1 << 10))
        value = float_of(got)
        reference = 2.0 ** (-u / 65536)
        error = abs(value - reference) / reference
        worst = max(worst, error)
        c.expect(error <= bound, f"exp2neg({u}) = {value!r}, 2^(-u/65536) = {reference!r}")
        if previous is not None:
            c.expect(got <= previous, f"exp2neg not monotonic at {u}")
        previous = got

    c.expect(am.exp2neg(0) == 0x3F800000, "exp2neg(0) is 1")
    c.expect(am.exp2neg(126 << 16) == 0x00800000, "exp2neg keeps 2^-126")
    c.expect(am.exp2neg((126 << 16) + 1) == 0, "exp2neg flushes below 2^-126")
    c.expect(am.exp2neg((1 << 32) - 1) == 0, "exp2neg of the largest argument")
    print(f"    worst relative error {worst:.3e}, bound {bound:.1e}")


@check
def rescale_and_score_limits(c):
    cases = [
        (0x09000000, 30, 0x00000000),   # 2^-109 scaled by 2^-30 flushes
        (0x89000000, 30, 0x80000000),
        (0x0F800000, 30, 0x00800000),   # lands on 2^-126
        (0x0F800000, 31, 0x00000000),
        (am.CANONICAL_NAN, 5, am.CANONICAL_NAN),
        (0x7F800000, 200, 0x7F800000),
        (0x80000000, 3, 0x80000000),
        (0x3F800000, 1, 0x3F000000),
        (0x3F800000, 65535, 0x00000000),
    ]
    for x, delta, expected in cases:
        got = c.result(am.fp32_exp_decrement(x, delta))
        c.expect(got == expected, f"decrement {x:08x} by {delta}: {got:08x}, expected {expected:08x}")

    limits = [
        (bits_of(32767.0), 32767 * 65536, False),
        (bits_of(32767.5), 32767 * 65536, True),
        (bits_of(-32768.0), -(1 << 31), False),
        (bits_of(-32768.0078125), -(1 << 31), True),
        (bits_of(1.5), 98304, False),
        (bits_of(-1.00001), -65536, False),
        (0x7F800000, 32767 * 65536, True),
        (0xFF800000, -(1 << 31), True),
        (am.CANONICAL_NAN, -(1 << 31), True),
        (0x80000000, 0, False),
        (0x00000001, 0, False),
    ]
    for y, value, limited in limits:
        got = am.score_fixed(y)
        c.expect(got == (value, limited), f"Y of {y:08x}: {got}, expected {(value, limited)}")
    c.expect(am.ceil_div(-65537, 65536) == -1 and am.ceil_div(65537, 65536) == 2, "ceil")


@check
def query_quantization(c):
    rng = random.Random(15)
    for shift in range(-16, 16):
        for _ in range(300):
            x = rng.getrandbits(16)
            got = c.result(am.quantize_query(x, shift), bad=lambda v: v + 1)
            exp = (x >> 7) & 0xFF
            if exp == 0xFF:
                expected = 0 if x & 0x7F else 255
            elif exp == 0:
                expected = 0
            else:
                magnitude = abs(ref_value(x << 16)) * Fraction(2) ** shift
                expected = min(math.floor(magnitude + Fraction(1, 2)), 255)
            if x & 0x8000:
                expected = -expected
            c.expect(got == expected, f"quantize {x:04x} shift {shift}: {got}, expected {expected}")


@check
def pooled_keys(c):
    # the scaled mean differs from mean x 2^POOL_SHIFT by the rounding and R's excess
    rng = random.Random(20)
    for trial in range(150):
        count = rng.randint(1, 16) if trial else 16
        shift = rng.randint(0, 15) if trial else 6
        keys = [bytes(rng.choice([rng.getrandbits(8), 0x38, 0xB8, 0x7F, 0x7E, 0xFE, 0x01])
                      for _ in range(64)) for _ in range(count)]
        pooled = am.pooled_key(keys, shift)
        if trial == 0:
            pooled = c.result(pooled, bad=lambda v: [v[0] - 2 if v[0] > 0 else v[0] + 2] + v[1:])
        for d in range(64):
            total = sum(FP8_UNITS[key[d]] for key in keys)
            mean = Fraction(total, count) * Fraction(2) ** (shift - 9)
            excess = abs(total) * (am.POOL_RECIPROCAL[count] - Fraction(65536, count)) \
                / Fraction(2) ** (25 - shift)
            expected = max(-127, min(127, mean))
            c.expect(abs(pooled[d] - expected) <= Fraction(1, 2) + excess,
                     f"pooled key c={count} shift={shift} d={d}: {pooled[d]}, mean {float(mean)}")
            c.expect(-127 <= pooled[d] <= 127, "pooled key range")

    # sixteen tokens of 1.0 give exactly 2^POOL_SHIFT
    ones = [bytes([0x38] * 64)] * 16
    c.expect(am.pooled_key(ones, 6) == [64] * 64, "pooled ones")
    c.expect(am.pooled_key(ones[:3], 6) == [64] * 64, "pooled ones, three tokens")
    c.expect(am.pooled_key(ones, 7) == [127] * 64, "pooled ones, limited")


@check
def block_selection(c):
    rng = random.Random(16)
    for trial in range(500):
        blocks = rng.randint(0, 64)
        scores = [rng.randint(-5, 5) * rng.choice([1, 1000]) for _ in range(blocks)]
        got = am.select_blocks(scores)
        if trial == 3:
            got = c.result(got, bad=lambda v: list(reversed(v)))
        remaining = list(range(blocks))
        expected = []
        while remaining and len(expected) < 8:
            best = remaining[0]
            for n in remaining:
                if scores[n] > scores[best]:
                    best = n
            expected.append(best)
            remaining.remove(best)
        c.expect(got == expected, f"selection of {scores}: {got}, expected {expected}")


FP8_FLOAT = [math.nan if ref_fp8(code) is None else float(ref_fp8(code)) for code in range(256)]
FP8_UNITS = [0 if ref_fp8(code) is None else int(ref_fp8(code) * 512) for code in range(256)]


def float_tokens(tokens):
    keys = numpy.array([[FP8_FLOAT[b] for b in key] for key, _ in tokens])
    values = numpy.array([[FP8_FLOAT[b] for b in value] for _, value in tokens])
    return keys, values


def bf16_float(q):
    return float_of(q << 16)


def merge_tiles(query, tiles, scale):
    """Merge of the tiles' (m, l, acc) against softmax over all their tokens."""
    results = []
    for tokens in tiles:
        blocks = [tokens[i:i + 16] for i in range(0, len(tokens), 16)]
        results.append(am.attend_head(query, blocks, scale))

    m = numpy.array([float_of(r.m) for r in results])
    big_m = m.max()
    weights = numpy.exp(m - big_m)
    l_merged = sum(w * float_of(r.l) for w, r in zip(weights, results))
    acc_merged = sum(w * numpy.array([float_of(a) for a in r.acc]) for w, r in zip(weights, results))
    merged = acc_merged / l_merged

    everything = [token for tokens in tiles for token in tokens]
    keys, values = float_tokens(everything)
    q = numpy.array([bf16_float(x) for x in query])
    scores = float_of(scale) * (keys @ q)
    top = scores.max()
    exact_weights = numpy.exp(scores - top)
    reference = exact_weights @ values / exact_weights.sum()
    return merged, reference, values, big_m, top, l_merged / exact_weights.sum() * math.exp(big_m - top)


def random_fp8(rng, sigma):
    while True:
        code = rng.getrandbits(8)
        if abs(FP8_FLOAT[code]) <= 4 * sigma:
            return code


@check
def merge_against_softmax(c):
    # Each weight p is rounded to BF16, a relative error of at most 2^-9.
    # Normalized by the sum of the same weights, the output then moves by at
    # most 2^-9 / (1 - 2^-9) of max |v - out| in each dimension. The tolerance
    # takes 2^-8 of that spread for the score truncation to 2^-16, exp2neg's
    # 1.5e-5 and the factor F, plus 2e-5 of max |v| for 128 FP32 additions.
    rng = random.Random(17)
    scale = 0x3E000000
    cases = []

    # random tiles of random sizes
    for _ in range(12):
        tiles = []
        for _ in range(rng.randint(2, 5)):
            count = rng.randint(1, 128)
            tiles.append([(bytes(random_fp8(rng, 1.0) for _ in range(64)),
                           bytes(random_fp8(rng, 2.0) for _ in range(64))) for _ in range(count)])
        query = tuple(am.fp32_to_bf16(bits_of(rng.gauss(0, 1.5))) for _ in range(64))
        cases.append((query, tiles, scale))

    # scores 16 and 0: q.k of 16 and 0 at a scale of 1/8 and of 1
    query = tuple([0x3F80] + [0] * 63)
    sixteen = (bytes([0x58] + [0x38] * 63), bytes([0x38] * 64))
    zero = (bytes([0x00] + [0x38] * 63), bytes([0xC0] * 64))
    cases.append((query, [[sixteen], [zero]], 0x3E000000))
    cases.append((query, [[sixteen], [zero]], 0x3F800000))
    cases.append((query, [[sixteen, zero], [zero, zero]], 0x3E000000))

    for index, (query, tiles, scale) in enumerate(cases):
        merged, reference, values, big_m, top, l_ratio = merge_tiles(query, tiles, scale)
        if index == 0:
            merged = c.result(merged, bad=lambda v: v + 0.05 * numpy.abs(values).max())
        spread = numpy.abs(values - reference).max(axis=0)
        tolerance = 2.0 ** -8 * spread + 2e-5 * numpy.abs(values).max()
        worst = numpy.max(numpy.abs(merged - reference) - tolerance)
        c.expect(worst <= 0, f"merge case {index}: error exceeds tolerance by {worst:.3e}")
        c.expect(abs(big_m - top) <= 1e-5 * (1 + abs(top)), f"merge case {index}: M {big_m} against {top}")
        c.expect(abs(l_ratio - 1) <= 2.0 ** -8, f"merge case {index}: L off by {l_ratio - 1:.3e}")

    # the two-tile case gives weights e^2 / (e^2 + 1) and 1 / (e^2 + 1)
    merged, reference, *_ = merge_tiles(query, [[sixteen], [zero]], 0x3E000000)
    weight = math.exp(2) / (math.exp(2) + 1)
    c.expect(abs(weight - 0.8808) < 1e-4, "scores 16 and 0 weight")
    c.expect(abs(merged[1] - (weight - 2 * (1 - weight))) < 2.0 ** -8 * 3,
             f"scores 16 and 0: merged {merged[1]}, expected {weight - 2 * (1 - weight)}")


@check
def head_special_values(c):
    ones = bytes([0x38] * 64)
    query = tuple([0x3F80] * 64)

    # no token gives m = -inf, l = 0, acc = 0
    empty = am.attend_head(query, [], 0x3E000000)
    c.expect(c.result(empty.m) == am.NEG_INF and empty.l == 0 and empty.acc == [0] * 64
             and not empty.clamped, "empty head")

    # one token: m is the score, l is 1 x F with u = r x 65536 - G
    single = am.attend_head(query, [[(ones, ones)]], 0x3E000000)
    c.expect(single.m == bits_of(8.0), f"single m {single.m:08x}")
    c.expect(abs(float_of(single.l) - 1.0) < 2.0 ** -8, f"single l {float_of(single.l)}")

    # an FP8 NaN key makes m NaN and F = 1
    nan_key = bytes([0x7F] + [0x38] * 63)
    nan_head = am.attend_head(query, [[(ones, ones), (nan_key, ones)]], 0x3E000000)
    c.expect(nan_head.m == am.CANONICAL_NAN and nan_head.clamped, "NaN key")

    # an FP8 NaN value poisons its dimension only
    nan_value = bytes([0xFF] + [0x38] * 63)
    poisoned = am.attend_head(query, [[(ones, nan_value)]], 0x3E000000)
    c.expect(poisoned.acc[0] == am.CANONICAL_NAN and not am.fp32_is_nan(poisoned.acc[1]), "NaN value")

    # a rise of 160 between blocks flushes a value 2^-9 accumulated earlier
    low_key = bytes([0x00] * 64)
    tiny_value = bytes([0x01] * 64)
    high_key = bytes([0x38] * 64)
    stats = {}
    rise = am.attend_head(tuple([0x4300] * 64), [[(low_key, tiny_value)], [(high_key, low_key)]],
                          0x3F800000, stats)
    c.expect(stats.get("rescale_flush", 0) >= 64, f"rescale flush events {stats}")
    c.expect(rise.acc == [0] * 64, "flushed accumulators")

    # an infinite query limits Y and sets SCORE_CLAMPED
    inf_head = am.attend_head(tuple([0x7F80] + [0] * 63), [[(ones, ones)]], 0x3E000000)
    c.expect(inf_head.m == am.POS_INF and inf_head.clamped and inf_head.l == 0x3F800000,
             f"infinite query m {inf_head.m:08x} l {inf_head.l:08x}")


@check
def group_against_softmax(c):
    # Each head of a group must be softmax attention over exactly the tokens
    # of its selected blocks below the snapshot, within the merge tolerance.
    rng = random.Random(21)
    tokens = [(bytes(random_fp8(rng, 1.0) for _ in range(64)),
               bytes(random_fp8(rng, 2.0) for _ in range(64))) for _ in range(170)]
    tile = make_tile_with(tokens)
    query = [tuple(am.fp32_to_bf16(bits_of(rng.gauss(0, 1))) for _ in range(64)) for _ in range(8)]
    for snapshot in (170, 165, 161, 9):
        result = tile.run_group(am.Group(5, 0, query, 0x3E000000, 3, 0), snapshot=snapshot)
        c.expect(len(result.slots) == min(8, -(-snapshot // 16)), f"slots at {snapshot}")
        seen = [tokens[t] for n in result.slots for t in range(16 * n, min(16 * n + 16, snapshot))]
        keys, values = float_tokens(seen)
        for head in range(8):
            outcome = result.heads[head]
            out = numpy.array([float_of(a) for a in outcome.acc]) / float_of(outcome.l)
            if head == 0 and snapshot == 170:
                out = c.result(out, bad=lambda v: v + 0.05 * numpy.abs(values).max())
            scores = 0.125 * (keys @ numpy.array([bf16_float(x) for x in query[head]]))
            weights = numpy.exp(scores - scores.max())
            reference = weights @ values / weights.sum()
            spread = numpy.abs(values - reference).max(axis=0)
            tolerance = 2.0 ** -8 * spread + 2e-5 * numpy.abs(values).max()
            worst = numpy.max(numpy.abs(out - reference) - tolerance)
            c.expect(worst <= 0, f"snapshot {snapshot} head {head}: error exceeds tolerance by {worst:.3e}")
            c.expect(abs(float_of(outcome.m) - scores.max()) <= 1e-5 * (1 + abs(scores.max())),
                     f"snapshot {snapshot} head {head}: m")


def make_tile_with(tokens, pool_shift=6, eco=False):
    tile = am.Tile(eco)
    if pool_shift != 6:
        tile.config_write(am.REG_POOL_SHIFT, pool_shift)
    for key, value in tokens:
        tile.append(key, value)
    return tile


def feed(tile, beats):
    out = []
    for beat in beats:
        got = tile.tc_beat(beat)
        if got is not None:
            out.append(got)
    return out


@check
def packets_and_flags(c):
    rng = random.Random(18)
    query = [tuple(rng.getrandbits(16) & 0x3FFF for _ in range(64)) for _ in range(8)]
    payload = am.query_payload(query)
    c.expect(am.decode_query_payload(payload) == query, "query payload layout")
    c.expect((payload[5] >> 16 * 3) & 0xFFFF == query[1][16 + 3], "query beat 5 holds head 1 dims 16 to 31")

    tile = am.Tile()
    c.expect(c.result(tile.score_scale) == 0x3E000000 and tile.query_shift == 3 and tile.pool_shift == 6,
             "reset values")
    feed(tile, [am.config_header(am.REG_POOL_SHIFT, 0xFFFFFFF4)])
    c.expect(tile.pool_shift == 4, "POOL_SHIFT takes bits 3:0 at count 0")
    feed(tile, [am.config_header(am.REG_QUERY_SHIFT, 0x1D)])
    c.expect(tile.query_shift == -3, "QUERY_SHIFT is signed")
    feed(tile, [am.config_header(am.REG_QUERY_SHIFT, 0xFFFFFF0F)])
    c.expect(tile.query_shift == 15, "QUERY_SHIFT ignores upper bits")

    tile.append(bytes(64), bytes(64))
    feed(tile, [am.config_header(am.REG_POOL_SHIFT, 7)])
    c.expect(tile.pool_shift == 4 and tile.flags == am.POOL_SHIFT_DROPPED, "POOL_SHIFT dropped")

    # malformed packets are skipped whole, payload beats included
    bogus_scale = am.config_header(am.REG_SCORE_SCALE, 0x7F000000)
    sequence = [am.raw_header(am.OP_QUERY, 3), bogus_scale, am.clear_header(), bogus_scale,
                am.raw_header(0x07, 2), am.clear_header(), bogus_scale,
                am.raw_header(am.OP_CLEAR, 1), am.query_header(1, 0),
                am.raw_header(am.OP_CONFIG, 1), bogus_scale,
                am.raw_header(0x00, 0)]
    groups = feed(tile, sequence)
    c.expect(not groups and tile.score_scale == 0x3E000000 and tile.count == 1,
             "malformed packets change nothing")
    c.expect(tile.flags == am.POOL_SHIFT_DROPPED | am.PACKET_ERROR, "PACKET_ERROR set")

    feed(tile, [am.config_header(am.REG_FLAG_CLEAR, 0xFFFFFFF9)])
    c.expect(tile.flags == am.POOL_SHIFT_DROPPED, "FLAG_CLEAR bit 0 only")
    feed(tile, [am.config_header(0x04, 0x12345678), am.config_header(0xFF, 0)])
    c.expect(tile.flags == am.POOL_SHIFT_DROPPED | am.PACKET_ERROR, "unknown register")

    # a group copies configuration and flags at its header
    groups = feed(tile, [am.query_header(0xBEEF, 2000)] + payload)
    feed(tile, [am.config_header(am.REG_SCORE_SCALE, 0x40000000), am.config_header(am.REG_FLAG_CLEAR, 7)])
    group = groups[0]
    c.expect(group.count == 1024 and group.tag == 0xBEEF and group.query_shift == 15
             and group.score_scale == 0x3E000000
             and group.flags == am.POOL_SHIFT_DROPPED | am.PACKET_ERROR and group.queries == query,
             "group context")
    c.expect(tile.flags == 0, "FLAG_CLEAR all")

    # a KV clear empties the cache, and a core reset restores everything
    c.expect(feed(tile, [am.clear_header()]) == ["clear"], "KV clear decoded")
    tile.kv_clear()
    c.expect(tile.count == 0, "KV clear")
    for n in range(1030):
        tile.append(bytes([n & 0x3F] * 64), bytes(64))
    c.expect(tile.count == 1024 and tile.flags == am.KV_OVERFLOW
             and tile.tokens[0].key == bytes(64) and tile.tokens[-1].key == bytes([1023 & 0x3F] * 64),
             "tokens past 1,024 dropped whole")
    tile.core_reset()
    c.expect(tile.count == 0 and tile.flags == 0 and tile.score_scale == 0x3E000000
             and tile.query_shift == 3 and tile.pool_shift == 6, "core reset")


@check
def result_beats(c):
    rng = random.Random(19)
    keys = [bytes(random_fp8(rng, 1.0) for _ in range(64)) for _ in range(40)]
    tile = make_tile_with([(key, key) for key in keys])
    query = [tuple(am.fp32_to_bf16(bits_of(rng.gauss(0, 1))) for _ in range(64)) for _ in range(8)]
    group = am.Group(0x1234, 40, query, 0x3E000000, 3, am.PACKET_ERROR)
    result = tile.run_group(group)
    beats = result.beats
    c.expect(len(beats) == 72, "72 beats")
    for head in range(8):
        header = am.decode_header(c.result(beats[9 * head], bad=lambda v: v ^ (1 << 16)))
        c.expect(header["tag"] == 0x1234 and header["head"] == head and header["count"] == 40
                 and header["blocks"] == result.slots and header["slot_valid"] == 0x07
                 and header["flags"] & 7 == am.PACKET_ERROR, f"header of head {head}: {header}")
        c.expect(header["m"] == result.heads[head].m and header["l"] == result.heads[head].l, "m and l")
        for k in range(1, 9):
            for i in range(8):
                word = (beats[9 * head + k] >> (32 * i)) & 0xFFFFFFFF
                c.expect(word == result.heads[head].acc[8 * (k - 1) + i], "accumulator layout")
    c.expect(sorted(result.slots) == [0, 1, 2], "three blocks for 40 tokens")

    # the newest block's pooled key covers only the tokens below the snapshot
    partial = tile.pooled_keys(36)
    c.expect(partial[2] == am.pooled_key(keys[32:36], 6), "partial block pooled key")
    masked = tile.run_group(am.Group(1, 0, query, 0x3E000000, 3, 0), snapshot=36)
    c.expect(masked.beats != beats, "masking changes the result")

    empty = am.Tile().run_group(am.Group(7, 0, query, 0x3E000000, 3, 0))
    header = am.decode_header(empty.beats[0])
    c.expect(header["m"] == am.NEG_INF and header["l"] == 0 and header["slot_valid"] == 0
             and header["flags"] == 0 and all(beat == 0 for beat in empty.beats[1:9]), "empty cache")

    # token and query beat layouts
    key = bytes(range(64))
    value = bytes(range(64, 128))
    token = am.token_beats(key, value)
    c.expect(token[1] & 0xFF == 8 and token[9] >> 56 == 64 + 15, "token beat layout")
    c.expect(am.decode_token_beats(token) == (key, value), "token beats round trip")


# ECO revision selection

def best_of(scores, candidates, count):
    """Repeated search for the highest score, the lower block winning a tie."""
    remaining = list(candidates)
    chosen = []
    while remaining and len(chosen) < count:
        best = remaining[0]
        for n in remaining:
            if scores[n] > scores[best]:
                best = n
        chosen.append(best)
        remaining.remove(best)
    return chosen


def nearest_fp8(value):
    return min((code for code in range(256) if not math.isnan(FP8_FLOAT[code])),
               key=lambda code: abs(FP8_FLOAT[code] - value))


def eco_table_slots(snapshot, scores):
    """Slots 0 to 7 for a snapshot, row by row from the ECO revision's table."""
    n = -(-snapshot // 16)
    if snapshot == 0:
        return [None] * 8
    if snapshot <= 16:
        return [None] * 6 + [0, None]
    if snapshot <= 32:
        return [None] * 6 + [0, 1]
    ranked = best_of(scores, range(1, n - 1), 6)
    if snapshot <= 112:
        assert len(ranked) == n - 2 <= 5
    else:
        assert len(ranked) == 6
    return ranked + [None] * (6 - len(ranked)) + [0, n - 1]


@check
def eco_selection_table(c):
    rng = random.Random(20)
    snapshots = [0, 1, 2, 15, 16, 17, 18, 31, 32, 33, 34, 48, 49, 97, 111, 112,
                 113, 114, 128, 129, 500, 1008, 1009, 1023, 1024]
    first = True
    for snapshot in snapshots:
        blocks = -(-snapshot // 16)
        for trial in range(40):
            spread = rng.choice([1, 3, 1000])
            scores = [rng.randint(-spread, spread) for _ in range(blocks)]
            got = am.select_blocks(scores, eco=True)
            if first and blocks >= 3:
                got = c.result(got, bad=lambda v: v[6:] + v[:6])
                first = False
            expected = eco_table_slots(snapshot, scores)
            c.expect(got == expected, f"snapshot {snapshot}, scores {scores}: {got}, expected {expected}")
            used = [n for n in got if n is not None]
            c.expect(len(used) == len(set(used)), f"snapshot {snapshot}: a block in two slots {got}")

    # the base selection is unchanged by the option
    for trial in range(100):
        scores = [rng.randint(-3, 3) for _ in range(rng.randint(0, 64))]
        c.expect(am.select_blocks(scores) == best_of(scores, range(len(scores)), 8),
                 f"base selection of {scores}")


@check
def eco_selection_ties(c):
    cases = [
        # ties among the ranked blocks go to the lower block
        ([0, 5, 7, 7, 1, 7, 2, 3, 4, 0], [2, 3, 5, 1, 8, 7, 0, 9]),
        # block 0 and the newest block with the highest scores stay in slots 6 and 7
        ([100, 1, 2, 3, 4, 5, 6, 7, 100], [7, 6, 5, 4, 3, 2, 0, 8]),
        # a ranked block tied with block 0 takes slot 0, block 0 keeps slot 6
        ([9, 1, 2, 3, 9, 5, 6, 0, 9, 9], [4, 8, 6, 5, 3, 2, 0, 9]),
        # a tie at the cut between the sixth and seventh ranked blocks
        ([0, 9, 8, 7, 6, 5, 4, 1, 2, 4, 3, 0], [1, 2, 3, 4, 5, 6, 0, 11]),
        # block 0 and the newest block with the lowest scores
        ([-50, 3, 1, 2, -50], [1, 3, 2, None, None, None, 0, 4]),
        # all scores equal, as with a group sum of zero
        ([0] * 64, [1, 2, 3, 4, 5, 6, 0, 63]),
    ]
    for index, (scores, expected) in enumerate(cases):
        got = am.select_blocks(scores, eco=True)
        if index == 0:
            got = c.result(got, bad=lambda v: [v[1], v[0]] + v[2:])
        c.expect(got == expected, f"scores {scores}: {got}, expected {expected}")

    base = am.select_blocks([100, 1, 2, 3, 4, 5, 6, 7, 100])
    c.expect(base[:2] == [0, 8], f"base revision ranks block 0 and the newest block first: {base}")


@check
def eco_result_beats(c):
    rng = random.Random(21)
    topics = [[rng.gauss(0, 1) for _ in range(64)] for _ in range(4)]
    tokens = []
    for t in range(129):
        block = t // 16
        topic = topics[0] if block in (0, 7) else topics[1 + block % 3]
        strength = 1.5 if block in (0, 7) else 0.5
        key = bytes(nearest_fp8(strength * topic[d] + rng.gauss(0, 0.3)) for d in range(64))
        value = bytes(random_fp8(rng, 1.0) for _ in range(64))
        tokens.append((key, value))
    eco = make_tile_with(tokens, eco=True)
    base = make_tile_with(tokens)
    query = [tuple(am.fp32_to_bf16(bits_of(topics[0][d] + rng.gauss(0, 0.5))) for d in range(64))
             for _ in range(8)]
    scale = 0x3E000000

    first = True
    for snapshot in (0, 1, 9, 16, 17, 20, 32, 33, 36, 112, 113, 129):
        group = am.Group(0x0EC0 + snapshot, 0, query, scale, 3, am.PACKET_ERROR)
        result = eco.run_group(group, snapshot=snapshot)
        expected = eco_table_slots(snapshot, result.scores)
        c.expect(result.slots == expected, f"snapshot {snapshot}: slots {result.slots}, expected {expected}")
        valid = sum(1 << i for i, n in enumerate(expected) if n is not None)

        # heads over the selected blocks in slot order, masked at the snapshot
        blocks = [[] if n is None else [tokens[t] for t in range(16 * n, min(16 * n + 16, snapshot))]
                  for n in expected]
        for head in range(8):
            beat = result.beats[9 * head]
            if first and snapshot == 36:
                beat = c.result(beat, bad=lambda v: v ^ (1 << 102))
                first = False
            header = am.decode_header(beat)
            c.expect(header["slots"] == expected and header["slot_valid"] == valid
                     and header["count"] == snapshot and header["head"] == head,
                     f"snapshot {snapshot} head {head}: header {header}")
            empty_fields = [(beat >> (48 + 6 * i)) & 0x3F for i, n in enumerate(expected) if n is None]
            c.expect(not any(empty_fields), f"snapshot {snapshot}: empty slot fields not 0")
            want = am.attend_head(query[head], blocks, scale)
            c.expect(header["m"] == want.m and header["l"] == want.l
                     and result.heads[head].acc == want.acc, f"snapshot {snapshot} head {head}: result")

        # block 0 as the newest block is gathered once, and the heads match the base revision's
        if 1 <= snapshot <= 16:
            other = base.run_group(group, snapshot=snapshot)
            c.expect(other.slots == [0] and [h.m for h in other.heads] == [h.m for h in result.heads]
                     and [h.l for h in other.heads] == [h.l for h in result.heads]
                     and [h.acc for h in other.heads] == [h.acc for h in result.heads],
                     f"snapshot {snapshot}: heads differ from the base revision")
            twice = am.attend_head(query[0], [blocks[6], blocks[6]], scale)
            c.expect(twice.l != result.heads[0].l, f"snapshot {snapshot}: gathering block 0 twice goes unseen")

    # block 0 and a newest block of one token with the highest scores keep slots 6 and 7
    group = am.Group(1, 0, query, scale, 3, 0)
    result = eco.run_group(group, snapshot=113)
    top = sorted(range(8), key=lambda n: -result.scores[n])[:2]
    c.expect(sorted(top) == [0, 7] and result.slots[6:] == [0, 7],
             f"newest block of one token: scores {result.scores}, slots {result.slots}")
    c.expect(sorted(base.run_group(group, snapshot=113).slots[:2]) == [0, 7],
             "the base revision ranks block 0 and the newest block first")


def main():
    passed = failed = 0
    for function in CHECKS:
        name = function.__name__
        print(f"  {name} ...", flush=True)
        started = time.time()
        c = Check(name)
        try:
            function(c)
        except Exception as error:
            c.failures.append(f"exception {type(error).__name__}: {error}")
        if c.failures:
            failed += 1
            shown = [f for f in c.failures if f]
            print(f"FAIL {name}: {len(c.failures)} failures of {c.compared} comparisons")
            for failure in shown[:5]:
                print(f"    {failure}")
        else:
            passed += 1
            print(f"ok   {name}: {c.compared} comparisons, {time.time() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
