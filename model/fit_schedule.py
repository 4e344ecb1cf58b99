# ----------------------------------------------------------------------------
# fit_schedule.py    step tables of the fit unit
# ----------------------------------------------------------------------------

import os
import random
import sys

from model import fit
from model.undistort import DISTANCE, LATENCY

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Register files as sized in fit_reref and fit_sequencer
REREF_REGISTERS = 19
SOLVE_REGISTERS = 17

# Re-reference results are written this many steps after their read
REREF_DISTANCE = 2

BANNER = "// " + "-" * 76
RULE   = "  // " + "=" * 74


# ============================================================================
# Re-reference program
# ============================================================================

# Sums loaded from the accumulator word, in register order from 0
REREF_INPUTS = ("E", "SX", "SY", "SXX", "SXY", "SYY", "SL", "SXL", "SYL",
                "SXR2", "SYR2", "SR4", "SR2L")

# Local sums read by the solve, held to the end of the program
REREF_OUTPUTS = ("E", "X1", "Y1", "XX", "XY", "YY", "R2", "SL", "XL", "YL",
                 "R2L", "XR2", "YR2", "R4")

COEFFICIENT_CODE = {"A": 0, "B": 1, "1": 2}
EXTEND_CODE      = {None: 0, 35: 1, 34: 2}


def _reads(step):
    return {step[1], step[3]} - {"0"}


def reref_order():
    """Step order with idle slots, keeping every dependence of the program.

    Ready steps go longest path first, so the tail holds the steps that
    nothing else reads.
    """
    steps = fit.REREF_STEPS
    before = {i: set() for i in range(len(steps))}
    for i, later in enumerate(steps):
        for j in range(i):
            earlier = steps[j]
            if earlier[0] in _reads(later) or later[0] in _reads(earlier) or later[0] == earlier[0]:
                before[i].add(j)

    # Path length to the end, the read distance counted for each result read
    height = {}
    for j in reversed(range(len(steps))):
        height[j] = 0
        for i in range(j + 1, len(steps)):
            if j in before[i]:
                gap = REREF_DISTANCE + 1 if steps[j][0] in _reads(steps[i]) else 1
                height[j] = max(height[j], height[i] + gap)

    done = set()
    order = []
    recent = []
    remaining = set(range(len(steps)))
    while remaining:
        ready = [i for i in sorted(remaining) if before[i] <= done]
        allowed = [i for i in ready
                   if all(steps[r][0] not in _reads(steps[i]) for r in recent if r is not None)]
        chosen = min(allowed, key=lambda i: (-height[i], i)) if allowed else None
        if chosen is not None:
            done.add(chosen)
            remaining.remove(chosen)
        order.append(chosen)
        recent = (recent + [chosen])[-REREF_DISTANCE:]
    return order


def reref_program():
    """Table rows and the register of every local sum."""
    steps = fit.REREF_STEPS
    order = reref_order()
    sequence = [None if i is None else steps[i] for i in order]

    last_read = {}
    for slot, step in enumerate(sequence):
        if step is not None:
            for name in _reads(step):
                last_read[name] = slot
    for name in REREF_OUTPUTS:
        last_read[name] = len(sequence)

    last_write = {}
    for slot, step in enumerate(sequence):
        if step is not None:
            last_write[step[0]] = slot

    register = {name: index for index, name in enumerate(REREF_INPUTS)}
    occupant = dict(enumerate(REREF_INPUTS))
    count = len(REREF_INPUTS)
    rows = []
    for slot, step in enumerate(sequence):
        if step is None:
            rows.append(None)
            continue
        dst, f, f_shift, g, k, g_shift, sign = step

        # A result is written three cycles after its step issues, so it may
        # take the register of a value whose last read issues up to two
        # steps later.
        if dst not in register:
            free = [index for index, name in occupant.items()
                    if name not in REREF_OUTPUTS and last_write.get(name, -1) < slot
                    and last_read.get(name, -1) <= slot + REREF_DISTANCE]
            if free:
                register[dst] = min(free)
            else:
                register[dst] = count
                count += 1
            occupant[register[dst]] = dst

        rows.append({
            "dst": register[dst],
            "f": 0 if f == "0" else register[f],
            "f_zero": int(f == "0"),
            "f_shift": f_shift,
            "g": register[g],
            "k": COEFFICIENT_CODE[k],
            "g_shift": g_shift,
            "negate": int(sign < 0),
            "extend": EXTEND_CODE[fit.MODULO_WIDTH.get(dst)],
        })

    if count > REREF_REGISTERS:
        raise SystemExit("re-reference needs %d registers, fit_reref has %d" % (count, REREF_REGISTERS))
    return rows, {name: register[name] for name in REREF_OUTPUTS}


