# ----------------------------------------------------------------------
# check_fp32.py    FP32 model against numpy and special cases
# ----------------------------------------------------------------------

import random
import sys

import numpy as np

from model import fp32
from model.fp32 import NAN, POS_INF, NEG_INF, POS_ZERO, NEG_ZERO, ONE

F32_MIN_NORMAL = 0x00800000
F32_MAX        = 0x7F7FFFFF
SUBNORMAL      = 0x00000123
NEG_SUBNORMAL  = 0x80400000


def bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def f32(pattern):
    return np.array([pattern], dtype=np.uint32).view(np.float32)[0]


def random_normal(rng, exp_low, exp_high):
    return (rng.getrandbits(1) << 31) | (rng.randint(exp_low, exp_high) << 23) | rng.getrandbits(23)


# ----------------------------------------------------------------------
# Random operands against numpy
# ----------------------------------------------------------------------

def random_checks(rng, count):
    failures = []
    with np.errstate(all='ignore'):
        for _ in range(count):
            # Exponents kept central so that no result can be subnormal or overflow
            a = random_normal(rng, 80, 174)
            b = random_normal(rng, 80, 174)
            if rng.random() < 0.2:
                b = (a & 0xFF800000) | rng.getrandbits(23) | (rng.getrandbits(1) << 31)
            fa, fb = f32(a), f32(b)
            expected = {
                'add':  bits(fa + fb),
                'sub':  bits(fa - fb),
                'mul':  bits(fa * fb),
                'div':  bits(fa / fb),
                'sqrt': bits(np.sqrt(np.abs(fa))),
            }
            got = {
                'add':  fp32.fp_add(a, b),
                'sub':  fp32.fp_sub(a, b),
                'mul':  fp32.fp_mul(a, b),
                'div':  fp32.fp_div(a, b),
                'sqrt': fp32.fp_sqrt(a & 0x7FFFFFFF),
            }
            for name in expected:
                if expected[name] != got[name]:
                    failures.append(f'{name} {a:08x} {b:08x}: model {got[name]:08x} numpy {expected[name]:08x}')
            n = rng.randint(-(1 << 62), 1 << 62) >> rng.randint(0, 62)
            if fp32.int_to_fp(n) != bits(np.float32(np.int64(n))):
                failures.append(f'int_to_fp {n}: model {fp32.int_to_fp(n):08x}')
            shift = rng.randint(-60, 60)
            if fp32.fp_scale2(a, shift) != bits(np.float32(np.ldexp(np.float64(fa), shift))):
                failures.append(f'fp_scale2 {a:08x} {shift}: model {fp32.fp_scale2(a, shift):08x}')
            if fp32.fp_ge(a, b) != bool(fa >= fb):
                failures.append(f'fp_ge {a:08x} {b:08x}')
    return failures


# ----------------------------------------------------------------------
# Special cases of the specification
# ----------------------------------------------------------------------

