#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# count_cells.py    cells and flops per unit at first synthesis
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_LIB = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LIBS = sorted(glob.glob(os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib")))

# Buffers are left out of the counts, since ABC adds and the placer removes
# them. Flops include the latch clock gates.
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
FLOP = re.compile(r"^sg13g2_(s?df|dl|slgcp|lgcp)")

SCRIPT = """
read_liberty -lib {stdcell} {srams}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top centroider -G LANES={lanes} {files}
hierarchy -check -top centroider
synth -top centroider
dfflibmap -liberty {stdcell}
abc -script {flow_home}/scripts/abc_area.script -liberty {stdcell}
opt_clean -purge
tee -q -o {output} stat -json -liberty {stdcell}
"""


def rtl_files(top):
    package = os.path.join(ROOT, "rtl", "centroider_pkg.sv")
    others = [f for f in sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
              if os.path.basename(f) not in ("centroider_pkg.sv", "centroider.sv")]
    return [package] + others + [top]


def synthesize(lanes, top, folder):
    output = os.path.join(folder, "stat_%d.json" % lanes)
    script = os.path.join(folder, "count_%d.ys" % lanes)
    with open(script, "w") as handle:
        handle.write(SCRIPT.format(stdcell=STDCELL_LIB, srams=" ".join(SRAM_LIBS), lanes=lanes,
                                   files=" ".join(rtl_files(top)), flow_home=FLOW_HOME, output=output))
    log = os.path.join(folder, "count_%d.log" % lanes)
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("count_cells: synthesis with LANES=%d failed, see %s" % (lanes, log))
    with open(output) as handle:
        text = handle.read()
    return json.loads(text[text.index("{"):])


def totals(modules):
    memo = {}

    def count(name):
        if name in memo:
            return memo[name]
        cells = flops = buffers = macros = 0
        for kind, number in modules[name].get("num_cells_by_type", {}).items():
            key = kind if kind in modules else "\\" + kind
            if key in modules:
                child = count(key)
                cells += number * child[0]
                flops += number * child[1]
                buffers += number * child[2]
                macros += number * child[3]
            elif kind.startswith("RM_IHPSG13"):
                macros += number
            elif BUFFER.match(kind):
                buffers += number
            else:
                cells += number
                if FLOP.match(kind):
                    flops += number
        memo[name] = (cells, flops, buffers, macros)
        return memo[name]

    return count


def units(modules):
    top = modules.get("\\centroider") or modules.get("centroider")
    return sorted(kind for kind in top.get("num_cells_by_type", {})
                  if kind in modules or "\\" + kind in modules)


def main():
    parser = argparse.ArgumentParser(description="Count cells and flops per unit for each LANES value.")
    parser.add_argument("--lanes", default="1,2,3,4")
    parser.add_argument("--top", default=os.path.join(ROOT, "rtl", "centroider.sv"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "flow", "count"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for lanes in [int(v) for v in arguments.lanes.split(",")]:
        modules = synthesize(lanes, arguments.top, arguments.out)["modules"]
        count = totals(modules)
        print("LANES = %d" % lanes)
        print("  %-40s %8s %8s %8s" % ("unit", "cells", "flops", "buffers"))
        for unit in units(modules):
            key = unit if unit in modules else "\\" + unit
            cells, flops, buffers, _ = count(key)
            module, _, instance = unit.lstrip("\\").partition("$")
            label = "%s (%s)" % (module, instance.split(".")[-1]) if instance else module
            print("  %-40s %8d %8d %8d" % (label, cells, flops, buffers))
        top = "\\centroider" if "\\centroider" in modules else "centroider"
        cells, flops, buffers, macros = count(top)
        print("  %-40s %8d %8d %8d   (%d macros)" % ("total", cells, flops, buffers, macros))


if __name__ == "__main__":
    main()
