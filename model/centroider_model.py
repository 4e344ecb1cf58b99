# ----------------------------------------------------------------------------
# centroider_model.py    bit-accurate model, pixel pairs to records
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from dataclasses import dataclass, field

import numpy as np

WIDTH        = 1024
HEIGHT       = 1024

# =============================================================================
# Registers
# =============================================================================

ADDR_CONTROL = 0x008
ADDR_COMMIT  = 0x010

# name         offset  bits  reset       signed
CAL_REGISTERS = [
    ("win_x0",      0x100, 10, 0,          False),
    ("win_y0",      0x104, 10, 0,          False),
    ("win_w",       0x108, 11, 1024,       False),
    ("win_h",       0x10C, 11, 1024,       False),
    ("threshold",   0x110, 10, 512,        False),
    ("sat_level",   0x114, 10, 1023,       False),
    ("black_level", 0x118, 10, 0,          False),
    ("fx",          0x120, 32, 0x04000000, False),
    ("fy",          0x124, 32, 0x04000000, False),
    ("cx",          0x128, 32, 0x02000000, False),
    ("cy",          0x12C, 32, 0x02000000, False),
    ("k1",          0x130, 32, 0,          True),
    ("k2",          0x134, 32, 0,          True),
    ("k3",          0x138, 32, 0,          True),
    ("p1",          0x13C, 32, 0,          True),
    ("p2",          0x140, 32, 0,          True),
]

CAL_ADDRESS = {name: offset for name, offset, _, _, _ in CAL_REGISTERS}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Registers:
    """AHB-visible state that decides what a frame does."""

    def __init__(self):
        self.values = {name: reset for name, _, _, reset, _ in CAL_REGISTERS}
        self.enable = 0

    def write(self, addr, data):
        """Apply one AHB write. Returns True for an accepted commit."""
        data &= 0xFFFFFFFF
        if addr == ADDR_CONTROL:
            self.enable = data & 1
            return False
        if addr == ADDR_COMMIT:
            if not data & 1:
                return False
            if self.values["threshold"] < self.values["black_level"]:
                raise ValueError("commit refused: THRESHOLD below BLACK_LEVEL")
            return True
        for name, offset, bits, _, _ in CAL_REGISTERS:
            if addr == offset:
                self.values[name] = data & ((1 << bits) - 1)
                return False
        raise ValueError(f"no register at 0x{addr:03x}")

    def snapshot(self):
        """Committed set as the cal dict of the arithmetic model."""
        cal = {}
        for name, _, bits, _, signed in CAL_REGISTERS:
            value = self.values[name]
            cal[name] = to_signed(value, bits) if signed else value
        return cal


def window_limits(cal):
    x0 = cal["win_x0"]
    y0 = cal["win_y0"]
    x1 = min(WIDTH, x0 + cal["win_w"])
    y1 = min(HEIGHT, y0 + cal["win_h"])
    return x0, y0, x1, y1

# =============================================================================
# Pixel classes, weight and log lookup
# =============================================================================


def _round_away(value):
    return int(math.floor(value + 0.5)) if value >= 0 else -int(math.floor(-value + 0.5))


LOGE = [0, 355, 710, 1065, 1420, 1774, 2129, 2484, 2839, 3194]

LOGM = [
    0, 8, 16, 23, 31, 39, 46, 53, 60, 67, 74, 81, 88, 95, 101, 108,
    114, 121, 127, 133, 139, 145, 151, 157, 163, 169, 175, 180, 186, 191, 197, 202,
    208, 213, 218, 223, 228, 234, 239, 244, 249, 253, 258, 263, 268, 273, 277, 282,
    287, 291, 296, 300, 304, 309, 313, 318, 322, 326, 330, 334, 339, 343, 347, 351,
]


def log_q39(d):
    """ln(d) in Q3.9 from the two lookup tables, for d = 1 to 1023."""
    e = d.bit_length() - 1
    m = ((d << 6) >> e) & 0x3F
    return LOGE[e] + LOGM[m]


LOG_TABLE = np.array([0] + [log_q39(d) for d in range(1, 1024)], dtype=np.int64)


