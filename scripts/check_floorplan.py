#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    placed design against the floorplan and scan rules
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

# ============================================================================
# Floorplan rules
# ============================================================================

UTILIZATION_TARGET = 0.52
UTILIZATION_TOLERANCE = 0.04
MIN_METAL5_FREE = 0.75
METAL5_PITCH = 0.42
TOP_SIGNAL_LAYER = "Metal5"
CHAINS = 8
TAP_FRACTIONS = (0.1, 0.3, 0.5, 0.7, 0.9)
STRIP_COLUMNS = {0: (0, 1, 2, 3, 4), 1: (5, 6, 7, 8)}
STRIP_BAND = 0.10
CORRIDOR = 320.0


class Outline:
    """Bounding box and southwest notch of the L in DIE_AREA."""

    def __init__(self, config):
        numbers = [float(v) for v in config.get("DIE_AREA", "").split()]
        xs = sorted(set(numbers[0::2]))
        ys = sorted(set(numbers[1::2]))
        self.width = xs[-1]
        self.height = ys[-1]
        self.notch_east = xs[1]
        self.notch_north = ys[1]
        self.notch = (0.0, 0.0, self.notch_east, self.notch_north)

    def pin_edges(self):
        # Pin groups by edge: the notch's east-facing inner edge, the north
        # edge and the east edge of the bounding box.
        return [
            (r"^(pix_|clk$|rst_n$)", "notch", "x", self.notch_east, (0.0, self.notch_north)),
            (r"^(ahb_|m_axis_|hclk$|hresetn$)", "north", "y", self.height, (0.0, self.width)),
            (r"^(scan_|mbist_|test_mode$)", "east", "x", self.width, (0.0, self.height)),
        ]

    def macro_rules(self):
        # Wrapper name, DEF orientation, and the window (x0, y0, x1, y1) that
        # holds the macro's whole box.
        middle = (self.notch_east + self.width) / 2
        quarter = self.notch_east + (self.width - self.notch_east) / 4
        top = self.notch_north - 16.0
        return {
            "u_lb0": ("FS", (self.notch_east, 0.0, middle, 250.0)),
            "u_lb1": ("FS", (middle, 0.0, self.width, 250.0)),
            "u_rt": ("N", (middle, self.notch_north - 300.0, self.width, top)),
            "u_pt": ("N", (quarter, self.notch_north - 200.0, self.width - 685.0, top)),
        }

    def strip_floor(self):
        # One row of snapping below the band at the bend
        return self.notch_north + STRIP_BAND * self.height - 3.78


DEF_TO_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                 "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# ============================================================================
# Readers
# ============================================================================

