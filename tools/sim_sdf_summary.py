#!/usr/bin/env python3
# ==========================================================================
# sim_sdf_summary.py : annotation counts from a poppy run's log
# ==========================================================================

import re
import sys

FIELDS = (
    ("cells_matched", "cells_in_sdf", r"cells (\d+)/(\d+) matched"),
    ("cells_not_found", "celltype_mismatch", r"\((\d+) not found, (\d+) CELLTYPE mismatch\)"),
    ("iopath", "iopath_applied", r"IOPATH (\d+) \((\d+) applied\)"),
    ("interconnect", "interconnect_applied", r"INTERCONNECT/PORT (\d+) \((\d+) applied"),
    ("interconnect_unresolved", None, r"applied, (\d+) unresolved\)"),
    ("timingcheck", "timingcheck_applied", r"TIMINGCHECK (\d+) \((\d+) applied\)"),
    ("negative_clamped", None, r"negative delays clamped (\d+)"),
    ("skipped", None, r"skipped constructs (\d+)"),
    ("parse_errors", None, r"parse errors (\d+)"),
    ("instances_full", "instances_annotatable", r"coverage: (\d+) of (\d+) annotatable instances fully"),
    ("instances_partial", "instances_not", r"\((\d+) partial, (\d+) not"),
    ("macros_matched", "macros", r"macro shells: (\d+)/(\d+) matched"),
)


def main():
    if len(sys.argv) != 2:
        print("usage: sim_sdf_summary.py LOG")
        return 2
    lines = [line for line in open(sys.argv[1]) if line.startswith("[sdf] ")]
    if len(lines) != 1:
        print("ANNOTATION_ERROR %d annotation reports in %s" % (len(lines), sys.argv[1]))
        return 1
    for first, second, pattern in FIELDS:
        found = re.search(pattern, lines[0])
        if not found:
            print("ANNOTATION_ERROR no field for %s" % first)
            return 1
        print("ANNOTATION %s %s" % (first, found.group(1)))
        if second:
            print("ANNOTATION %s %s" % (second, found.group(2)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
