# ----------------------------------------------------------------------------
# arith.py    lane number format and operations, bit exact
# ----------------------------------------------------------------------------

import math
from collections import namedtuple

# ============================================================================
# Format
# ============================================================================

MANT_BITS   = 32
ADD_BITS    = 44
EXP_BITS    = 10
EXP_MIN     = -(1 << (EXP_BITS - 1))
EXP_MAX     = (1 << (EXP_BITS - 1)) - 1
WORD_BITS   = 1 + EXP_BITS + MANT_BITS
ADDEND_BITS = 1 + EXP_BITS + ADD_BITS

# Alignment limit of the addend, in bits above the product's lowest bit
SHIFT_MAX   = 66
SHIFT_MIN   = -ADD_BITS

# Operation codes
OP_FMA  = 0
OP_FIX  = 1
OP_SEED = 2

# Value (-1)^s * m * 2^(e - 31). Results are normalized (m[31] set) or +0.
Lf = namedtuple("Lf", "s e m")

# Addend value (-1)^s * m * 2^(e - 43), m up to 44 bits
Addend = namedtuple("Addend", "s e m")

ZERO = Lf(0, 0, 0)
ONE  = Lf(0, 0, 1 << 31)


# ============================================================================
# Packing
# ============================================================================

def pack(x):
    return (x.s << (EXP_BITS + MANT_BITS)) | ((x.e & ((1 << EXP_BITS) - 1)) << MANT_BITS) | x.m


def unpack(word):
    e = (word >> MANT_BITS) & ((1 << EXP_BITS) - 1)
    if e >= 1 << (EXP_BITS - 1):
        e -= 1 << EXP_BITS
    return Lf((word >> (EXP_BITS + MANT_BITS)) & 1, e, word & ((1 << MANT_BITS) - 1))


def pack_addend(c):
    return (c.s << (EXP_BITS + ADD_BITS)) | ((c.e & ((1 << EXP_BITS) - 1)) << ADD_BITS) | c.m


def unpack_addend(word):
    e = (word >> ADD_BITS) & ((1 << EXP_BITS) - 1)
    if e >= 1 << (EXP_BITS - 1):
        e -= 1 << EXP_BITS
    return Addend((word >> (EXP_BITS + ADD_BITS)) & 1, e, word & ((1 << ADD_BITS) - 1))


# ============================================================================
# Operands
# ============================================================================

def addend(x):
    """Lane value as an addend: the significand is padded with 12 zeros."""
    return Addend(x.s, x.e, x.m << (ADD_BITS - MANT_BITS))


def int_addend(value, frac=0):
    """Signed integer with frac fraction bits as an addend, |value| < 2^44."""
    assert abs(value) < 1 << ADD_BITS
    return Addend(1 if value < 0 else 0, ADD_BITS - 1 - frac, abs(value))


def fixed_operand(value, frac):
    """Signed fixed point as a multiplicand, |value| <= 2^32 - 1, not normalized."""
    assert abs(value) < 1 << MANT_BITS
    return Lf(1 if value < 0 else 0, MANT_BITS - 1 - frac, abs(value))


def q16(value):
    return fixed_operand(value, 16)


def q28(value):
    return fixed_operand(value, 28)


def scale2(x, k):
    """Exact multiplication by 2^k, done by the operand wiring."""
    return Lf(x.s, x.e + k, x.m)


def neg(x):
    return Lf(x.s ^ 1, x.e, x.m)


# ============================================================================
# Rounding
# ============================================================================

def _normalize(sign, mag, weight):
    """Truncate the exact value sign * mag * 2^weight to a lane value."""
    if mag == 0:
        return ZERO
    k = mag.bit_length() - 1
    if k >= MANT_BITS - 1:
        m = mag >> (k - (MANT_BITS - 1))
    else:
        m = mag << ((MANT_BITS - 1) - k)
    e = weight + k
    if e > EXP_MAX:
        return Lf(sign, EXP_MAX, (1 << MANT_BITS) - 1)
    if e < EXP_MIN:
        return ZERO
    return Lf(sign, e, m)