SPECIAL = [
    # Zero-exponent inputs are zeros of their sign
    ('add',  SUBNORMAL,     NEG_SUBNORMAL, POS_ZERO),
    ('add',  NEG_SUBNORMAL, NEG_ZERO,      NEG_ZERO),
    ('add',  ONE,           SUBNORMAL,     ONE),
    ('mul',  SUBNORMAL,     F32_MAX,       POS_ZERO),
    ('mul',  NEG_SUBNORMAL, ONE,           NEG_ZERO),
    ('mul',  SUBNORMAL,     POS_INF,       NAN),
    ('div',  ONE,           SUBNORMAL,     POS_INF),
    ('div',  SUBNORMAL,     SUBNORMAL,     NAN),
    ('sqrt', NEG_SUBNORMAL, 0,             NEG_ZERO),
    # Flush of small results and overflow
    ('mul',  0x20000000,    0x1F800000,    POS_ZERO),
    ('mul',  0xA0000000,    0x1F800000,    NEG_ZERO),
    ('mul',  0x00FFFFFF,    0x3F000000,    POS_ZERO),
    ('mul',  0x00800001,    0x3F7FFFFE,    0x00800000),
    ('mul',  0x00800000,    0x3F7FFFFF,    POS_ZERO),
    ('sub',  0x00800001,    0x00800000,    POS_ZERO),
    ('sub',  0x00800000,    0x00800001,    NEG_ZERO),
    ('mul',  0x7F000000,    0x40000000,    POS_INF),
    ('add',  F32_MAX,       0x73000000,    POS_INF),
    ('add',  F32_MAX,       0x72FFFFFF,    F32_MAX),
    ('div',  0x00800000,    0x40000000,    POS_ZERO),
    ('div',  F32_MAX,       0x3F000000,    POS_INF),
    # Exact cancellation and signed zeros
    ('add',  ONE,           0xBF800000,    POS_ZERO),
    ('sub',  0xC0400000,    0xC0400000,    POS_ZERO),
    ('add',  NEG_ZERO,      NEG_ZERO,      NEG_ZERO),
    ('add',  POS_ZERO,      NEG_ZERO,      POS_ZERO),
    ('sub',  NEG_ZERO,      POS_ZERO,      NEG_ZERO),
    ('mul',  NEG_ZERO,      ONE,           NEG_ZERO),
    ('div',  NEG_ZERO,      0xC0000000,    POS_ZERO),
    # Infinities and NaN
    ('add',  POS_INF,       NEG_INF,       NAN),
    ('sub',  POS_INF,       POS_INF,       NAN),
    ('add',  POS_INF,       F32_MAX,       POS_INF),
    ('mul',  POS_ZERO,      NEG_INF,       NAN),
    ('mul',  NEG_INF,       0xC0000000,    POS_INF),
    ('div',  POS_ZERO,      NEG_ZERO,      NAN),
    ('div',  POS_INF,       NEG_INF,       NAN),
    ('div',  0xC0000000,    POS_ZERO,      NEG_INF),
    ('div',  0x40000000,    NEG_ZERO,      NEG_INF),
    ('div',  ONE,           NEG_INF,       NEG_ZERO),
    ('div',  NEG_INF,       ONE,           NEG_INF),
    ('sqrt', 0xBF800000,    0,             NAN),
    ('sqrt', NEG_ZERO,      0,             NEG_ZERO),
    ('sqrt', POS_INF,       0,             POS_INF),
    ('sqrt', NEG_INF,       0,             NAN),
    ('add',  0xFFC00001,    ONE,           NAN),
    ('mul',  0x7F800001,    ONE,           NAN),
    ('sqrt', 0xFFFFFFFF,    0,             NAN),
    # Rounding ties to even
    ('add',  0x4B800000,    0x3F800000,    0x4B800000),
    ('add',  0x4B800001,    0x3F800000,    0x4B800002),
    ('sqrt', 0x40000000,    0,             0x3FB504F3),
    ('div',  ONE,           0x40400000,    0x3EAAAAAB),
]


def special_checks():
    failures = []
    for name, a, b, expected in SPECIAL:
        op = {'add': fp32.fp_add, 'sub': fp32.fp_sub, 'mul': fp32.fp_mul, 'div': fp32.fp_div}.get(name)
        got = fp32.fp_sqrt(a) if name == 'sqrt' else op(a, b)
        if got != expected:
            failures.append(f'special {name} {a:08x} {b:08x}: model {got:08x} expected {expected:08x}')

    conversions = [
        (0, POS_ZERO), (1, ONE), (-1, 0xBF800000), ((1 << 24) + 1, 0x4B800000),
        ((1 << 24) + 3, 0x4B800002), (-(1 << 43) + 1, 0xD5000000),
        (1 << 128, POS_INF), ((1 << 128) - (1 << 103), POS_INF), ((1 << 128) - (1 << 104), F32_MAX),
    ]
    for n, expected in conversions:
        if fp32.int_to_fp(n) != expected:
            failures.append(f'int_to_fp {n}: model {fp32.int_to_fp(n):08x} expected {expected:08x}')

    scalings = [
        (ONE, -126, F32_MIN_NORMAL), (ONE, -127, POS_ZERO), (0xBF800000, -127, NEG_ZERO),
        (ONE, 127, 0x7F000000), (ONE, 128, POS_INF), (SUBNORMAL, 100, POS_ZERO), (NAN, 3, NAN),
    ]
    for x, n, expected in scalings:
        if fp32.fp_scale2(x, n) != expected:
            failures.append(f'fp_scale2 {x:08x} {n}: model {fp32.fp_scale2(x, n):08x} expected {expected:08x}')

    floor = 0x37800000
    guards = [
        (floor, True), (0x377FFFFF, False), (NAN, False), (POS_INF, False), (NEG_ZERO, False),
        (0xBF800000, False), (0x7F7FFFFF, True),
    ]
    for s, expected in guards:
        if fp32.pivot_ok(s, floor) != expected:
            failures.append(f'pivot guard {s:08x}: model {fp32.pivot_ok(s, floor)} expected {expected}')
    if fp32.fp_ge(POS_ZERO, NEG_ZERO) is not True or fp32.fp_ge(SUBNORMAL, POS_ZERO) is not True:
        failures.append('fp_ge on zeros')
    return failures


def main():
    rng = random.Random(1)
    failures = special_checks() + random_checks(rng, 40000)
    for line in failures[:20]:
        print('FAIL', line)
    if failures:
        print(f'fp32 check: {len(failures)} failures')
        return 1
    print(f'fp32 check: {len(SPECIAL)} special cases and 40000 random operand sets pass')
    return 0


if __name__ == '__main__':
    sys.exit(main())
