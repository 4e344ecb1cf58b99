# ----------------------------------------------------------------------------
# undistort.py    Brown model inversion on one lane, bit exact
# ----------------------------------------------------------------------------

from model import arith as A

ITERATIONS = 4

# Dependent issue distance of the lane with forwarding, and its latency
DISTANCE = 3
LATENCY  = 4


# ============================================================================
# Operands taken from the calibration
# ============================================================================

def _signed(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def _triple(value, frac):
    """3 * value as a multiplicand. The lowest bit is dropped to fit 32 bits."""
    tripled = 3 * abs(value)
    return A.Lf(1 if value < 0 else 0, A.MANT_BITS - frac, tripled >> 1)


def _offset(value):
    """Q16.16 offset from the centre as a multiplicand, halved when over 32 bits."""
    if abs(value) >= 1 << A.MANT_BITS:
        return A.Lf(1 if value < 0 else 0, A.MANT_BITS - 15, abs(value) >> 1)
    return A.fixed_operand(value, 16)


def operands(xc, yc, cal):
    """Multiplicands (port a) and addends (port c) of one blob."""
    k1 = _signed(cal["k1"])
    k2 = _signed(cal["k2"])
    k3 = _signed(cal["k3"])
    p1 = _signed(cal["p1"])
    p2 = _signed(cal["p2"])
    fx = cal["fx"] & 0xFFFFFFFF
    fy = cal["fy"] & 0xFFFFFFFF
    cx = cal["cx"] & 0xFFFFFFFF
    cy = cal["cy"] & 0xFFFFFFFF
    multiplicands = {
        "DX":  _offset(_signed(xc) - cx),
        "DY":  _offset(_signed(yc) - cy),
        "FX":  A.fixed_operand(fx, 16),
        "FY":  A.fixed_operand(fy, 16),
        "K3":  A.q28(k3),
        "K3X6": A.scale2(_triple(k3, 28), 1),
        "P1":  A.q28(p1),
        "P2":  A.q28(p2),
        "P1X2": A.scale2(A.q28(p1), 1),
        "P2X2": A.scale2(A.q28(p2), 1),
    }
    addends = {
        "ONE":  A.addend(A.ONE),
        "TWO":  A.addend(A.scale2(A.ONE, 1)),
        "K1":   A.int_addend(k1, 28),
        "K1X2": A.int_addend(2 * k1, 28),
        "K2":   A.int_addend(k2, 28),
        "K2X4": A.int_addend(4 * k2, 28),
        "P1X2": A.int_addend(2 * p1, 28),
        "P1X4": A.int_addend(4 * p1, 28),
        "P2X4": A.int_addend(4 * p2, 28),
        "CX":   A.int_addend(cx, 16),
        "CY":   A.int_addend(cy, 16),
    }
    return multiplicands, addends


# ============================================================================
# Program
# ============================================================================

# (result, op, a, b, c, negate product, negate addend); None is a zero operand
def _program():
    ops = []

    def emit(result, op, a, b, c, neg_product=0, neg_addend=0):
        ops.append((result, op, a, b, c, neg_product, neg_addend))

    # normalized distorted point, 1 / f = s (1 + e) (1 + e^2) with e = 1 - f s
    emit("sx", A.OP_SEED, None, "FX", None)
    emit("sy", A.OP_SEED, None, "FY", None)
    emit("x0", A.OP_FMA, "DX", "sx", None)
    emit("y0", A.OP_FMA, "DY", "sy", None)
    emit("ex", A.OP_FMA, "FX", "sx", "ONE", 1)
    emit("ey", A.OP_FMA, "FY", "sy", "ONE", 1)
    emit("ex2", A.OP_FMA, "ex", "ex", None)
    emit("ey2", A.OP_FMA, "ey", "ey", None)
    emit("zx", A.OP_FMA, "x0", "ex", "x0")
    emit("zy", A.OP_FMA, "y0", "ey", "y0")
    emit("xd", A.OP_FMA, "zx", "ex2", "zx")
    emit("yd", A.OP_FMA, "zy", "ey2", "zy")

    # The first iteration starts from xd, yd as scaled by the reciprocal seeds.
    x = "x0"
    y = "y0"
    r = None
    for k in range(1, ITERATIONS + 1):
        def n(name):
            return "%s%d" % (name, k)

        # radial terms
        emit(n("y2"), A.OP_FMA, y, y, None)
        emit(n("lin1"), A.OP_FMA, "P2X2", x, "ONE")
        emit(n("u"), A.OP_FMA, "P2X2", y, None)
        emit(n("r2"), A.OP_FMA, x, x, n("y2"))
        emit(n("lin"), A.OP_FMA, "P1X2", y, n("lin1"))
        emit(n("h1"), A.OP_FMA, "K3", n("r2"), "K2")
        emit(n("g1"), A.OP_FMA, "K3X6", n("r2"), "K2X4")
        emit(n("qx"), A.OP_FMA, "P2", n("r2"), "xd", 0, 1)
        emit(n("qy"), A.OP_FMA, "P1", n("r2"), "yd", 0, 1)
        emit(n("h2"), A.OP_FMA, n("h1"), n("r2"), "K1")
        emit(n("dr"), A.OP_FMA, n("g1"), n("r2"), "K1X2")

        # Jacobian and residual
        emit(n("rc"), A.OP_FMA, n("h2"), n("r2"), n("lin"))
        emit(n("ta"), A.OP_FMA, x, n("dr"), "P2X4")
        emit(n("td"), A.OP_FMA, y, n("dr"), "P1X4")
        emit(n("tb"), A.OP_FMA, y, n("dr"), "P1X2")
        emit(n("ja"), A.OP_FMA, x, n("ta"), n("rc"))
        emit(n("jd"), A.OP_FMA, y, n("td"), n("rc"))
        emit(n("jb"), A.OP_FMA, x, n("tb"), n("u"))
        emit(n("fx"), A.OP_FMA, x, n("rc"), n("qx"))
        emit(n("fy"), A.OP_FMA, y, n("rc"), n("qy"))

        # Cramer's rule
        emit(n("bb"), A.OP_FMA, n("jb"), n("jb"), None)
        emit(n("tx"), A.OP_FMA, n("jb"), n("fy"), None)
        emit(n("ty"), A.OP_FMA, n("jb"), n("fx"), None)
        emit(n("det"), A.OP_FMA, n("ja"), n("jd"), n("bb"), 0, 1)
        emit(n("nx"), A.OP_FMA, n("jd"), n("fx"), n("tx"), 0, 1)
        emit(n("ny"), A.OP_FMA, n("ja"), n("fy"), n("ty"), 0, 1)

        # Reciprocal of the determinant, seeded by the previous iteration's
        if r is None:
            r = n("s")
            emit(r, A.OP_SEED, None, n("det"), None)
        emit(n("c"), A.OP_FMA, n("det"), r, "TWO", 1)
        emit(n("r"), A.OP_FMA, r, n("c"), None)
        r = n("r")
        if k < ITERATIONS:
            emit(n("y"), A.OP_FMA, n("ny"), r, y, 1)
            emit(n("x"), A.OP_FMA, n("nx"), r, x, 1)
            x = n("x")
            y = n("y")

    # The last step is merged into the conversion to pixels.
    emit("gx", A.OP_FMA, "FX", n("nx"), None)
    emit("gy", A.OP_FMA, "FY", n("ny"), None)
    emit("hx", A.OP_FMA, "FX", x, "CX")
    emit("hy", A.OP_FMA, "FY", y, "CY")
    emit("xu", A.OP_FIX, "gx", r, "hx", 1)
    emit("yu", A.OP_FIX, "gy", r, "hy", 1)
    return ops


PROGRAM = _program()


# ============================================================================
# Reference
# ============================================================================

def run(xc_q16, yc_q16, cal):
    """Every intermediate value of one blob, by name."""
    multiplicands, addends = operands(xc_q16, yc_q16, cal)
    values = {}

    def multiplicand(name):
        if name is None:
            return A.ZERO
        if name in values:
            return values[name]
        return multiplicands[name]

    def addend(name):
        if name is None:
            return A.Addend(0, 0, 0)
        if name in values:
            return A.addend(values[name])
        return addends[name]

    for result, op, a, b, c, neg_product, neg_addend in PROGRAM:
        if op == A.OP_SEED:
            values[result] = A.seed(multiplicand(b))
        elif op == A.OP_FIX:
            values[result] = A.fix(multiplicand(a), multiplicand(b), addend(c), neg_product, neg_addend)
        else:
            values[result] = A.fma(multiplicand(a), multiplicand(b), addend(c), neg_product, neg_addend)
    return values


def undistort(xc_q16, yc_q16, cal):
    """Undistorted centroid (XU, YU) in signed Q16.16 and the clip flag."""
    values = run(xc_q16, yc_q16, cal)
    xu, clip_x = values["xu"]
    yu, clip_y = values["yu"]
    return xu & 0xFFFFFFFF, yu & 0xFFFFFFFF, clip_x | clip_y


# ============================================================================
# Static schedule
# ============================================================================

def _sources(entry):
    return [name for name in entry[2:5] if name is not None]


def schedule():
    """Issue cycle of every operation on one lane, one issue per cycle."""
    results = {entry[0]: index for index, entry in enumerate(PROGRAM)}
    users = {index: [] for index in range(len(PROGRAM))}
    for index, entry in enumerate(PROGRAM):
        for name in _sources(entry):
            if name in results:
                users[results[name]].append(index)

    # longest path to the end, as priority
    height = [0] * len(PROGRAM)
    for index in reversed(range(len(PROGRAM))):
        tail = [height[user] for user in users[index]]
        height[index] = DISTANCE + (max(tail) if tail else LATENCY - DISTANCE)

    issue = {}
    ready = {}
    cycle = 0
    pending = set(range(len(PROGRAM)))
    while pending:
        candidates = []
        for index in pending:
            sources = [results[name] for name in _sources(PROGRAM[index]) if name in results]
            if all(source in issue for source in sources):
                earliest = max([issue[source] + DISTANCE for source in sources] + [0])
                if earliest <= cycle:
                    candidates.append(index)
        if candidates:
            chosen = max(candidates, key=lambda index: (height[index], -index))
            issue[chosen] = cycle
            pending.remove(chosen)
        cycle += 1
    return issue


def registers(issue):
    """Register of every result that is read after it leaves the lane."""
    results = {entry[0]: index for index, entry in enumerate(PROGRAM)}
    last_read = {}
    for index, entry in enumerate(PROGRAM):
        for name in _sources(entry):
            if name in results:
                last_read[name] = max(last_read.get(name, 0), issue[index])

    # A result is written when it leaves the lane and held up to its last read.
    intervals = []
    for name, last in last_read.items():
        written = issue[results[name]] + LATENCY
        if last > written:
            intervals.append((written, last, name))
    intervals.sort()
    free_at = []
    assignment = {}
    for written, last, name in intervals:
        for register, busy_until in enumerate(free_at):
            if busy_until < written:
                free_at[register] = last
                assignment[name] = register
                break
        else:
            assignment[name] = len(free_at)
            free_at.append(last)
    return assignment, len(free_at)


# ============================================================================
# Microcode of the undistortion unit
# ============================================================================

SOURCES = ["ZERO", "FORWARD", "OUTPUT"] + ["R%d" % i for i in range(10)] + [
    "DX", "DY", "FX", "FY", "K3", "K3X6", "P1", "P2", "P1X2", "P2X2",
    "ONE", "TWO", "K1", "K1X2", "K2", "K2X4", "P1X4", "P2X4", "CX", "CY"]

DESTINATIONS = {"XU": 10, "YU": 11, None: 15}


def microcode():
    """Issue step, operation, sources and destination of every operation."""
    issue = schedule()
    assignment, count = registers(issue)
    assert count <= 10
    results = {entry[0]: index for index, entry in enumerate(PROGRAM)}
    steps = []
    for index, entry in enumerate(PROGRAM):
        result, op, a, b, c, neg_product, neg_addend = entry
        sources = []
        for name in (a, b, c):
            if name is None:
                sources.append("ZERO")
            elif name in results:
                distance = issue[index] - issue[results[name]]
                if distance == DISTANCE:
                    sources.append("FORWARD")
                elif distance == LATENCY:
                    sources.append("OUTPUT")
                else:
                    sources.append("R%d" % assignment[name])
            else:
                sources.append(name)
        if result == "xu":
            destination = DESTINATIONS["XU"]
        elif result == "yu":
            destination = DESTINATIONS["YU"]
        elif result in assignment:
            destination = assignment[result]
        else:
            destination = DESTINATIONS[None]
        steps.append((issue[index], op, neg_product, neg_addend, sources, destination))
    steps.sort()
    return steps


def program_module():
    """SystemVerilog text of the microcode table."""
    steps = microcode()
    last = steps[-1][0]
    ops = {A.OP_FMA: "FMA ", A.OP_FIX: "FIX ", A.OP_SEED: "SEED"}
    lines = []
    lines.append("// " + "-" * 76)
    lines.append("// undistort_program.sv    static schedule of one undistortion")
    lines.append("// " + "-" * 76)
    lines.append("// Generated by model/undistort.py --program. Edit the generator, not this file.")
    lines.append("")
    lines.append("module undistort_program (")
    lines.append("  input  logic [7:0]  step,")
    lines.append("  output logic [26:0] entry")
    lines.append(");")
    lines.append("")
    lines.append("  localparam int LAST_ISSUE = %d;" % last)
    lines.append("")
    lines.append("  // " + "=" * 74)
    lines.append("  // Field codes")
    lines.append("  // " + "=" * 74)
    lines.append("")
    lines.append("  localparam logic [1:0] FMA  = 2'd0;")
    lines.append("  localparam logic [1:0] FIX  = 2'd1;")
    lines.append("  localparam logic [1:0] SEED = 2'd2;")
    lines.append("")
    for code, name in enumerate(SOURCES):
        lines.append("  localparam logic [5:0] %-7s = 6'd%d;" % (name, code))
    lines.append("")
    lines.append("  localparam logic [3:0] TO_XU   = 4'd%d;" % DESTINATIONS["XU"])
    lines.append("  localparam logic [3:0] TO_YU   = 4'd%d;" % DESTINATIONS["YU"])
    lines.append("  localparam logic [3:0] NOWHERE = 4'd%d;" % DESTINATIONS[None])
    lines.append("")
    lines.append("  // " + "=" * 74)
    lines.append("  // Table")
    lines.append("  // " + "=" * 74)
    lines.append("")
    lines.append("  // entry: issue, operation, negate product, negate addend, sources a b c,")
    lines.append("  // destination register")
    lines.append("  always_comb begin")
    lines.append("    case (step)")
    for cycle, op, neg_product, neg_addend, sources, destination in steps:
        if destination == DESTINATIONS["XU"]:
            target = "TO_XU  "
        elif destination == DESTINATIONS["YU"]:
            target = "TO_YU  "
        elif destination == DESTINATIONS[None]:
            target = "NOWHERE"
        else:
            target = "4'd%d   " % destination
        lines.append("      8'd%-3d : entry = {1'b1, %s, 1'b%d, 1'b%d, %-7s, %-7s, %-7s, %s};"
                     % (cycle, ops[op], neg_product, neg_addend,
                        sources[0], sources[1], sources[2], target))
    lines.append("      default : entry = {1'b0, FMA , 1'b0, 1'b0, ZERO   , ZERO   , ZERO   , NOWHERE};")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    import sys
    if len(sys.argv) > 1 and sys.argv[1] == "--program":
        sys.stdout.write(program_module())
    else:
        issue = schedule()
        assignment, count = registers(issue)
        print("operations %d, last issue %d, registers %d"
              % (len(PROGRAM), max(issue.values()), count))
