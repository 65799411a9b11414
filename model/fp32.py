# ----------------------------------------------------------------------
# fp32.py    FP32 arithmetic of the solver on bit patterns
# ----------------------------------------------------------------------

import struct
from math import isqrt

NAN      = 0x7FC00000
POS_INF  = 0x7F800000
NEG_INF  = 0xFF800000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE      = 0x3F800000
HALF     = 0x3F000000

# Operand classes
ZERO   = 0
FINITE = 1
INF    = 2
NAN_C  = 3


def decode(x):
    """Return (class, sign, mantissa, exponent) with value mantissa * 2^exponent."""
    x &= 0xFFFFFFFF
    sign = x >> 31
    exp_field = (x >> 23) & 0xFF
    frac = x & 0x7FFFFF
    if exp_field == 0:
        return ZERO, sign, 0, 0
    if exp_field == 0xFF:
        return (NAN_C if frac else INF), sign, 0, 0
    return FINITE, sign, frac | 0x800000, exp_field - 150


def zero(sign):
    return NEG_ZERO if sign else POS_ZERO


def inf(sign):
    return NEG_INF if sign else POS_INF


def round_pack(sign, mant, exp, sticky=False):
    """Round (mant + sticky) * 2^exp to 24 bits, ties to even, with the flush rules."""
    if mant == 0:
        return zero(sign)
    width = mant.bit_length()
    if width > 24:
        shift = width - 24
        rest = mant & ((1 << shift) - 1)
        mant >>= shift
        exp += shift
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or (mant & 1))):
            mant += 1
        if mant == 1 << 24:
            mant >>= 1
            exp += 1
    else:
        # Callers provide at least 26 bits whenever sticky can be set
        assert not sticky or width >= 26
        mant <<= 24 - width
        exp -= 24 - width
    unbiased = exp + 23
    if unbiased < -126:
        return zero(sign)
    if unbiased > 127:
        return inf(sign)
    return (sign << 31) | ((unbiased + 127) << 23) | (mant & 0x7FFFFF)


def fp_is_finite(x):
    return ((x >> 23) & 0xFF) != 0xFF


def fp_is_nan(x):
    return ((x >> 23) & 0xFF) == 0xFF and (x & 0x7FFFFF) != 0


def fp_neg(x):
    return (x ^ 0x80000000) & 0xFFFFFFFF


# ----------------------------------------------------------------------
# Add and subtract
# ----------------------------------------------------------------------

def fp_add(a, b):
    ca, sa, ma, ea = decode(a)
    cb, sb, mb, eb = decode(b)
    if ca == NAN_C or cb == NAN_C:
        return NAN
    if ca == INF and cb == INF:
        return inf(sa) if sa == sb else NAN
    if ca == INF:
        return inf(sa)
    if cb == INF:
        return inf(sb)
    if ca == ZERO and cb == ZERO:
        return zero(sa & sb)
    if ca == ZERO:
        return round_pack(sb, mb, eb)
    if cb == ZERO:
        return round_pack(sa, ma, ea)
    base = min(ea, eb)
    total = ((-ma if sa else ma) << (ea - base)) + ((-mb if sb else mb) << (eb - base))
    if total == 0:
        return POS_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), base)


def fp_sub(a, b):
    return fp_add(a, fp_neg(b))


# ----------------------------------------------------------------------
# Multiply, divide and square root
# ----------------------------------------------------------------------

def fp_mul(a, b):
    ca, sa, ma, ea = decode(a)
    cb, sb, mb, eb = decode(b)
    sign = sa ^ sb
    if ca == NAN_C or cb == NAN_C:
        return NAN
    if ca == INF or cb == INF:
        if ca == ZERO or cb == ZERO:
            return NAN
        return inf(sign)
    if ca == ZERO or cb == ZERO:
        return zero(sign)
    return round_pack(sign, ma * mb, ea + eb)


def fp_div(a, b):
    ca, sa, ma, ea = decode(a)
    cb, sb, mb, eb = decode(b)
    sign = sa ^ sb
    if ca == NAN_C or cb == NAN_C:
        return NAN
    if ca == INF:
        return NAN if cb == INF else inf(sign)
    if cb == INF:
        return zero(sign)
    if cb == ZERO:
        return NAN if ca == ZERO else inf(sign)
    if ca == ZERO:
        return zero(sign)
    # 24-bit by 24-bit quotient with at least 26 significant bits
    quotient, remainder = divmod(ma << 28, mb)
    return round_pack(sign, quotient, ea - eb - 28, remainder != 0)


def fp_sqrt(a):
    ca, sa, ma, ea = decode(a)
    if ca == NAN_C:
        return NAN
    if ca == ZERO:
        return zero(sa)
    if sa:
        return NAN
    if ca == INF:
        return POS_INF
    if ea & 1:
        ma <<= 1
        ea -= 1
    # Radicand of at least 52 bits gives a root of at least 26 bits
    radicand = ma << 30
    root = isqrt(radicand)
    return round_pack(0, root, (ea - 30) // 2, root * root != radicand)


# ----------------------------------------------------------------------
# Conversion, exact scaling and the pivot guard comparison
# ----------------------------------------------------------------------

def int_to_fp(n):
    if n == 0:
        return POS_ZERO
    return round_pack(1 if n < 0 else 0, abs(n), 0)


def fp_scale2(x, n):
    cls, sign, mant, exp = decode(x)
    if cls == NAN_C:
        return NAN
    if cls == INF:
        return inf(sign)
    if cls == ZERO:
        return zero(sign)
    return round_pack(sign, mant, exp + n)


def fp_ge(a, b):
    """a >= b with zero-exponent inputs as zeros; NaN fails."""
    if fp_is_nan(a) or fp_is_nan(b):
        return False
    return _order(a) >= _order(b)


def _order(x):
    cls, sign, mant, exp = decode(x)
    if cls == ZERO:
        return 0
    magnitude = (1 << 300) if cls == INF else mant << (exp + 149)
    return -magnitude if sign else magnitude


def pivot_ok(s, floor):
    """The pivot guard keeps s when s >= floor and s is not +Inf."""
    return fp_ge(s, floor) and s != POS_INF


def to_float(x):
    return struct.unpack('<f', struct.pack('<I', x & 0xFFFFFFFF))[0]


def from_float(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]