def classify(image, cal):
    """Per-pixel classes of one frame (image is HEIGHT x WIDTH)."""
    x0, y0, x1, y1 = window_limits(cal)
    threshold = cal["threshold"]

    inside = np.zeros((HEIGHT, WIDTH), dtype=bool)
    inside[y0:y1, x0:x1] = True
    value = image.astype(np.int64)
    above = inside & (value > threshold)
    saturated = above & (value >= cal["sat_level"])

    # 4-neighbours outside the image count as not above
    padded = np.pad(above, 1, constant_values=False)
    enclosed = padded[:-2, 1:-1] & padded[2:, 1:-1] & padded[1:-1, :-2] & padded[1:-1, 2:]
    edge = above & ~enclosed
    fit = edge & ~saturated

    weight = np.where(above, value - threshold, 0)
    difference = np.clip(value - cal["black_level"], 0, 1023)
    logv = np.where(fit, LOG_TABLE[difference], 0)
    return {
        "above": above, "saturated": saturated, "edge": edge, "fit": fit,
        "weight": weight, "log": logv, "rows": (y0, y1),
    }

# =============================================================================
# Runs, front end to labeler
# =============================================================================

# field, bits, kept modulo (else the width is never exceeded)
RUN_FIELDS = [
    ("x_start", 10), ("x_end", 10), ("n", 11), ("sw", 20), ("swx", 30),
    ("sat", 11), ("e", 11), ("sx", 20), ("sxx", 30), ("sxxx", 34),
    ("sxxxx", 36), ("sl", 22), ("sxl", 32), ("sxxl", 35),
]
RUN_BITS = dict(RUN_FIELDS)


def find_runs(classes, y):
    """Runs of row y with their own sums, left to right."""
    above = classes["above"][y]
    if not above.any():
        return []
    padded = np.concatenate(([False], above, [False])).astype(np.int8)
    change = np.flatnonzero(np.diff(padded))
    runs = []
    for x_start, x_stop in zip(change[0::2], change[1::2]):
        xs = np.arange(x_start, x_stop, dtype=np.int64)
        weight = classes["weight"][y, x_start:x_stop]
        fit = classes["fit"][y, x_start:x_stop]
        logv = classes["log"][y, x_start:x_stop]
        fx = xs[fit]
        fl = logv[fit]
        sums = {
            "x_start": int(x_start),
            "x_end": int(x_stop) - 1,
            "n": int(x_stop - x_start),
            "sw": int(weight.sum()),
            "swx": int((weight * xs).sum()),
            "sat": int(classes["saturated"][y, x_start:x_stop].sum()),
            "e": int(fit.sum()),
            "sx": int(fx.sum()),
            "sxx": int((fx ** 2).sum()),
            "sxxx": sum(int(x) ** 3 for x in fx),
            "sxxxx": sum(int(x) ** 4 for x in fx),
            "sl": int(fl.sum()),
            "sxl": int((fx * fl).sum()),
            "sxxl": int((fx * fx * fl).sum()),
        }
        runs.append({name: value & ((1 << RUN_BITS[name]) - 1) for name, value in sums.items()})
    return runs


def pack_run(run):
    """Run as the packed run_t of the shared package (x_start in the top bits)."""
    word = 0
    for name, bits in RUN_FIELDS:
        word = (word << bits) | (run[name] & ((1 << bits) - 1))
    return word

# =============================================================================
# Accumulator word
# =============================================================================

# field  lane  bit  width  operator
LANE_MAP = [
    ("SWX",    0,  0, 40, "add"),
    ("SX",     0, 40, 20, "add"),
    ("EOVF",   0, 60,  1, "or"),
    ("SOVF",   0, 61,  1, "or"),
    ("MERGED", 0, 62,  1, "or"),
    ("SWY",    1,  0, 40, "add"),
    ("SY",     1, 40, 20, "add"),
    ("SXR2",   2,  0, 34, "add"),
    ("SW",     2, 34, 30, "add"),
    ("SYR2",   3,  0, 34, "add"),
    ("SXX",    3, 34, 30, "add"),
    ("SXL",    4,  0, 32, "add"),
    ("SYL",    4, 32, 32, "add"),
    ("SXY",    5,  0, 30, "add"),
    ("SYY",    5, 30, 30, "add"),
    ("SR4",    6,  0, 36, "add"),
    ("SL",     6, 36, 22, "add"),
    ("SR2L",   7,  0, 35, "add"),
    ("N",      7, 35, 21, "add"),
    ("SAT",    8,  0, 14, "sat"),
    ("E",      8, 14, 10, "sat"),
    ("XMIN",   8, 24, 10, "min"),
    ("XMAX",   8, 34, 10, "max"),
    ("YMIN",   8, 44, 10, "min"),
    ("YMAX",   8, 54, 10, "max"),
]

