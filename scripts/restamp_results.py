#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# restamp_results.py    dates of a flow results folder after a fresh checkout
# ------------------------------------------------------------------------------
#
# ORFS redoes a stage when one of its input files is newer than its result.
# A fresh checkout (or a merge) dates the RTL and flow scripts at the time
# of the checkout, so that a results folder kept from an earlier session
# would be rebuilt from synthesis although no input's content changed.
# flow-inputs (flow/flow.mk) compares the inputs' content and removes the
# stages whose inputs changed; this script then dates the files that remain
# just before now, one millisecond apart, in the order in which they were
# written. Files written at the same moment keep one date.
#
# Usage: restamp_results.py RESULTS_FOLDER

import os
import sys
import time


def main() -> int:
    if len(sys.argv) != 2:
        print("usage: restamp_results.py RESULTS_FOLDER", file=sys.stderr)
        return 2
    folder = sys.argv[1]
    if not os.path.isdir(folder):
        print(f"restamp_results: {folder} does not exist, nothing to date")
        return 0
    paths = [os.path.join(folder, name) for name in os.listdir(folder)]
    stamps = sorted((os.stat(p).st_mtime_ns, p) for p in paths if os.path.isfile(p))
    if len(stamps) > 900:
        print(f"restamp_results: {len(stamps)} files, more than 900", file=sys.stderr)
        return 1
    base = time.time_ns() - 1_000_000_000
    rank, previous = -1, None
    for old, path in stamps:
        if old != previous:
            rank, previous = rank + 1, old
        new = base + rank * 1_000_000
        os.utime(path, ns=(new, new))
    print(f"restamp_results: {len(stamps)} files in {folder} dated in their order, {rank + 1} dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
