#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# restamp_results.py    dates of a flow's results after a fresh checkout
# ------------------------------------------------------------------------------
#
# ORFS redoes a stage when one of its input files is newer than its result.
# A fresh checkout (or a merge) dates the RTL and flow scripts at the time
# of the checkout, so that a results folder kept from an earlier session
# would be rebuilt from synthesis although no input's content changed.
# flow-inputs (flow/flow.mk) compares the inputs' content and removes the
# stages whose inputs changed; this script then dates the files that remain
# just before now, one millisecond apart, in the order in which they were
# written. Files written at the same moment keep one date. The results,
# logs and reports folders are dated as one set, since ORFS takes some logs
# as targets too (6_report.log): dated alone, the results made the final
# report run again.
#
# Usage: restamp_results.py FOLDER [FOLDER ...]

import os
import sys
import time


def main() -> int:
    if len(sys.argv) < 2:
        print("usage: restamp_results.py FOLDER [FOLDER ...]", file=sys.stderr)
        return 2
    paths = []
    for folder in sys.argv[1:]:
        if not os.path.isdir(folder):
            print(f"restamp_results: {folder} does not exist, nothing to date there")
            continue
        for top, _, names in os.walk(folder):
            paths.extend(os.path.join(top, name) for name in names)
    stamps = sorted((os.lstat(p).st_mtime_ns, p) for p in paths if os.path.isfile(p)
                    and not os.path.islink(p))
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
    print(f"restamp_results: {len(stamps)} files dated in their order, {rank + 1} dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