FIELD_BITS = {name: width for name, _, _, width, _ in LANE_MAP}
SATURATION_FLAG = {"E": "EOVF", "SAT": "SOVF"}


def expand(run, y):
    """Lane update of one run of row y, before the width limits."""
    y2 = y * y
    return {
        "SWX": run["swx"], "SX": run["sx"],
        "EOVF": 0, "SOVF": 0, "MERGED": 0,
        "SWY": y * run["sw"], "SY": y * run["e"],
        "SXR2": run["sxxx"] + y2 * run["sx"], "SW": run["sw"],
        "SYR2": y * run["sxx"] + y2 * y * run["e"], "SXX": run["sxx"],
        "SXL": run["sxl"], "SYL": y * run["sl"],
        "SXY": y * run["sx"], "SYY": y2 * run["e"],
        "SR4": run["sxxxx"] + 2 * y2 * run["sxx"] + y2 * y2 * run["e"], "SL": run["sl"],
        "SR2L": run["sxxl"] + y2 * run["sl"], "N": run["n"],
        "SAT": run["sat"], "E": run["e"],
        "XMIN": run["x_start"], "XMAX": run["x_end"], "YMIN": y, "YMAX": y,
    }


def combine(word, update):
    """Apply the field operators; word None is the first update, which loads."""
    result = {}
    for name, _, _, width, operator in LANE_MAP:
        top = (1 << width) - 1
        value = update[name]
        if word is None:
            result[name] = value & top if operator == "add" else value
            continue
        old = word[name]
        if operator == "add":
            result[name] = (old + value) & top
        elif operator == "sat":
            result[name] = old + value
        elif operator == "min":
            result[name] = min(old, value)
        elif operator == "max":
            result[name] = max(old, value)
        else:
            result[name] = old | value

    # saturating counts set their sticky flag
    for name, flag in SATURATION_FLAG.items():
        top = (1 << FIELD_BITS[name]) - 1
        if result[name] > top:
            result[name] = top
            result[flag] = 1
    return result


def pack_word(fields):
    """Nine 64-bit lanes of one accumulator word."""
    lanes = [0] * 9
    for name, lane, bit, width, _ in LANE_MAP:
        lanes[lane] |= (fields[name] & ((1 << width) - 1)) << bit
    return lanes


def unpack_word(lanes):
    return {name: (lanes[lane] >> bit) & ((1 << width) - 1) for name, lane, bit, width, _ in LANE_MAP}

# =============================================================================
# Labeling, merges and closes
# =============================================================================


# Columns between the labeler's progress entries of a long run
PROGRESS_COLUMNS = 64


def between_runs(previous, runs):
    """Runs of row y-1 that lie wholly between two runs of row y, or before the first."""
    passed = 0
    left = -1
    for run in runs:
        passed += sum(1 for x_start, x_end, _ in previous
                      if x_start > left and x_end < run["x_start"])
        left = run["x_end"]
    return passed


