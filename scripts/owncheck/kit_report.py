# ----------------------------------------------------------------------------
# kit_report.py    markers of a KLayout report database, in top-cell um
# ----------------------------------------------------------------------------

import os
import subprocess

import klayout.db as db
import klayout.rdb as rdb

# Cell boundary layer of the kit's cells and macros
BOUNDARY = (189, 4)

# Instance names that the flow writes as GDS property 1
NAME_PROPERTY = 1


class ReportError(Exception):
    pass


class Marker:
    def __init__(self, category, box, values):
        self.category = category
        self.box = box
        self.values = values

    def where(self):
        centre = self.box.center()
        return "(%.2f, %.2f)" % (centre.x, centre.y)


def run_logged(command, log_path, timeout):
    """Runs a tool with its output in a log; returns a reason when it failed."""
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "stopped after %d s" % timeout
        except OSError as error:
            return "could not start %s: %s" % (command[0], error)
    if result.returncode != 0:
        return "exit %d" % result.returncode
    return None


def value_box(value):
    for test, read in (("is_polygon", "polygon"), ("is_box", "box"), ("is_edge_pair", "edge_pair"),
                       ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, read)().bbox()
    return None


def top_transform(database, cell):
    """Cell to top transformation along the first reference of each level."""
    transform = db.DCplxTrans()
    seen = set()
    while cell is not None and cell.rdb_id() not in seen:
        seen.add(cell.rdb_id())
        references = list(cell.each_reference())
        if not references:
            break
        transform = references[0].trans * transform
        cell = database.cell_by_id(references[0].parent_cell_id)
    return transform


def load(path):
    """Category names and markers of a report; fails on a missing or unread file."""
    if not os.path.isfile(path):
        raise ReportError("no report at %s" % path)
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        raise ReportError("report %s not read: %s" % (path, error))

    categories = {}
    pending = list(database.each_category())
    while pending:
        category = pending.pop()
        categories[category.rdb_id()] = category
        pending.extend(category.each_sub_category())
    descriptions = {category.name(): category.description for category in categories.values()}

    markers = []
    for item in database.each_item():
        category = categories.get(item.category_id())
        if category is None:
            raise ReportError("report %s has an item outside every category" % path)
        transform = top_transform(database, database.cell_by_id(item.cell_id()))
        box = None
        values = {}
        for value in item.each_value():
            if value.is_float() and value.tag_id:
                values[database.tag_name(value.tag_id)] = value.float()
                continue
            shape_box = value_box(value)
            if shape_box is not None:
                box = shape_box if box is None else box + shape_box
        if box is None:
            raise ReportError("report %s has a %s marker without a shape" % (path, category.name()))
        markers.append(Marker(category.name(), box.transformed(transform), values))
    return descriptions, markers


class Instances:
    """Top-level instances of a GDS, read with their boundaries only."""

    def __init__(self, gds, top_name):
        options = db.LoadLayoutOptions()
        layers = db.LayerMap()
        layers.map(db.LayerInfo(*BOUNDARY), 0)
        options.set_layer_map(layers, False)
        self.layout = db.Layout()
        self.layout.read(gds, options)
        self.top = self.layout.cell(top_name)

    def name_at(self, box):
        if self.top is None:
            return None
        probe = db.DBox(box.center(), box.center())
        for instance in self.top.each_touching_inst(probe.to_itype(self.layout.dbu)):
            cell = self.layout.cell(instance.cell_index).name
            name = instance.property(NAME_PROPERTY)
            return "%s (%s)" % (name, cell) if name else cell
        return None


def finish(check, failures, summary, verdict=None):
    """Prints the findings and the verdict line; returns the exit status."""
    print("%s: %s" % (check, summary))
    for failure in failures:
        print("%s: %s" % (check, failure))
    if failures:
        print("%s: FAIL, %s" % (check, verdict or failures[0]))
        return 1
    print("%s: PASS" % check)
    return 0
