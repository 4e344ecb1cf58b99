# ----------------------------------------------------------------------------
# fit.py    fit unit centroid, bit exact
# ----------------------------------------------------------------------------

from model import arith as A

MODULUS_BITS = 36
MAX_FIT_SIZE = 64
MIN_FIT_PIXELS = 4

# ============================================================================
# Re-reference program
# ============================================================================

# Each step is dst = (f << f_shift) + sign * ((k * g) << g_shift) modulo 2^36,
# with k the box centre coordinate xr ("A"), yr ("B") or 1. Writes to the
# three modulo fields are sign-extended from the field width.
REREF_STEPS = [
    ("X1",  "SX",   0, "E",   "A", 0, -1),
    ("Y1",  "SY",   0, "E",   "B", 0, -1),
    ("T0",  "SXX",  0, "SX",  "A", 0, -1),
    ("T1",  "SXY",  0, "SY",  "A", 0, -1),
    ("T2",  "SYY",  0, "SY",  "B", 0, -1),
    ("XX",  "T0",   0, "X1",  "A", 0, -1),
    ("XY",  "T1",   0, "X1",  "B", 0, -1),
    ("YY",  "T2",   0, "Y1",  "B", 0, -1),
    ("R2",  "XX",   0, "YY",  "1", 0, 1),
    ("XL",  "SXL",  0, "SL",  "A", 0, -1),
    ("YL",  "SYL",  0, "SL",  "B", 0, -1),
    ("V",   "SXL",  0, "XL",  "1", 0, 1),
    ("W",   "SYL",  0, "YL",  "1", 0, 1),
    ("R2L", "SR2L", 0, "V",   "A", 0, -1),
    ("R2L", "R2L",  0, "W",   "B", 0, -1),
    ("PX",  "XX",   1, "R2",  "1", 0, 1),
    ("MX",  "SX",   0, "X1",  "1", 1, 1),
    ("PX",  "PX",   0, "MX",  "A", 0, 1),
    ("PX",  "PX",   0, "Y1",  "B", 1, 1),
    ("XR2", "SXR2", 0, "PX",  "A", 0, -1),
    ("QX",  "XY",   1, "SX",  "B", 0, 1),
    ("XR2", "XR2",  0, "QX",  "B", 0, -1),
    ("PY",  "YY",   1, "R2",  "1", 0, 1),
    ("MY",  "SY",   0, "Y1",  "1", 1, 1),
    ("PY",  "PY",   0, "MY",  "B", 0, 1),
    ("PY",  "PY",   0, "X1",  "A", 1, 1),
    ("YR2", "SYR2", 0, "PY",  "B", 0, -1),
    ("QY",  "XY",   1, "SY",  "A", 0, 1),
    ("YR2", "YR2",  0, "QY",  "A", 0, -1),
    ("G",   "0",    0, "X1",  "A", 0, 1),
    ("G",   "G",    0, "Y1",  "B", 0, 1),
    ("E1",  "0",    0, "E",   "A", 0, 1),
    ("E2",  "0",    0, "E",   "B", 0, 1),
    ("Z",   "R2",   1, "G",   "1", 2, 1),
    ("Z",   "Z",    0, "E1",  "A", 0, 1),
    ("Z",   "Z",    0, "E2",  "B", 0, 1),
    ("C1",  "0",    0, "Z",   "A", 0, 1),
    ("C1",  "0",    0, "C1",  "A", 0, 1),
    ("C2",  "0",    0, "Z",   "B", 0, 1),
    ("CZ",  "C1",   0, "C2",  "B", 0, 1),
    ("H1",  "0",    0, "XX",  "A", 0, 1),
    ("H1",  "H1",   0, "XY",  "B", 0, 1),
    ("H2",  "0",    0, "XY",  "A", 0, 1),
    ("H2",  "H2",   0, "YY",  "B", 0, 1),
    ("V1",  "XR2",  0, "H1",  "1", 0, 1),
    ("V2",  "YR2",  0, "H2",  "1", 0, 1),
    ("R4",  "SR4",  0, "V1",  "A", 2, -1),
    ("R4",  "R4",   0, "V2",  "B", 2, -1),
    ("R4",  "R4",   0, "CZ",  "1", 0, -1),
]

MODULO_WIDTH = {"R2L": 35, "XR2": 34, "YR2": 34}

ABSOLUTE_FIELDS = ("E", "SX", "SY", "SXX", "SXY", "SYY", "SL", "SXL", "SYL",
                   "SXR2", "SYR2", "SR4", "SR2L")


