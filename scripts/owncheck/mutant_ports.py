#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_ports.py    output ports of mutants against the design
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SRAM = ["RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_256x16_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def fail(text):
    print(f"MUTANT_PORTS FAIL: {text}")
    sys.exit(1)


def make_copy(work, mutant):
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    for edit in mutant.get("edits", []):
        path = work / edit["file"]
        text = path.read_text()
        count = text.count(edit["old"])
        if count != 1:
            fail(f"{mutant['name']}: edit of {edit['file']} matches {count} places")
        path.write_text(text.replace(edit["old"], edit["new"]))


def build(work, design):
    sram = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [str(sram / name) for name in SRAM] + [str(ROOT / "scripts/gatesim/sg13g2_clock_gates.v")]
    rtl = [str(work / name) for name in design["files"]]
    bench = [str(ROOT / name) for name in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", design["bench"]["top"], "--Mdir",
               str(work / "obj"), "-o", "bench", "-j", "2", f"-I{ROOT / 'tb'}",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    command += models + rtl + bench + [str(ROOT / "scripts/owncheck/port_trace.sv")]
    with open(work / "build.log", "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    return status == 0 and (work / "obj/bench").exists()


def run(work, index, plusargs, period):
    trace = work / f"trace{index}.txt"
    log = work / f"run{index}.log"
    args = [str(work / "obj/bench")] + plusargs.split() + [f"+period_ns={period}", f"+port_trace={trace}"]
    with open(log, "w") as handle:
        subprocess.run(args, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    lines = log.read_text().splitlines()
    passed = any(line.strip() == "BENCH PASS" for line in lines) and \
        not any("BENCH FAIL" in line for line in lines)
    return trace, passed


def first_difference(left, right):
    with open(left) as a, open(right) as b:
        for number, (line_a, line_b) in enumerate(zip(a, b), 1):
            if line_a != line_b:
                return f"line {number}: {line_a.strip()} | {line_b.strip()}"
        rest_a = a.readline()
        rest_b = b.readline()
        if rest_a or rest_b:
            return "records of different length"
    return None


def variant(work, mutant, design, period):
    work.mkdir(parents=True, exist_ok=True)
    make_copy(work, mutant)
    if not build(work, design):
        return None
    results = []
    for index, plusargs in enumerate(design["bench"]["plusargs"]):
        results.append(run(work, index, plusargs, period))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants")
    parser.add_argument("--work", default=str(ROOT / "build/own_mutants"))
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    design = json.load(open(ROOT / "design.json"))
    mutants = json.load(open(options.mutants))
    period = 8.333
    work = pathlib.Path(options.work)

    jobs = [("design", {"name": "design", "edits": []})] + [(m["name"], m) for m in mutants]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {name: pool.submit(variant, work / name, mutant, design, period) for name, mutant in jobs}
        results = {name: future.result() for name, future in futures.items()}

    reference = results["design"]
    if reference is None:
        fail("the design's bench did not build")
    failed = [design["bench"]["plusargs"][i] for i, (_, passed) in enumerate(reference) if not passed]
    if failed:
        fail(f"the design's bench fails in {', '.join(failed)}")

    verdict = True
    for name, mutant in jobs[1:]:
        outcome = results[name]
        if outcome is None:
            print(f"mutant_ports: {name}: the bench did not build")
            verdict = False
            continue
        differences = []
        for index, (trace, _) in enumerate(outcome):
            difference = first_difference(reference[index][0], trace)
            if difference:
                differences.append(f"{design['bench']['plusargs'][index]} ({difference})")
        if differences:
            print(f"mutant_ports: {name} ({mutant['mutant']}): ports differ in {len(differences)} runs, first "
                  f"{differences[0]}")
            verdict = False
        else:
            print(f"mutant_ports: {name} ({mutant['mutant']}): every output port equal on every edge of "
                  f"{len(outcome)} runs")

    if verdict:
        print(f"MUTANT_PORTS PASS: {len(mutants)} mutants leave every output port as the design's in every bench run")
    else:
        fail("a mutant changes an output port or could not run")


if __name__ == "__main__":
    main()
