#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_recommended.py    kit DRC tables with the recommended rules
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import shutil
import sys
import time

import klayout.db as db

import kit_report

CHECK = "drc_recommended"

# Layer of each table whose drawing must not be empty, and the datatypes
# that hold pins beside the drawing (2 in the kit, 16 in the flow's GDS)
TABLE_LAYERS = {"topmetal1": ("TopMetal1", 126), "topmetal2": ("TopMetal2", 134)}
DRAWING = 0
PIN_DATATYPES = (2, 16)

# TM2.bR measures TopMetal2 against its own lines wider than 5 um. With the
# default shielding, the coincident edge of a wide line's own copy hides the
# neighbour, so two wide lines 4 um apart give no marker; the check is made
# transparent in the run-time copy of the deck.
TM2_BR = r"(tm2_br_l = topmetal2_drw\.sep\(tm2_br_l2, [^\n]*projection_limits\([^\n]*?nil\))\)"


def kit_copy(kit, copy):
    """Run-time copy of the kit's DRC runner and decks; returns a reason when
    the TM2.bR line is not found exactly once."""
    if os.path.isdir(copy):
        shutil.rmtree(copy)
    os.makedirs(copy)
    shutil.copy(os.path.join(kit, "run_drc.py"), copy)
    shutil.copy(os.path.join(kit, "ihp-sg13g2.drc"), copy)
    shutil.copytree(os.path.join(kit, "rule_decks"), os.path.join(copy, "rule_decks"))

    path = os.path.join(copy, "rule_decks", "beol", "5_25_topmetal2.drc")
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(TM2_BR, r"\1, transparent)", text)
    if count != 1:
        return "kit deck %s has %d TM2.bR separation checks, expected 1" % (path, count)
    with open(path, "w") as handle:
        handle.write(text)
    return None


def table_rules(copy, table):
    """Rule names that a table's deck writes, or None without a deck."""
    decks = [path for path in glob.glob(os.path.join(copy, "rule_decks", "*", "*.drc"))
             if "_".join(os.path.basename(path)[:-4].split("_")[2:]) == table]
    if len(decks) != 1:
        return None
    with open(decks[0]) as handle:
        return re.findall(r"\.output\(\s*['\"]([^'\"#]+)['\"]", handle.read())