def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    paths = [os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    if os.path.isdir(sram):
        paths += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith(".lef")]
    return paths


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|ROWS_UNUSED|SCANCHAINS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+(.*?);", text).group(1)
        self.die = [(float(x) / self.units, float(y) / self.units)
                    for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        if len(self.die) == 2:
            (x0, y0), (x1, y1) = self.die
            self.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.rows = [(float(x) / self.units, float(y) / self.units, int(nx), int(ny), float(sx) / self.units)
                     for x, y, nx, ny, sx in re.findall(
                         r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) \d+", text, re.M)]
        parts = sections(text)
        self.components = self._components(parts.get("COMPONENTS", ""))
        self.pins = self._pins(parts.get("PINS", ""))
        self.special = self._special(parts.get("SPECIALNETS", ""))
        self.nets = self._nets(parts.get("NETS", ""))

    def _components(self, body):
        result = {}
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                result[name.replace("\\", "")] = (master, float(x) / self.units, float(y) / self.units, orient)
        return result

    def _pins(self, body):
        result = {}
        for entry in re.split(r"\n\s*-\s+", "\n" + body):
            words = entry.split()
            if not words:
                continue
            name = words[0].replace("\\", "")
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            pins = result.setdefault(name, [])
            for port in re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                   r"\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                pins.append({
                    "layer": port[0],
                    "x": float(port[5]) / self.units,
                    "y": float(port[6]) / self.units,
                    "box": tuple(float(v) / self.units for v in port[1:5]),
                    "use": use.group(1) if use else "SIGNAL",
                })
        return result

    def _special(self, body):
        wires = []
        for net, entry in re.findall(r"-\s+(\S+)(.*?);", body, re.S):
            for layer, width, points in re.findall(
                    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)",
                    entry):
                coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                if len(coords) < 2:
                    continue
                (x0, y0), (x1, y1) = coords[0], coords[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                wires.append((net, layer, float(width) / self.units,
                              float(x0) / self.units, float(y0) / self.units,
                              float(x1) / self.units, float(y1) / self.units))
        return wires

    def _nets(self, body):
        nets = {}
        for entry in re.split(r";\s*\n", body):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if match:
                name = match.group(1).replace("\\", "")
                nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        return nets


# ============================================================================
# Geometry
# ============================================================================

def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2.0


def inside(points, x, y):
    result = False
    for (x0, y0), (x1, y1) in zip(points, points[-1:] + points[:-1]):
        if (y0 > y) != (y1 > y) and x < (x1 - x0) * (y - y0) / (y1 - y0) + x0:
            result = not result
    return result


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def component_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def wrapper_of(name):
    parts = re.split(r"[./]", name)
    return parts[-2] if len(parts) >= 2 else ""


# ============================================================================
# Checks
# ============================================================================

def check_outline(design, config, sizes, report):
    numbers = [float(v) for v in config.get("DIE_AREA", "").split()]
    wanted = list(zip(numbers[0::2], numbers[1::2]))
    if sorted(design.die) != sorted(wanted):
        report("outline", False, "die %s differs from DIE_AREA %s" % (design.die, wanted))
    else:
        report("outline", True, "L outline of %.3f mm2" % (polygon_area(design.die) / 1e6))


def check_utilization(design, config, sizes, report):
    cells = 0.0
    macros = 0.0
    for name, component in design.components.items():
        master = component[0]
        if master not in sizes:
            report("utilization", False, "no LEF size for %s" % master)
            return
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros += width * height
        elif not re.match(r"sg13g2_(fill|decap)", master):
            cells += width * height
    area = polygon_area(design.die)
    utilization = (cells + macros) / area
    ok = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    report("utilization", ok, "%.1f%% over the L (cells %.3f mm2, macros %.3f mm2, target %.0f%% +- %.0f)"
           % (100 * utilization, cells / 1e6, macros / 1e6, 100 * UTILIZATION_TARGET, 100 * UTILIZATION_TOLERANCE))


def check_notch(design, config, sizes, report):
    notch = Outline(config).notch
    problems = []
    for name, component in design.components.items():
        if component[0] in sizes and overlaps(component_box(component, sizes), notch):
            problems.append("cell " + name)
    for x, y, count_x, count_y, step in design.rows:
        row = (x, y, x + count_x * step, y + 3.78 * count_y)
        if overlaps(row, notch):
            problems.append("row at (%.2f, %.2f)" % (x, y))
    for name, pins in design.pins.items():
        for pin in pins:
            if notch[0] < pin["x"] < notch[2] and notch[1] < pin["y"] < notch[3]:
                problems.append("pin " + name)
    for net, layer, width, x0, y0, x1, y1 in design.special:
        box = (min(x0, x1) - width / 2, min(y0, y1) - width / 2, max(x0, x1) + width / 2, max(y0, y1) + width / 2)
        if overlaps(box, notch):
            problems.append("%s wire on %s at (%.2f, %.2f)" % (net, layer, x0, y0))
    report("notch", not problems, "nothing in the notch" if not problems else ", ".join(problems[:5]))


def check_pins(design, config, sizes, report):
    edges = Outline(config).pin_edges()
    problems = []
    placed = 0
    for name, pins in design.pins.items():
        signal = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        if not signal or name in ("VDD", "VSS"):
            continue
        rule = next((r for r in edges if re.match(r[0], name)), None)
        if rule is None:
            problems.append("%s has no edge" % name)
            continue
        _, edge, axis, fixed, (low, high) = rule
        for pin in signal:
            along = pin["y"] if axis == "x" else pin["x"]
            across = pin["x"] if axis == "x" else pin["y"]
            if abs(across - fixed) > 1.0 or not low < along < high:
                problems.append("%s at (%.2f, %.2f), not on the %s edge" % (name, pin["x"], pin["y"], edge))
            placed += 1
    report("pin_sides", not problems, "%d signal pins on their edges" % placed if not problems else "; ".join(problems[:5]))


def check_supply_pins(design, config, sizes, report):
    width = max(x for x, _ in design.die) - min(x for x, _ in design.die)
    top = max(y for _, y in design.die)
    problems = []
    for net in ("VDD", "VSS"):
        pins = design.pins.get(net, [])
        taps = sorted(pin["x"] + (pin["box"][0] + pin["box"][2]) / 2 for pin in pins
                      if pin["layer"] == "TopMetal2" and pin["y"] > top - 100.0)
        wanted = [fraction * width for fraction in TAP_FRACTIONS]
        if len(taps) != len(wanted) or any(abs(a - b) > 5.0 for a, b in zip(taps, wanted)):
            problems.append("%s taps at %s" % (net, ["%.0f" % t for t in taps]))
    report("supply_taps", not problems, "five TopMetal2 taps per rail on the north edge" if not problems else "; ".join(problems))


def check_macros(design, config, sizes, report):
    outline = Outline(config)
    rules = outline.macro_rules()
    strip_floor = outline.strip_floor()
    problems = []
    strips = {}
    found = 0
    for name, component in design.components.items():
        master, x, y, orient = component
        if not master.startswith("RM_IHPSG13"):
            continue
        found += 1
        wrapper = wrapper_of(name)
        box = component_box(component, sizes)
        match = re.match(r"u_strip_(\d)$", wrapper)
        if match:
            strips[int(match.group(1))] = (box, orient)
            continue
        if wrapper not in rules:
            problems.append("%s has no rule" % name)
            continue
        wanted, window = rules[wrapper]
        if orient != wanted:
            problems.append("%s is %s, not %s" % (wrapper, DEF_TO_ORIENT.get(orient, orient), DEF_TO_ORIENT[wanted]))
        if not (window[0] <= box[0] and window[1] <= box[1] and box[2] <= window[2] and box[3] <= window[3]):
            problems.append("%s at (%.2f, %.2f) is outside its place" % (wrapper, box[0], box[1]))
    if found != 13 or len(strips) != 9:
        problems.append("found %d macros and %d strips" % (found, len(strips)))
    columns = {}
    for column, members in STRIP_COLUMNS.items():
        boxes = [strips[k] for k in members if k in strips]
        if not boxes:
            continue
        columns[column] = (min(b[0][0] for b in boxes), max(b[0][2] for b in boxes))
        for k in members:
            if k not in strips:
                continue
            box, orient = strips[k]
            if box[1] < strip_floor:
                problems.append("strip %d below y %.0f" % (k, strip_floor))
            if abs(box[0] - columns[column][0]) > 0.5:
                problems.append("strip %d is out of its column" % k)
        ordered = sorted((strips[k] for k in members if k in strips), key=lambda s: s[0][1])
        for position, (box, orient) in enumerate(ordered):
            wanted = "FS" if position % 2 == 0 else "N"
            if orient != wanted:
                problems.append("strip at y %.2f is %s, not %s" % (box[1], DEF_TO_ORIENT.get(orient, orient),
                                                                   DEF_TO_ORIENT[wanted]))
    if len(columns) == 2 and columns[1][0] - columns[0][1] < CORRIDOR - 0.5:
        problems.append("corridor between strip columns is %.1f um" % (columns[1][0] - columns[0][1]))
    report("macros", not problems, "13 macros placed and oriented" if not problems else "; ".join(problems[:6]))


def check_layers(design, config, sizes, report):
    problems = []
    if config.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        problems.append("MAX_ROUTING_LAYER is %s" % config.get("MAX_ROUTING_LAYER"))
    allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    for name, pins in design.pins.items():
        for pin in pins:
            if pin["use"] not in ("POWER", "GROUND") and name not in ("VDD", "VSS") and pin["layer"] not in allowed:
                problems.append("pin %s on %s" % (name, pin["layer"]))
    report("layers", not problems, "signals on Metal1 to Metal5" if not problems else "; ".join(problems[:5]))


def check_metal5(design, config, sizes, report):
    worst = 1.0
    for name, component in design.components.items():
        if not component[0].startswith("RM_IHPSG13_1P_256x64"):
            continue
        box = component_box(component, sizes)
        blocked = 0
        for net, layer, width, x0, y0, x1, y1 in design.special:
            if layer != "Metal5" or y0 != y1:
                continue
            if box[1] < y0 < box[3] and min(x0, x1) < box[2] and max(x0, x1) > box[0]:
                blocked += math.ceil((width + METAL5_PITCH) / METAL5_PITCH)
        free = 1.0 - blocked / ((box[3] - box[1]) / METAL5_PITCH)
        worst = min(worst, free)
    report("metal5_free", worst >= MIN_METAL5_FREE, "%.0f%% of Metal5 tracks free over the strips at worst" % (100 * worst))


def check_chains(design, config, sizes, report):
    pin_of = {}
    for net, members in design.nets.items():
        for instance, pin in members:
            pin_of[(instance, pin)] = net
    if not any(master.startswith("sg13g2_sdf") for master, *_ in design.components.values()):
        report("chains", True, "no scan flops yet")
        return
    def next_stop(net, index):
        # Breadth-first through buffers to the next scan input or the scan output
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop(0)
            if current is None or current in visited:
                continue
            visited.add(current)
            members = design.nets.get(current, [])
            if ("PIN", "scan_out[%d]" % index) in members:
                return "end", None
            for instance, pin in members:
                master = design.components.get(instance, ("",))[0]
                if pin == "SCD" and master.startswith("sg13g2_sdf"):
                    return "flop", instance
            for instance, pin in members:
                master = design.components.get(instance, ("",))[0]
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                    frontier.append(pin_of.get((instance, "X")))
        return "open", None

    problems = []
    lengths = []
    for index in range(CHAINS):
        net = pin_of.get(("PIN", "scan_in[%d]" % index))
        length = 0
        seen = set()
        while True:
            kind, instance = next_stop(net, index)
            if kind == "end":
                break
            if kind == "open" or instance in seen:
                problems.append("chain %d does not reach scan_out[%d]" % (index, index))
                break
            seen.add(instance)
            length += 1
            net = pin_of.get((instance, "Q"))
        lengths.append(length)
    scan_flops = sum(1 for master, *_ in design.components.values() if master.startswith("sg13g2_sdf"))
    detail = "%d chains, %d of %d scan flops, lengths %s" % (CHAINS, sum(lengths), scan_flops, lengths)
    report("chains", not problems, detail if not problems else "; ".join(problems[:4]) + " (" + detail + ")")


CHECKS = {
    "outline": check_outline,
    "utilization": check_utilization,
    "notch": check_notch,
    "pin_sides": check_pins,
    "supply_taps": check_supply_pins,
    "macros": check_macros,
    "layers": check_layers,
    "metal5_free": check_metal5,
    "chains": check_chains,
}


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the centroider floorplan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes; default: the kit's")
    parser.add_argument("--only", help="comma-separated checks: " + ",".join(CHECKS))
    arguments = parser.parse_args()

    design = Design(arguments.def_file)
    config = read_config(arguments.config)
    sizes = read_lef_sizes(arguments.lef or default_lefs())
    names = arguments.only.split(",") if arguments.only else list(CHECKS)

    failures = []

    def report(name, ok, detail):
        print("%-12s %s  %s" % (name, "PASS" if ok else "FAIL", detail))
        if not ok:
            failures.append(name)

    for name in names:
        CHECKS[name](design, config, sizes, report)
    print("check_floorplan: %s" % ("FAIL " + ",".join(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