def check_reref(rows, local_register, gauss, trials=200):
    """Replays the table with the lane timing of fit_reref against the model.

    A step issued in slot s reads its operands in slot s + 1 and its result
    can be read from slot s + 4. The solve starts with the last step, so its
    local sum read in Gaussian step r comes in slot len(rows) + 1 + r.
    """
    generator = random.Random(26)
    mask = (1 << fit.MODULUS_BITS) - 1
    reads = {row["c"]: len(rows) + 1 + step for step, row in enumerate(gauss)
             if row is not None and row["c_kind"] == C_SUM}
    for _ in range(trials):
        fields = {name: generator.getrandbits(fit.MODULUS_BITS) for name in fit.ABSOLUTE_FIELDS}
        fields["E"] &= 0x3ff
        x = sorted(generator.randrange(1024) for _ in range(2))
        y = sorted(generator.randrange(1024) for _ in range(2))
        fields.update(XMIN=x[0], XMAX=x[1], YMIN=y[0], YMAX=y[1])
        xr, yr = fit.box_centre(fields)
        coefficient = (xr, yr, 1)

        regs = [0] * REREF_REGISTERS
        for index, name in enumerate(REREF_INPUTS):
            regs[index] = fields[name] & mask
        pending = []
        seen = {}
        for slot in range(len(rows) + 1 + len(gauss)):
            for visible, index, value in [entry for entry in pending if entry[0] == slot]:
                regs[index] = value
            pending = [entry for entry in pending if entry[0] != slot]
            for index, when in reads.items():
                if when == slot:
                    seen[index] = regs[index]
            if 1 <= slot <= len(rows) and rows[slot - 1] is not None:
                row = rows[slot - 1]
                f = 0 if row["f_zero"] else (regs[row["f"]] << row["f_shift"]) & mask
                product = coefficient[row["k"]] * regs[row["g"]] << row["g_shift"]
                value = (f - product if row["negate"] else f + product) & mask
                width = {1: 35, 2: 34}.get(row["extend"])
                if width:
                    value = fit.sign_extend(value, width) & mask
                pending.append((slot + 3, row["dst"], value))

        local = fit.rereference(fields)
        for name, index in local_register.items():
            expected = local["L" if name == "SL" else name] & mask
            if seen.get(index) != expected:
                raise SystemExit("re-reference table gives a wrong %s to the solve" % name)