def layer_faults(gds, topcell, tables):
    """Drawing shape counts of the tables' layers, and pin shapes outside the
    drawing, which the tables do not read."""
    options = db.LoadLayoutOptions()
    layers = db.LayerMap()
    targets = []
    for table in tables:
        if table in TABLE_LAYERS:
            name, number = TABLE_LAYERS[table]
            for datatype in (DRAWING,) + PIN_DATATYPES:
                layers.map(db.LayerInfo(number, datatype), len(targets))
                targets.append((name, number, datatype))
    options.set_layer_map(layers, False)
    layout = db.Layout()
    layout.read(gds, options)
    top = layout.cell(topcell)
    if top is None:
        return ["no cell %s in %s" % (topcell, gds)], []

    regions = {}
    for index, (name, number, datatype) in enumerate(targets):
        layer = layout.find_layer(db.LayerInfo(number, datatype))
        regions[(name, number, datatype)] = (db.Region(top.begin_shapes_rec(layer)) if layer is not None
                                             else db.Region())
    faults, notes = [], []
    for name, number in sorted({(name, number) for name, number, _ in targets}, key=lambda entry: entry[1]):
        drawing = regions[(name, number, DRAWING)]
        counts = ", ".join("%d/%d %d shapes" % (number, datatype, regions[(name, number, datatype)].count())
                           for datatype in (DRAWING,) + PIN_DATATYPES)
        notes.append("%s: %s" % (name, counts))
        if drawing.is_empty():
            faults.append("no %s drawing (%d/%d) in %s, so its table checks nothing" % (name, number, DRAWING, gds))
        for datatype in PIN_DATATYPES:
            outside = regions[(name, number, datatype)] - drawing
            if not outside.is_empty():
                faults.append("%s pins on %d/%d outside the drawing, %.2f um2, which the table does not read" % (
                    name, number, datatype, outside.area() * layout.dbu ** 2))
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="Kit DRC tables with recommended rules on")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", default="centroider")
    parser.add_argument("--work", required=True, help="folder for the deck copy, reports and logs")
    parser.add_argument("--tables", nargs="+", default=["topmetal1", "topmetal2"])
    parser.add_argument("--jobs", type=int, default=2, help="tables run side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--shown", type=int, default=5, help="locations listed for each rule")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        return kit_report.finish(CHECK, ["missing %s" % arguments.gds], "no layout")
    work = os.path.abspath(arguments.work)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
    if not os.path.isfile(os.path.join(kit, "run_drc.py")):
        return kit_report.finish(CHECK, ["missing %s/run_drc.py (is PDK_ROOT set?)" % kit], "no deck")

    copy = os.path.join(work, "kit_drc")
    reason = kit_copy(kit, copy)
    if reason:
        return kit_report.finish(CHECK, [reason], "no deck")
    expected = {}
    for table in arguments.tables:
        rules = table_rules(copy, table)
        if not rules:
            return kit_report.finish(CHECK, ["no deck with rules for table %s" % table], "no deck")
        expected[table] = rules

    # Layers that the tables read
    try:
        failures, notes = layer_faults(arguments.gds, arguments.topcell, arguments.tables)
    except RuntimeError as error:
        return kit_report.finish(CHECK, ["layout not read: %s" % error], "no layout")
    for note in notes:
        print("%s: %s" % (CHECK, note))

    # Kit run, tables only, recommended rules on
    run = os.path.join(work, "run")
    if os.path.isdir(run):
        shutil.rmtree(run)
    command = [sys.executable, os.path.join(copy, "run_drc.py"), "--path", os.path.abspath(arguments.gds),
               "--topcell", arguments.topcell, "--run_dir", run, "--mp", str(arguments.jobs),
               "--density_thr", "1"]
    tech_rules = os.path.join(kit, "../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json")
    if os.path.isfile(tech_rules):
        command += ["--drc_json", os.path.normpath(tech_rules)]
    for table in arguments.tables:
        command += ["--table", table]
    log = os.path.join(work, "run_drc.log")
    start = time.time()
    reason = kit_report.run_logged(command, log, arguments.timeout)
    seconds = time.time() - start
    if reason and reason != "exit 1":
        return kit_report.finish(CHECK, ["run_drc.py %s, see %s" % (reason, log)], "kit run did not finish")

    # Reports; run_drc.py merges them when it ran more than one table
    reports = sorted(glob.glob(os.path.join(run, "*.lyrdb")))
    if not reports:
        return kit_report.finish(CHECK, ["no report in %s, see %s" % (run, log)], "kit run wrote nothing")
    descriptions, markers = {}, []
    for report in reports:
        try:
            found, items = kit_report.load(report)
        except kit_report.ReportError as error:
            return kit_report.finish(CHECK, [str(error)], "report not read")
        descriptions.update(found)
        markers.extend(items)
    missing = ["%s (%s)" % (rule, table) for table, rules in expected.items() for rule in rules
               if rule not in descriptions]
    if missing:
        return kit_report.finish(CHECK, ["report lacks %s, see %s" % (", ".join(missing), log)],
                                 "%d rules read" % len(descriptions))

    by_rule = {}
    for marker in markers:
        by_rule.setdefault(marker.category, []).append(marker)
    for rule, found in sorted(by_rule.items()):
        places = ", ".join(marker.where() for marker in found[:arguments.shown])
        more = ", ..." if len(found) > arguments.shown else ""
        failures.append("%s %d markers at %s%s um (%s)" % (
            rule, len(found), places, more, " ".join(descriptions[rule].split())))

    summary = "tables %s, %d rules, %d markers, kit run %.0f s, report %s" % (
        " ".join(arguments.tables), len(descriptions), len(markers), seconds, os.path.relpath(reports[0]))
    verdict = "%d markers of %s" % (len(markers), ", ".join(sorted(by_rule))) if markers else None
    return kit_report.finish(CHECK, failures, summary, verdict)


if __name__ == "__main__":
    sys.exit(main())