def sign_extend(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def box_centre(fields):
    return (fields["XMIN"] + fields["XMAX"]) >> 1, (fields["YMIN"] + fields["YMAX"]) >> 1


def rereference(fields):
    """Local fit sums about the box centre, as signed integers."""
    xr, yr = box_centre(fields)
    mask = (1 << MODULUS_BITS) - 1
    reg = {name: fields[name] & mask for name in ABSOLUTE_FIELDS}
    reg["0"] = 0
    coefficient = {"A": xr, "B": yr, "1": 1}
    for dst, f, f_shift, g, k, g_shift, sign in REREF_STEPS:
        value = ((reg[f] << f_shift) + sign * ((coefficient[k] * reg[g]) << g_shift)) & mask
        if dst in MODULO_WIDTH:
            value = sign_extend(value, MODULO_WIDTH[dst]) & mask
        reg[dst] = value
    local = {name: sign_extend(reg[name], MODULUS_BITS)
             for name in ("X1", "Y1", "XX", "XY", "YY", "R2", "XL", "YL", "R2L", "XR2", "YR2", "R4")}
    local["E"] = fields["E"]
    local["L"] = fields["SL"]
    return local


# ============================================================================
# Lane programs
# ============================================================================

# Each step is (dst, op, a, b, c, neg_product, neg_addend, halve_b, check).
# a and b name lane values or ZERO, ONE and PIVOT_SCALE. c names a lane
# value, ZERO, ONE or an integer source: a local sum ("INT.X1"), SW, SWX,
# SWY, the box centre with 32 fraction bits (XR, YR) or half a Q16.16 step
# (HALF_LSB). halve_b takes b times 1/2. A check ends the fit when the
# result is not positive ("POSITIVE") or not negative ("NEGATIVE"). FIX
# steps write XC and YC.

# A pivot times 2^20 must exceed its column's local diagonal sum. Good spots
# keep the ratio of the two above 2^-12, and an exactly singular system
# leaves rounding below 2^-29, so the limit sits near the middle in bits.
PIVOT_SCALE = A.Lf(0, 20, 1 << 31)


def _reciprocal(dst, src):
    return [
        (dst + ".s", "SEED", "ZERO", src, "ZERO", 0, 0, 0, None),
        (dst + ".e", "FMA", src, dst + ".s", "ONE", 1, 0, 0, None),
        (dst + ".t", "FMA", dst + ".s", dst + ".e", dst + ".s", 0, 0, 0, None),
        (dst + ".f", "FMA", src, dst + ".t", "ONE", 1, 0, 0, None),
        (dst, "FMA", dst + ".t", dst + ".f", dst + ".t", 0, 0, 0, None),
    ]


def _mul(dst, a, b, check=None):
    return [(dst, "FMA", a, b, "ZERO", 0, 0, 0, check)]


def _msub(dst, a, b, c, check=None):
    return [(dst, "FMA", a, b, c, 1, 0, 0, check)]


def _convert(dst, src):
    return [(dst, "FMA", "ZERO", "ZERO", src, 0, 0, 0, None)]


def _pivot_check(pivot, diagonal):
    return [(pivot + ".margin", "FMA", pivot, "PIVOT_SCALE", diagonal, 0, 1, 0, "POSITIVE")]


INTENSITY_STEPS = (
    _convert("sw", "SW")
    + _reciprocal("iw", "sw")
    + _convert("swx", "SWX")
    + _convert("swy", "SWY")
    + [("XC", "FIX", "swx", "iw", "HALF_LSB", 0, 0, 0, None),
       ("YC", "FIX", "swy", "iw", "HALF_LSB", 0, 0, 0, None)]
)

LOCAL_SUMS = ("E", "X1", "Y1", "XX", "XY", "YY", "R2", "L", "XL", "YL", "R2L", "XR2", "YR2", "R4")

GAUSS_STEPS = (
    sum((_convert(name, "INT." + name) for name in LOCAL_SUMS), [])

    # Eliminate the constant term
    + _reciprocal("ie", "E")
    + _mul("f1", "X1", "ie") + _mul("f2", "Y1", "ie") + _mul("f3", "R2", "ie")
    + _msub("r1", "f1", "L", "XL") + _msub("r2", "f2", "L", "YL") + _msub("r3", "f3", "L", "R2L")
    + _msub("m12", "f1", "Y1", "XY") + _msub("m13", "f1", "R2", "XR2")
    + _msub("m22", "f2", "Y1", "YY") + _msub("m23", "f2", "R2", "YR2")
    + _msub("m33", "f3", "R2", "R4")
    + _msub("m11", "f1", "X1", "XX")

    # Pivot x'
    + _reciprocal("i1", "m11")
    + _pivot_check("m11", "XX")
    + _mul("g2", "m12", "i1") + _mul("g3", "m13", "i1")
    + _msub("n23", "g2", "m13", "m23") + _msub("n33", "g3", "m13", "m33")
    + _msub("s2", "g2", "r1", "r2") + _msub("s3", "g3", "r1", "r3")
    + _msub("n22", "g2", "m12", "m22")

    # Pivot y'
    + _reciprocal("i2", "n22")
    + _pivot_check("n22", "YY")
    + _mul("h3", "n23", "i2")
    + _msub("t3", "h3", "s2", "s3")
    + _msub("p33", "h3", "n23", "n33")

    # Pivot r'^2 and back substitution
    + _reciprocal("i3", "p33")
    + _pivot_check("p33", "R4")
    + _mul("d", "t3", "i3", "NEGATIVE")
    + _msub("u", "n23", "d", "s2") + _mul("c", "u", "i2")
    + _msub("w", "m12", "c", "r1") + _msub("v", "m13", "d", "w") + _mul("b", "v", "i1")

    # Centre (xr - b / 2d, yr - c / 2d)
    + _reciprocal("id", "d")
    + [("XC", "FIX", "b", "id", "XR", 1, 0, 1, None),
       ("YC", "FIX", "c", "id", "YR", 1, 0, 1, None)]
)

# The box centre enters with 32 fraction bits. As a plain integer it would
# drop products below 1/8 pixel, because the lane drops a product lying
# wholly below the addend's lowest bit.
CENTRE_FRACTION = 32


def run_lane_program(steps, fields, local=None):
    """Runs a lane program. Returns (xc, yc, failed)."""
    xr, yr = box_centre(fields)
    integer = {
        "SW": A.int_addend(fields["SW"]),
        "SWX": A.int_addend(fields["SWX"]),
        "SWY": A.int_addend(fields["SWY"]),
        "XR": A.int_addend(xr << CENTRE_FRACTION, CENTRE_FRACTION),
        "YR": A.int_addend(yr << CENTRE_FRACTION, CENTRE_FRACTION),
        "HALF_LSB": A.int_addend(1, 17),
    }
    if local is not None:
        for name, value in local.items():
            integer["INT." + name] = A.int_addend(value)
    value = {"ZERO": A.ZERO, "ONE": A.ONE, "PIVOT_SCALE": PIVOT_SCALE}
    result = {"XC": 0, "YC": 0}
    failed = False
    for dst, op, a, b, c, neg_product, neg_addend, halve_b, check in steps:
        operand_b = A.scale2(value[b], -1) if halve_b else value[b]
        addend = integer[c] if c in integer else value[c]
        if op == "SEED":
            value[dst] = A.seed(operand_b)
        elif op == "FIX":
            result[dst], _ = A.fix(value[a], operand_b, addend, neg_product, neg_addend)
        else:
            value[dst] = A.fma(value[a], operand_b, addend, neg_product, neg_addend)
        if check == "POSITIVE" and (A.is_zero(value[dst]) or A.is_negative(value[dst])):
            failed = True
        if check == "NEGATIVE" and not A.is_negative(value[dst]):
            failed = True
        if failed:
            break
    return result["XC"], result["YC"], failed


def intensity_centroid(fields):
    """(SWX / SW, SWY / SW) in Q16.16, rounded by half an LSB before truncation."""
    xc, yc, _ = run_lane_program(INTENSITY_STEPS, fields)
    return xc, yc


def inside_box(xc, yc, fields):
    """The Q16.16 centre lies on the box's pixels, each edge taken half a
    pixel out."""
    half = 1 << 15
    return ((fields["XMIN"] << 16) - half <= xc <= (fields["XMAX"] << 16) + half
            and (fields["YMIN"] << 16) - half <= yc <= (fields["YMAX"] << 16) + half)


def gaussian_centroid(fields):
    """Centroid from the 4x4 normal equations, or None when a pivot, d or
    the box check fails."""
    xc, yc, failed = run_lane_program(GAUSS_STEPS, fields, rereference(fields))
    return None if failed or not inside_box(xc, yc, fields) else (xc, yc)


# ============================================================================
# Centroid
# ============================================================================

def oversize(fields):
    return int(fields["XMAX"] - fields["XMIN"] >= MAX_FIT_SIZE
               or fields["YMAX"] - fields["YMIN"] >= MAX_FIT_SIZE)


def centroid(fields, window=None):
    """Returns (xc_q16, yc_q16, gauss, fallback), coordinates as signed ints."""
    if fields["SAT"] == 0:
        xc, yc = intensity_centroid(fields)
        return xc, yc, 0, 0
    result = None
    if fields["E"] >= MIN_FIT_PIXELS and not fields["EOVF"] and not oversize(fields):
        result = gaussian_centroid(fields)
    if result is None:
        xc, yc = intensity_centroid(fields)
        return xc, yc, 0, 1
    return result[0], result[1], 1, 0