def reref_module(rows):
    lines = [
        BANNER,
        "// fit_reref_program.sv    re-reference step table",
        BANNER,
        "// Generated by model/fit_schedule.py. Edit the generator, not this file.",
        "",
        "module fit_reref_program (",
        "  input  logic [5:0]  step,",
        "  output logic        last,",
        "  output logic [25:0] entry",
        ");",
        "",
        "  // entry: valid, dst, f, f zero, f shift, g, coefficient, g shift, negate,",
        "  // sign extension",
        "  always_comb begin",
        "    case (step)",
    ]
    for slot, row in enumerate(rows):
        label = "6'd%-3s" % ("%d" % slot)
        if row is None:
            lines.append("      %s : entry = '0;" % label)
        else:
            lines.append("      %s : entry = {1'b1, 5'd%-2d, 5'd%-2d, 1'b%d, 2'd%d, 5'd%-2d, 2'd%d, 2'd%d, 1'b%d, 2'd%d};"
                         % (label, row["dst"], row["f"], row["f_zero"], row["f_shift"], row["g"],
                            row["k"], row["g_shift"], row["negate"], row["extend"]))
    lines += [
        "      default : entry = '0;",
        "    endcase",
        "  end",
        "",
        "  assign last = (step == 6'd%d);" % (len(rows) - 1),
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ============================================================================
# Solve program
# ============================================================================

# Operand codes of fit_sequencer
A_PIVOT_SCALE = 27
A_ZERO        = 28
A_ONE         = 29
A_RESULT      = 30
A_INTSIGN     = 31

C_REG    = 0
C_ZERO   = 1
C_ONE    = 2
C_RESULT = 3
C_SUM    = 4
C_INTEGER = {"SW": 5, "SWX": 6, "SWY": 7, "XR": 8, "YR": 9, "HALF_LSB": 10}

OP_CODE    = {"FMA": 0, "FIX": 1, "SEED": 2}
CHECK_CODE = {None: 0, "POSITIVE": 1, "NEGATIVE": 2}


def solve_order(steps):
    """Issue slot of every step, DISTANCE apart from its producers.

    The local sums are read first, so the re-reference unit is soon free.
    The other ready steps go longest path first.
    """
    producer = {step[0] for step in steps}

    def gap(step, port):
        # A halved operand b cannot take the forward path.
        return DISTANCE + 1 if port == 1 and step[7] else DISTANCE

    height = {}
    for index in reversed(range(len(steps))):
        height[index] = 0
        for later in range(index + 1, len(steps)):
            for port, source in enumerate(steps[later][2:5]):
                if source == steps[index][0]:
                    height[index] = max(height[index], height[later] + gap(steps[later], port))

    def priority(index):
        return (not steps[index][4].startswith("INT."), -height[index], index)

    issue = {}
    slots = []
    pending = list(range(len(steps)))
    cycle = 0
    while pending:
        ready = [index for index in pending
                 if all(source not in producer or
                        (source in issue and cycle - issue[source] >= gap(steps[index], port))
                        for port, source in enumerate(steps[index][2:5]))]
        chosen = min(ready, key=priority) if ready else None
        slots.append(chosen)
        if chosen is not None:
            issue[steps[chosen][0]] = cycle
            pending.remove(chosen)
        cycle += 1
    return slots, issue


def solve_rows(steps, local_register):
    slots, issue = solve_order(steps)

    last_read = {}
    for index in slots:
        if index is not None:
            step = steps[index]
            for source in step[2:5]:
                last_read[source] = max(last_read.get(source, -1), issue[step[0]])

    register = {}
    occupant = {}
    rows = []
    count = 0
    for cycle, index in enumerate(slots):
        if index is None:
            rows.append(None)
            continue
        dst, op, a, b, c, neg_product, neg_addend, halve_b, check = steps[index]

        def source_code(name):
            """Operand code and forward flag of a lane value or constant."""
            if name == "ZERO":
                return A_ZERO, 0
            if name == "ONE":
                return A_ONE, 0
            if name == "PIVOT_SCALE":
                return A_PIVOT_SCALE, 0
            distance = cycle - issue[name]
            if distance == DISTANCE:
                return 0, 1
            if distance == LATENCY:
                return A_RESULT, 0
            return register[name], 0

        if c.startswith("INT."):
            a_code, a_forward = A_INTSIGN, 0
            b_code, b_forward = A_ONE, 0
            c_kind, c_code, c_forward = C_SUM, local_register[c[4:]], 0
        else:
            a_code, a_forward = source_code(a)
            b_code, b_forward = source_code(b)
            if c in C_INTEGER:
                c_kind, c_code, c_forward = C_INTEGER[c], 0, 0
            elif c == "ZERO":
                c_kind, c_code, c_forward = C_ZERO, 0, 0
            elif c == "ONE":
                c_kind, c_code, c_forward = C_ONE, 0, 0
            else:
                code, c_forward = source_code(c)
                if c_forward:
                    c_kind, c_code = C_REG, 0
                elif code == A_RESULT:
                    c_kind, c_code = C_RESULT, 0
                else:
                    c_kind, c_code = C_REG, code

        write = 0
        destination = 0
        fix_to = 0
        if op == "FIX":
            fix_to = 1 if dst == "XC" else 2
        elif dst in last_read:
            # The result is written LATENCY steps on, so it may take the
            # register of a value read up to then.
            write = 1
            destination = min(number for number in range(A_PIVOT_SCALE)
                              if number not in occupant or last_read[occupant[number]] <= cycle + LATENCY)
            register[dst] = destination
            occupant[destination] = dst
        count = max(count, destination + 1)

        rows.append({
            "op": OP_CODE[op], "neg_product": neg_product, "neg_addend": neg_addend,
            "a": a_code, "a_forward": a_forward, "b": b_code, "b_forward": b_forward,
            "b_halve": halve_b, "c_kind": c_kind, "c": c_code, "c_forward": c_forward,
            "write": write, "dst": destination, "fix_to": fix_to, "check": CHECK_CODE[check],
        })

    if count > SOLVE_REGISTERS:
        raise SystemExit("solve needs %d registers, fit_sequencer has %d" % (count, SOLVE_REGISTERS))
    return rows


def check_solve(steps, rows):
    """Replays the table with the lane timing of fit_sequencer.

    Every operand must come from its producer: forwarded at DISTANCE, from
    the lane result at LATENCY, or from a register written LATENCY + 1
    steps after its producer issued and not written again since.
    """
    slots, issue = solve_order(steps)
    holds = {}
    pending = []
    for cycle, (index, row) in enumerate(zip(slots, rows)):
        for entry in [entry for entry in pending if entry[0] == cycle]:
            holds[entry[1]] = entry[2]
        pending = [entry for entry in pending if entry[0] != cycle]
        if index is None:
            continue
        dst, op, a, b, c, neg_product, neg_addend, halve_b, check = steps[index]
        operands = ((a, row["a"], row["a"] == A_RESULT, row["a_forward"]),
                    (b, row["b"], row["b"] == A_RESULT, row["b_forward"]),
                    (c, row["c"], row["c_kind"] == C_RESULT, row["c_forward"]))
        for name, code, from_result, forward in operands:
            if name not in issue:
                continue
            distance = cycle - issue[name]
            if forward:
                right = distance == DISTANCE
            elif from_result:
                right = distance == LATENCY
            else:
                right = holds.get(code) == name
            if not right:
                raise SystemExit("solve step %s reads a wrong %s" % (dst, name))
        if row["write"]:
            pending.append((cycle + LATENCY + 1, row["dst"], dst))


def solve_program(local_register):
    """Intensity program from step 0, then the Gaussian program."""
    local = {("L" if name == "SL" else name): index for name, index in local_register.items()}
    intensity = solve_rows(fit.INTENSITY_STEPS, local)
    gauss = solve_rows(fit.GAUSS_STEPS, local)
    check_solve(fit.INTENSITY_STEPS, intensity)
    check_solve(fit.GAUSS_STEPS, gauss)
    return intensity, gauss


def solve_module(intensity, gauss):
    rows = intensity + gauss
    last_sum = max(slot for slot, row in enumerate(rows) if row is not None and row["c_kind"] == C_SUM)
    lasts = (len(intensity) - 1, len(rows) - 1)
    lines = [
        BANNER,
        "// fit_solve_program.sv    intensity and Gaussian centroid step tables",
        BANNER,
        "// Generated by model/fit_schedule.py. Edit the generator, not this file.",
        "",
        "module fit_solve_program (",
        "  input  logic [7:0]  step,",
        "  output logic [7:0]  gauss_first,",
        "  output logic        last,",
        "  output logic        sums_done,",
        "  output logic [37:0] entry",
        ");",
        "",
        "  // Operand codes assume a lane result %d steps after issue, forwarded" % LATENCY,
        "  // after %d." % DISTANCE,
        "  assign gauss_first = 8'd%d;" % len(intensity),
        "  assign last        = (step == 8'd%d) || (step == 8'd%d);" % lasts,
        "  assign sums_done   = (step == 8'd%d);" % last_sum,
        "",
        "  // entry: valid, op, negate product, negate addend, a, forward a, b,",
        "  // forward b, halve b, c kind, c, forward c, write, dst, fix to, check",
        "  always_comb begin",
        "    case (step)",
    ]
    for slot, row in enumerate(rows):
        label = "8'd%-3s" % ("%d" % slot)
        if row is None:
            lines.append("      %s : entry = '0;" % label)
        else:
            lines.append("      %s : entry = {1'b1, 2'd%d, 1'b%d, 1'b%d, 5'd%-2d, 1'b%d, 5'd%-2d, 1'b%d, 1'b%d, "
                         "4'd%-2d, 5'd%-2d, 1'b%d, 1'b%d, 5'd%-2d, 2'd%d, 2'd%d};"
                         % (label, row["op"], row["neg_product"], row["neg_addend"], row["a"], row["a_forward"],
                            row["b"], row["b_forward"], row["b_halve"], row["c_kind"], row["c"], row["c_forward"],
                            row["write"], row["dst"], row["fix_to"], row["check"]))
    lines += [
        "      default : entry = '0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ============================================================================
# Files
# ============================================================================

def write(name, text):
    path = os.path.join(ROOT, "rtl", name)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    reref_rows, local_register = reref_program()
    intensity, gauss = solve_program(local_register)
    check_reref(reref_rows, local_register, gauss)
    write("fit_reref_program.sv", reref_module(reref_rows))
    write("fit_solve_program.sv", solve_module(intensity, gauss))
    sys.stdout.write("re-reference %d steps, intensity %d steps, Gaussian %d steps\n"
                     % (len(reref_rows), len(intensity), len(gauss)))


if __name__ == "__main__":
    main()
