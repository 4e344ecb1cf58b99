#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_strict.py    kit antenna deck, diodes counted from their joining metal
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import kit_report

CHECK = "antenna_strict"

METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
REQUIRED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + ["Ant.b_" + metal for metal in METAL_RATIOS]
            + ["Ant.d_" + via for via in VIAS])


def strict_deck(kit_deck, path):
    """Writes the kit deck with each layer's ratio set to 0 on a net that the
    layers so far join to a diode or driver, and the diode flag always 0, so
    that a diode joined only by a higher metal does not cover the lower ones.
    Returns a reason when the kit deck no longer has the expected lines."""
    decks = os.path.dirname(kit_deck)
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0"),
        (r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
        (r"(?m)^ *script_dir = .*$", lambda match: "script_dir = '%s'" % decks),
    ]
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            return "kit deck %s has %d places for /%s/, expected 1" % (kit_deck, count, pattern)
    with open(path, "w") as handle:
        handle.write(text)
    return None


def stated_limit(description):
    match = re.search(r"(?:=|:)\s*([0-9.]+?)\.?\s*$", description or "")
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios with diodes counted from their own metal")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", default="centroider")
    parser.add_argument("--work", required=True, help="folder for the deck, report and log")
    parser.add_argument("--tolerance", type=float, default=220.0,
                        help="highest metal ratio (Ant.b) that may stand above the kit's 200")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=10800, help="seconds")
    arguments = parser.parse_args()

    failures = []
    if not os.path.isfile(arguments.gds):
        return kit_report.finish(CHECK, ["missing %s" % arguments.gds], "no layout")
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    deck = os.path.join(arguments.work, "antenna_strict.drc")
    report = os.path.join(arguments.work, "antenna_strict.lyrdb")
    log = os.path.join(arguments.work, "antenna_strict.log")
    for old in (deck, report):
        if os.path.exists(old):
            os.remove(old)

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        return kit_report.finish(CHECK, ["missing %s (is PDK_ROOT set?)" % kit_deck], "no deck")
    reason = strict_deck(kit_deck, deck)
    if reason:
        return kit_report.finish(CHECK, [reason], "no deck")

    # Deck run
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(arguments.gds),
               "-rd", "topcell=" + arguments.topcell, "-rd", "report=" + report,
               "-rd", "threads=%d" % arguments.threads]
    reason = kit_report.run_logged(command, log, arguments.timeout)
    if reason:
        return kit_report.finish(CHECK, ["KLayout %s, see %s" % (reason, log)], "deck did not run")
    try:
        descriptions, markers = kit_report.load(report)
    except kit_report.ReportError as error:
        return kit_report.finish(CHECK, [str(error)], "no report")
    missing = [name for name in REQUIRED if name not in descriptions]
    if missing:
        return kit_report.finish(CHECK, ["report lacks %s, see %s" % (", ".join(missing), log)],
                                 "%d categories read" % len(descriptions))

    # Gates by location, with the ratio of each metal at which they break
    instances = None
    if markers:
        try:
            instances = kit_report.Instances(arguments.gds, arguments.topcell)
        except RuntimeError as error:
            print("%s: instance names not read: %s" % (CHECK, error))
    gates = {}
    for marker in markers:
        layer = marker.category[len("Ant.b_"):] if marker.category.startswith("Ant.b_") else None
        ratio = marker.values.get(METAL_RATIOS.get(layer)) if layer else None
        place = marker.where() + " um"
        if instances is not None:
            name = instances.name_at(marker.box)
            place += " in " + name if name else " in the top cell"
        if layer is None or ratio is None:
            # No tolerance outside the metal ratios: every such marker fails
            shown = ", ".join("%s %.4g" % (key, value) for key, value in sorted(marker.values.items()) if value)
            failures.append("%s at %s%s (%s)" % (marker.category, place, ", " + shown if shown else "",
                                                    descriptions[marker.category].strip()))
            continue
        gate = gates.setdefault(place, [])
        gate.append((ratio, layer))

    limit = stated_limit(descriptions["Ant.b_Metal1"])
    others = len(failures)
    standing = 0
    for place, ratios in sorted(gates.items(), key=lambda entry: -max(entry[1])[0]):
        worst, worst_layer = max(ratios)
        first_ratio, first_layer = min(ratios, key=lambda entry: list(METAL_RATIOS).index(entry[1]))
        line = "gate at %s, ratio %.1f from %s, %.1f at %s (limit %s, tolerance %s)" % (
            place, first_ratio, first_layer, worst, worst_layer, "%g" % limit if limit else "?",
            "%g" % arguments.tolerance)
        if worst > arguments.tolerance:
            failures.append(line)
        else:
            standing += 1
            print("%s: stands: %s" % (CHECK, line))

    summary = "%d categories, %d markers on %d gates, %d within tolerance; the report names no net" % (
        len(descriptions), len(markers), len(gates), standing)
    verdict = "%d gates above ratio %g and %d other markers" % (len(failures) - others, arguments.tolerance, others)
    return kit_report.finish(CHECK, failures, summary, verdict)


if __name__ == "__main__":
    sys.exit(main())
