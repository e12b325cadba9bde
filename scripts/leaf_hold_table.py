#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# leaf_hold_table.py: hold of the ends on rerouted clock leaves
# ----------------------------------------------------------------------------
"""Lists every end captured by a sink of a clock leaf that a metal-only ECO
rerouted, with its hold slack in both modes at FF and SS on the release and
on the ECO's layout, both from the closing report of each layout. The ends
are those of the ECO stage's table of the leaves as released.

usage: leaf_hold_table.py LEAF_ENDS RELEASE_CLOSING_DIR ECO_CLOSING_DIR TITLE
"""

import os
import sys

from hold_table import closing_line, read_ends
from rst_table import simple_table

VIEWS = (("func", "fast", "func FF"), ("func", "slow", "func SS"),
         ("shift", "fast", "shift FF"), ("shift", "slow", "shift SS"))


def fail(text):
    sys.stderr.write("leaf_hold_table: %s\n" % text)
    sys.exit(1)


def read_leaf_ends(path):
    """(leaf, end, timed) in the order of the stage's table; timed is false
    where the stage found no hold path into the end in any mode."""
    pairs = []
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:2] != ["leaf", "end"]:
        fail("%s has no header line" % path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 6:
            fail("%s:%d: cannot read '%s'" % (path, number, line))
        pairs.append((fields[0], fields[1], any(field != "-" for field in fields[2:])))
    if not pairs:
        fail("%s lists no end" % path)
    return pairs


def read_hold(folder, mode, corner):
    """Worst hold slack in ps by end pin, from one closing table."""
    path = os.path.join(folder, "%s_%s.tsv" % (mode, corner))
    return {end: slack for end, (slack, start) in read_ends(path, closing_line).items()}


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[-1])
    pairs = read_leaf_ends(sys.argv[1])
    tables = {}
    for side, folder in (("release", sys.argv[2]), ("eco", sys.argv[3])):
        for mode, corner, _ in VIEWS:
            tables[side, mode, corner] = read_hold(folder, mode, corner)

    # A constant pin has no hold path in a mode; an end that no mode times is
    # an error, but for the scan enables, which both modes hold constant
    rows = []
    worst = {"release": None, "eco": None}
    enables = [end for leaf, end, timed in pairs if end.endswith("/SE")]
    untimed = [end for leaf, end, timed in pairs if not timed and not end.endswith("/SE")]
    for leaf, end, timed in pairs:
        if end.endswith("/SE") or not timed:
            continue
        cells = []
        timed = False
        for mode, corner, _ in VIEWS:
            pair = []
            for side in ("release", "eco"):
                slack = tables[side, mode, corner].get(end)
                if slack is None:
                    pair.append("-")
                    continue
                timed = True
                pair.append("%.1f" % slack)
                if worst[side] is None or slack < worst[side]:
                    worst[side] = slack
            cells.append(" / ".join(pair))
        if not timed:
            fail("no closing table times %s" % end)
        rows.append([leaf, end] + cells)
    heads = ["Leaf", "End"] + ["%s (ps)" % label for _, _, label in VIEWS]
    print(sys.argv[4])
    print()
    print("\n".join(simple_table(heads, rows)))
    print()
    print("Each cell gives the release's slack, then the ECO's. Over the %d ends the worst hold went "
          "from %.1f to %.1f ps. The %d scan-enable pins on these leaves are constant in both modes and "
          "have no hold check, nor have %d ends with a constant input." %
          (len(rows), worst["release"], worst["eco"], len(enables), len(untimed)))


if __name__ == "__main__":
    main()