class Labeler:
    """Row-by-row labeling with the parent-table semantics of the RTL.

    Labels here are sequence numbers, so the pool of 256 and its reuse are
    not modelled. Statistics for the rate checks of the case generator are
    kept per row.
    """

    def __init__(self):
        self.previous = []      # (x_start, x_end, label) of row y-1
        self.parent = {}
        self.words = {}
        self.created = 0
        self.merges = 0
        self.row_stats = []     # (y, runs, merges, passed, tail, open roots, closes)

    def root(self, label):
        while self.parent[label] != label:
            label = self.parent[label]
        return label

    def row(self, y, runs):
        """Take the runs of row y, return the words closed at its end."""
        current = []
        touched = set()
        merges = 0
        passed = between_runs(self.previous, runs)
        tail = 0
        for run in runs:
            # joins to the run's own root are part of its two cycles, a join
            # to a new root merges it (2 cycles), and the merges over the
            # last run's last block fall after the row's end
            roots = []
            block_start = max(run["x_start"], run["x_end"] // PROGRESS_COLUMNS * PROGRESS_COLUMNS)
            tail = 0
            for x_start, x_end, label in self.previous:
                if x_start <= run["x_end"] and run["x_start"] <= x_end:
                    top = self.root(label)
                    cost = 0 if not roots or top in roots else 2
                    if x_end >= block_start:
                        tail += cost
                    if top not in roots:
                        roots.append(top)
            update = expand(run, y)
            if not roots:
                label = self.created
                self.created += 1
                self.parent[label] = label
                self.words[label] = combine(None, update)
            else:
                # younger roots point at the oldest
                roots.sort()
                label = roots[0]
                for other in roots[1:]:
                    self.parent[other] = label
                    self.words[label] = combine(self.words[label], self.words.pop(other))
                    self.words[label]["MERGED"] = 1
                    merges += 1
                self.words[label] = combine(self.words[label], update)
            touched.add(label)
            current.append((run["x_start"], run["x_end"], label))

        # roots of row y-1 not continued in row y
        closed = []
        for _, _, label in self.previous:
            top = self.root(label)
            if top not in touched and top in self.words:
                closed.append(self.words.pop(top))
        self.merges += merges
        self.row_stats.append((y, len(runs), merges, passed, tail,
                               len(self.words), len(closed)))
        self.previous = current
        return closed

    def flush(self, y):
        """Internal below-threshold row after the window."""
        return self.row(y, [])

# =============================================================================
# Records and trailer
# =============================================================================

R_GAUSS      = 53
R_FALLBACK   = 54
R_OVERSIZE   = 55
R_EOVF       = 56
R_SOVF       = 57
R_MERGED     = 58
R_BORDER     = 59
R_LOST       = 60
R_CLIP       = 61

TRAILER_MARK = 0xA5


def border(fields, cal):
    x0, y0, x1, y1 = window_limits(cal)
    return int(fields["XMIN"] == x0 or fields["XMAX"] == x1 - 1 or fields["YMIN"] == y0 or fields["YMAX"] == y1 - 1)


# The arithmetic models are imported on first use, so the field self-check
# runs without them.
def fit_centroid(fields, cal):
    from model import fit
    xc, yc, gauss, fallback = fit.centroid(fields, cal)
    return xc, yc, gauss, fallback, fit.oversize(fields)


def undistort_point(xc, yc, cal):
    from model import undistort
    return undistort.undistort(xc, yc, cal)


@dataclass
class Blob:
    fields: dict
    close_row: int
    xc: int
    yc: int
    xu: int
    yu: int
    flags: dict
    beats: list


def make_record(fields, close_row, cal, frame_number, bank):
    xc, yc, gauss, fallback, too_large = fit_centroid(fields, cal)
    xu, yu, clip = undistort_point(xc & 0xFFFFFFFF, yc & 0xFFFFFFFF, cal)
    flags = {
        "GAUSS": int(bool(gauss)), "FALLBACK": int(bool(fallback)),
        "OVERSIZE": int(bool(too_large)), "EOVF": fields["EOVF"], "SOVF": fields["SOVF"],
        "MERGED": fields["MERGED"], "BORDER": border(fields, cal), "LOST": 0,
        "CLIP": int(bool(clip)),
    }
    mask = 0xFFFFFFFF
    beat0 = (xu & mask) | (yu & mask) << 32
    beat1 = (xc & mask) | (yc & mask) << 32
    beat2 = fields["SW"] | fields["N"] << 32
    for name, bit in (("GAUSS", R_GAUSS), ("FALLBACK", R_FALLBACK), ("OVERSIZE", R_OVERSIZE),
                      ("EOVF", R_EOVF), ("SOVF", R_SOVF), ("MERGED", R_MERGED),
                      ("BORDER", R_BORDER), ("LOST", R_LOST), ("CLIP", R_CLIP)):
        beat2 |= flags[name] << bit
    beat3 = (fields["XMIN"] | fields["XMAX"] << 10 | fields["YMIN"] << 20 | fields["YMAX"] << 30
             | fields["SAT"] << 40 | bank << 54 | (frame_number & 0xFF) << 56)
    return Blob(fields, close_row, xc & mask, yc & mask, xu & mask, yu & mask, flags, [beat0, beat1, beat2, beat3])


def make_trailer(frame_number, records, bank):
    return (frame_number & 0xFFFF) | (records & 0xFFFF) << 16 | bank << 51 | TRAILER_MARK << 56

# =============================================================================
# Frames
# =============================================================================


def to_image(pixels):
    """Dense frame from a dict {(x, y): value} or an array of up to 1024 rows."""
    image = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
    if isinstance(pixels, dict):
        for (x, y), value in pixels.items():
            image[y, x] = value
    else:
        array = np.asarray(pixels)
        image[:array.shape[0], :array.shape[1]] = array
    if image.min() < 0 or image.max() > 1023:
        raise ValueError("pixel values are 10 bits")
    return image


@dataclass
class FrameResult:
    number: int
    bank: int
    cal: dict
    blobs: list = field(default_factory=list)
    trailer: int = 0
    labeler: Labeler = None

    def words(self):
        """expect.hex words of the frame: record beats, then the trailer."""
        out = []
        for blob in self.blobs:
            out.extend(blob.beats)
        out.append(self.trailer)
        return out


def label_frame(classes):
    """Labeler of the window rows and the flush row, with (close row, fields) of every blob."""
    y0, y1 = classes["rows"]
    labeler = Labeler()
    closed = []
    for y in range(y0, y1):
        closed.extend((y, fields) for fields in labeler.row(y, find_runs(classes, y)))
    closed.extend((y1, fields) for fields in labeler.flush(y1))
    return labeler, closed


def process_frame(image, cal, number, bank):
    """All records of one processed frame, in close order."""
    labeler, closed = label_frame(classify(image, cal))
    result = FrameResult(number, bank, cal, labeler=labeler)
    result.blobs = [make_record(fields, y, cal, number, bank) for y, fields in closed]
    result.trailer = make_trailer(number, len(result.blobs), bank)
    return result


class Centroider:
    """Register state, commits, banks and frame numbers across frames."""

    def __init__(self):
        self.registers = Registers()
        self.commits = 0
        self.pending = None
        self.banks = [None, None]
        self.active = None
        self.processed = 0

    def write(self, addr, data):
        if self.registers.write(addr, data):
            # A set is loaded into the bank that does not hold a set still
            # waiting for its first frame, else into the bank that is not
            # active. Bank 0 is the active one after reset, so the first set
            # goes to bank 1.
            if self.pending is not None:
                bank = 1 - self.pending[0]
            else:
                bank = 1 - (self.active or 0)
            self.pending = (bank, self.registers.snapshot())
            self.commits += 1

    def frame(self, pixels):
        """One frame start and its pixels. Returns None for a skipped frame."""
        if self.pending is not None:
            bank, cal = self.pending
            self.banks[bank] = cal
            self.active = bank
            self.pending = None
        if not self.registers.enable or self.active is None:
            return None
        result = process_frame(to_image(pixels), self.banks[self.active], self.processed, self.active)
        self.processed += 1
        return result


def run_frames(frames):
    """frames: list of (writes, pixels), writes made before that frame starts."""
    model = Centroider()
    results = []
    for writes, pixels in frames:
        for addr, data in writes:
            model.write(addr, data)
        results.append(model.frame(pixels))
    return results

# =============================================================================
# Self-check
# =============================================================================


def direct_fields(image, cal):
    """Blob fields from 4-connected components of the whole frame, no runs."""
    classes = classify(image, cal)
    above = classes["above"]
    label = -np.ones(above.shape, dtype=np.int64)
    blobs = []
    for y, x in zip(*np.nonzero(above)):
        if label[y, x] >= 0:
            continue
        index = len(blobs)
        stack = [(y, x)]
        label[y, x] = index
        members = []
        while stack:
            py, px = stack.pop()
            members.append((py, px))
            for ny, nx in ((py - 1, px), (py + 1, px), (py, px - 1), (py, px + 1)):
                if 0 <= ny < HEIGHT and 0 <= nx < WIDTH and above[ny, nx] and label[ny, nx] < 0:
                    label[ny, nx] = index
                    stack.append((ny, nx))
        blobs.append(members)

    out = []
    for members in blobs:
        ys = np.array([m[0] for m in members], dtype=object)
        xs = np.array([m[1] for m in members], dtype=object)
        w = np.array([int(classes["weight"][m]) for m in members], dtype=object)
        f = np.array([bool(classes["fit"][m]) for m in members])
        sat = int(sum(bool(classes["saturated"][m]) for m in members))
        logv = np.array([int(classes["log"][m]) for m in members], dtype=object)
        fx, fy, fl = xs[f], ys[f], logv[f]
        r2 = fx * fx + fy * fy
        e = int(f.sum())
        true = {
            "SWX": sum(w * xs), "SX": sum(fx), "SWY": sum(w * ys), "SY": sum(fy),
            "SXR2": sum(fx * r2), "SW": sum(w), "SYR2": sum(fy * r2), "SXX": sum(fx * fx),
            "SXL": sum(fx * fl), "SYL": sum(fy * fl), "SXY": sum(fx * fy), "SYY": sum(fy * fy),
            "SR4": sum(r2 * r2), "SL": sum(fl), "SR2L": sum(r2 * fl), "N": len(members),
        }
        fields = {name: int(value) & ((1 << FIELD_BITS[name]) - 1) for name, value in true.items()}
        fields.update({
            "E": min(e, 1023), "EOVF": int(e > 1023), "SAT": min(sat, 16383), "SOVF": int(sat > 16383),
            "XMIN": int(min(xs)), "XMAX": int(max(xs)), "YMIN": int(min(ys)), "YMAX": int(max(ys)),
        })
        out.append(fields)
    return out


def blob_fields(pixels, cal):
    """Dense image and the accumulator fields of every blob, in close order."""
    image = to_image(pixels)
    _, closed = label_frame(classify(image, cal))
    return image, [fields for _, fields in closed]


def _same_blobs(image, cal, closed):
    def key(fields):
        return tuple(fields[name] for name in sorted(FIELD_BITS) if name != "MERGED")
    direct = sorted(key(f) for f in direct_fields(image, cal))
    labeled = sorted(key(f) for f in closed)
    return direct == labeled


def selftest(random_images=20):
    cal = Registers().snapshot()
    cal.update(threshold=500, sat_level=1000, black_level=0)

    # lookup tables against their definition
    assert LOGE == [_round_away(512 * e * math.log(2)) for e in range(10)]
    assert LOGM == [_round_away(512 * math.log(1 + m / 64)) for m in range(64)]
    assert log_q39(1023) == 3545 and log_q39(600) == 3275 and log_q39(1) == 0

    # 3 x 3 spot, centre 900, ring 600
    pixels = {(x, y): 600 for x in range(10, 13) for y in range(20, 23)}
    pixels[(11, 21)] = 900
    _, closed = blob_fields(pixels, cal)
    assert len(closed) == 1
    spot = closed[0]
    expected = {
        "N": 9, "SW": 1200, "SWX": 13200, "SWY": 25200, "E": 8, "SAT": 0,
        "SX": 88, "SY": 168, "SXX": 974, "SYY": 3534, "SXY": 1848,
        "SL": 8 * 3275, "SXL": 88 * 3275, "SYL": 168 * 3275,
        "XMIN": 10, "XMAX": 12, "YMIN": 20, "YMAX": 22, "MERGED": 0, "EOVF": 0,
    }
    for name, value in expected.items():
        assert spot[name] == value, (name, spot[name], value)

    # U with arms x 100-109 and 116-125 on rows 50-69, bar on row 70
    pixels = {(x, y): 700 for y in range(50, 70) for x in list(range(100, 110)) + list(range(116, 126))}
    pixels.update({(x, 70): 700 for x in range(100, 126)})
    image, closed = blob_fields(pixels, cal)
    assert len(closed) == 1
    u = closed[0]
    expected = {
        "N": 426, "SW": 85200, "E": 122, "SAT": 0, "MERGED": 1,
        "XMIN": 100, "XMAX": 125, "YMIN": 50, "YMAX": 70,
    }
    for name, value in expected.items():
        assert u[name] == value, (name, u[name], value)
    assert _same_blobs(image, cal, closed)

    # random images against a plain flood fill
    rng = np.random.default_rng(1)
    for _ in range(random_images):
        image = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
        rows = rng.integers(20, 60)
        image[:rows, :80] = rng.integers(300, 1024, size=(rows, 80)) * (rng.random((rows, 80)) < 0.55)
        cal_random = dict(cal, win_x0=int(rng.integers(0, 8)), win_w=int(rng.integers(40, 90)),
                          win_y0=int(rng.integers(0, 5)), win_h=int(rng.integers(10, 70)),
                          threshold=int(rng.integers(300, 700)), sat_level=int(rng.integers(700, 1024)),
                          black_level=int(rng.integers(0, 300)))
        _, closed = blob_fields(image, cal_random)
        assert _same_blobs(image, cal_random, closed)

    # lane packing round trip
    assert unpack_word(pack_word(u)) == u
    print("selftest passed")


# =============================================================================
# Case files
# =============================================================================


def read_hex(path):
    words = [int(line, 16) for line in open(path) if line.strip() and not line.startswith("//")]
    if words[0] != len(words) - 1:
        raise ValueError(f"{path}: count word {words[0]} against {len(words) - 1} words")
    return words[1:]


def read_case(folder):
    """Frames of a case directory as (writes, pixels) for run_frames."""
    regs = read_hex(f"{folder}/regs.hex")
    pixels = read_hex(f"{folder}/pixels.hex")
    timing = read_hex(f"{folder}/frames.hex")
    frames = []
    for index, word in enumerate(timing):
        rows = word >> 48
        writes = [(reg >> 48, reg & 0xFFFFFFFF) for reg in regs if (reg >> 32) & 0xFFFF == index]
        image = {}
        for pair in pixels:
            if pair >> 56 != index:
                continue
            y = (pair >> 40) & 0x3FF
            p = (pair >> 24) & 0x1FF
            if y >= rows:
                raise ValueError(f"{folder}: frame {index} has pixels on row {y}, not sent")
            image[(2 * p, y)] = pair & 0x3FF
            image[(2 * p + 1, y)] = (pair >> 10) & 0x3FF
        frames.append((writes, image))
    return frames


def check_case(folder, dump=False):
    """Rerun a case from its files and compare with its expect.hex."""
    results = run_frames(read_case(folder))
    words = []
    for result in results:
        if result is None:
            continue
        words.extend(result.words())
        if dump:
            print(f"frame {result.number} bank {result.bank} records {len(result.blobs)}")
            for blob in result.blobs:
                flags = " ".join(name for name, value in blob.flags.items() if value)
                print(f"  row {blob.close_row} beats {' '.join(f'{b:016x}' for b in blob.beats)} {flags}")
                print("    " + " ".join(f"{name}={blob.fields[name]}" for name, *_ in LANE_MAP))
    return words == read_hex(f"{folder}/expect.hex")


def main():
    parser = argparse.ArgumentParser(description="centroider reference model")
    parser.add_argument("--selftest", action="store_true", help="run the built-in checks")
    parser.add_argument("--check", nargs="+", metavar="CASE", help="rerun case folders against expect.hex")
    parser.add_argument("--dump", action="store_true", help="print every record and its fields")
    args = parser.parse_args()
    if args.selftest:
        selftest()
    if args.check:
        failed = 0
        for folder in args.check:
            same = check_case(folder, args.dump)
            failed += not same
            print(f"{folder}: {'matches' if same else 'differs from'} expect.hex")
        return int(failed > 0)
    if not args.selftest:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
