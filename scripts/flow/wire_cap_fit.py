#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_cap_fit.py    extracted wire capacitance per um of each routing layer
# ----------------------------------------------------------------------------
"""Fit the extracted capacitance of routed signal nets to their wire length
on each routing layer, and compare it with the platform's layer values.

A sample of signal nets (clock nets left out) is drawn from the SPEF with a
fixed seed. Each net's routed length on Metal2 to Metal5 is summed from the
DEF's NETS section, and the least-squares capacitance per um of each layer
is printed beside the platform's set_layer_rc value, with the median ratio
of extracted to estimated capacitance for all sampled nets and for those
above 0.2 pF. flow/post_grt.tcl takes its Metal5 value from this fit.

usage: wire_cap_fit.py FINAL.def TYPICAL.spef [SAMPLE [SEED]]

The SPEF must be the typical corner's (C_UNIT 1 PF) and the DEF the routed
database's. Fails when the SPEF has another unit, or when fewer than 500 of
the sampled nets are found in the DEF.
"""

import random
import re
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
# The platform's setRC.tcl values, pF per um
PLATFORM = {"Metal2": 1.69121e-4, "Metal3": 1.82832e-4, "Metal4": 1.66454e-4, "Metal5": 8.57431e-5}


def unescape(name):
    return name.replace("\\", "")


def read_spef_totals(path):
    names = {}
    totals = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:3]
                if unit != ["1", "PF"]:
                    raise SystemExit(f"wire_cap_fit: {path} has C_UNIT {' '.join(unit)}, not 1 PF")
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith(("*PORTS", "*D_NET")):
                key, value = line.split(None, 1)
                names[key] = unescape(value.strip())
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()
                totals[names.get(key, unescape(key))] = float(total)
    return totals


def read_def_lengths(path, wanted):
    lengths = {}
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(path) as handle:
        in_nets = False
        current = None
        text = []
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                current = name if name in wanted else None
                text = []
            if current is None:
                continue
            text.append(stripped)
            if stripped.endswith(";"):
                per_layer = {}
                for segment in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", " ".join(text)):
                    match = re.match(r"\s*(Metal\d|TopMetal\d)\s+(.*)", segment, re.S)
                    if not match:
                        continue
                    last = None
                    total = 0
                    for x, y in point.findall(match.group(2)):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        if last is not None:
                            total += abs(x - last[0]) + abs(y - last[1])
                        last = (x, y)
                    per_layer[match.group(1)] = per_layer.get(match.group(1), 0) + total / 1000.0
                lengths[current] = per_layer
                current = None
    return lengths


def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(rows[r][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(size):
            if r != col:
                factor = rows[r][col] / rows[col][col]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[col])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[-5], file=sys.stderr)
        return 2
    sample = int(argv[3]) if len(argv) > 3 else 3000
    seed = int(argv[4]) if len(argv) > 4 else 2
    totals = read_spef_totals(argv[2])
    candidates = sorted(n for n, c in totals.items() if c > 0.005 and not n.startswith("clknet"))
    random.seed(seed)
    chosen = set(random.sample(candidates, min(sample, len(candidates))))
    lengths = read_def_lengths(argv[1], chosen)
    if len(lengths) < 500:
        raise SystemExit(f"wire_cap_fit: only {len(lengths)} sampled nets found in {argv[1]}")
    rows = [[lengths[n].get(layer, 0.0) for layer in LAYERS] for n in lengths]
    caps = [totals[n] for n in lengths]
    normal = [[sum(r[i] * r[j] for r in rows) for j in range(len(LAYERS))] for i in range(len(LAYERS))]
    rhs = [sum(r[i] * c for r, c in zip(rows, caps)) for i in range(len(LAYERS))]
    fit = solve(normal, rhs)
    print(f"wire_cap_fit: {len(lengths)} of {len(chosen)} sampled signal nets, seed {seed}")
    print(f"{'layer':8} {'length um':>10} {'fit fF/um':>10} {'platform':>10}")
    for i, layer in enumerate(LAYERS):
        print(f"{layer:8} {sum(r[i] for r in rows):10.0f} {fit[i] * 1000:10.3f} {PLATFORM[layer] * 1000:10.3f}")
    ratios = []
    large = []
    for r, c in zip(rows, caps):
        estimate = sum(r[i] * PLATFORM[layer] for i, layer in enumerate(LAYERS))
        if estimate > 0:
            ratios.append(c / estimate)
            if c > 0.2:
                large.append(c / estimate)
    print(f"extracted / platform estimate, median: {median(ratios):.2f} of {len(ratios)} nets, "
          f"{median(large):.2f} of {len(large)} nets above 0.2 pF")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