def _exact_sum(a, b, c, neg_product, neg_addend):
    """Window sum of the lane: (sign, magnitude, weight of the lowest bit)."""
    product = a.m * b.m
    sign_p = a.s ^ b.s ^ neg_product
    sign_c = c.s ^ neg_addend
    weight_p = a.e + b.e - 2 * (MANT_BITS - 1)
    weight_c = c.e - (ADD_BITS - 1)
    shift = weight_c - weight_p

    # Product dropped when zero or wholly below a nonzero addend
    if product == 0 or (c.m != 0 and shift > SHIFT_MAX):
        return sign_c, c.m, weight_c

    # Addend bits below the product's lowest bit are truncated
    if shift >= 0:
        aligned = c.m << shift
    else:
        aligned = c.m >> -shift

    total = (-product if sign_p else product) + (-aligned if sign_c else aligned)
    if total < 0:
        return 1, -total, weight_p
    return 0, total, weight_p


# ============================================================================
# Operations
# ============================================================================

def fma(a, b, c=None, neg_product=0, neg_addend=0):
    """a * b + c, exact before one truncation toward zero."""
    if c is None:
        c = Addend(0, 0, 0)
    elif isinstance(c, Lf):
        c = addend(c)
    sign, mag, weight = _exact_sum(a, b, c, neg_product, neg_addend)
    return _normalize(sign, mag, weight)


def mul(a, b):
    return fma(a, b)


def add(a, b):
    return fma(a, ONE, b)


def sub(a, b):
    return fma(a, ONE, b, neg_addend=1)


def convert(c):
    """Normalize an addend, for integers and fixed point up to 44 bits."""
    return fma(ZERO, ZERO, c)


def from_int(value, frac=0):
    return convert(int_addend(value, frac))


def fix(a, b, c=None, neg_product=0, neg_addend=0):
    """a * b + c to signed Q16.16, truncated toward zero. Returns (value, clip)."""
    if c is None:
        c = Addend(0, 0, 0)
    elif isinstance(c, Lf):
        c = addend(c)
    sign, mag, weight = _exact_sum(a, b, c, neg_product, neg_addend)
    shift = weight + 16
    if shift >= 0:
        scaled = mag << shift
    else:
        scaled = mag >> -shift
    clip = 0
    if scaled > (1 << 31) - 1:
        scaled = (1 << 31) - 1
        clip = 1
    return (-scaled if sign else scaled), clip


def _seed_table():
    table = []
    for i in range(128):
        table.append(int(512.0 / (1.0 + (i + 0.5) / 128.0) + 0.5))
    return table


SEED_TABLE = _seed_table()


def seed(b):
    """Reciprocal estimate of b, about 8 bits; b need not be normalized."""
    if b.m == 0:
        return ZERO
    k = b.m.bit_length() - 1
    m = b.m << ((MANT_BITS - 1) - k)
    e = b.e - ((MANT_BITS - 1) - k)
    index = (m >> (MANT_BITS - 8)) & 0x7F
    value = SEED_TABLE[index]
    return _normalize(b.s, value, -e - 9)


def reciprocal(b):
    """Seed and two Newton-Raphson steps, about 30 bits."""
    s = seed(b)
    for _ in range(2):
        e = fma(b, s, ONE, neg_product=1)
        s = fma(s, e, s)
    return s


# ============================================================================
# Tests and conversions for analysis
# ============================================================================

def is_zero(x):
    return x.m == 0


def is_negative(x):
    return x.m != 0 and x.s == 1


def less(a, b):
    """a < b, from the sign of a - b."""
    return is_negative(sub(a, b))


def to_float(x):
    value = x.m * 2.0 ** (x.e - (MANT_BITS - 1))
    return -value if x.s else value


def from_float(value):
    """Nearest-below lane value of a Python float, for tests only."""
    if value == 0.0:
        return ZERO
    mant, exp = math.frexp(abs(value))
    mag = int(mant * (1 << 53))
    return _normalize(1 if value < 0 else 0, mag, exp - 53)
