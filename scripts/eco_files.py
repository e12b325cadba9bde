#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_files.py: design files of the output-stall ECO levels
# ----------------------------------------------------------------------------
#
#   scripts/eco_files.py write    writes the design file of each ECO level
#   scripts/eco_files.py check    fails if a committed one differs from what
#                                 write would give
#
# An ECO level is its grade's design with the RTL and testbench taken from
# the patched copy that make builds in build/stall, and the bench's runs
# extended by the ECO's own tests. Model, clocks and constraints stay.

import json
import sys

PATCHED = "build/stall"
LEVELS = {"designs/dmap_stall.json": "design.json",
          "designs/dmap_1228_stall.json": "designs/dmap_1228.json"}
PATCHED_FOLDERS = ("rtl/", "tb/")
ECO_RUNS = ["+test=stall_set,stall_read,stall_resets +seed=16"]


def fail(text):
    sys.exit("eco_files: %s" % text)


def patched(path):
    """A file of rtl/ or tb/ as the patched copy holds it."""
    return PATCHED + "/" + path if path.startswith(PATCHED_FOLDERS) else path


def level_design(grade_path):
    try:
        with open(grade_path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (grade_path, error))
    if not all(path.startswith("rtl/") for path in design["files"]):
        fail("%s names RTL outside rtl/" % grade_path)
    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    design["bench"]["plusargs"] = design["bench"]["plusargs"] + ECO_RUNS
    return json.dumps(design, indent=2) + "\n"


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in ("write", "check"):
        fail("usage: eco_files.py write|check")
    stale = []
    for level, grade in LEVELS.items():
        text = level_design(grade)
        if sys.argv[1] == "write":
            with open(level, "w") as handle:
                handle.write(text)
            print("eco_files: wrote %s" % level)
            continue
        try:
            with open(level) as handle:
                committed = handle.read()
        except OSError:
            committed = None
        if committed != text:
            stale.append(level)
    if stale:
        fail("%s differ from what 'eco_files.py write' gives" % " and ".join(stale))
    if sys.argv[1] == "check":
        print("eco_files: %s are as written from their grades" % " and ".join(LEVELS))


if __name__ == "__main__":
    main()
