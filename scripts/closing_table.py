#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# closing_table.py: closing report against the sign-off by path group
# ----------------------------------------------------------------------------
"""Sets the worst setup and hold slack of each path group in the closing
report beside the sign-off's slack at the same end, at SS and FF in both
modes.

usage: closing_table.py CLOSING_DIR SIGNOFF_TIMING_DIR
"""

import sys

from rst_table import simple_table

MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))


def fail(text):
    sys.stderr.write("closing_table: %s\n" % text)
    sys.exit(1)


def lines_of(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n").split("\t") for line in handle]
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))


# Closing lines: check, group, slack in ps, end, start. An end may lie in
# several groups.
def closing_ends(path):
    ends = []
    for number, fields in enumerate(lines_of(path), 1):
        if len(fields) != 5 or fields[0] not in ("setup", "hold"):
            fail("%s:%d: cannot read %s" % (path, number, fields))
        ends.append((fields[0], fields[1], fields[3], float(fields[2])))
    if not ends:
        fail("%s holds no end" % path)
    return ends


# Sign-off lines: slack, min or max, role, port flag, slack in ns, end, start.
# An end may have a line for each path group.
def signoff_ends(path):
    ends = {}
    for number, fields in enumerate(lines_of(path), 1):
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("min", "max"):
            fail("%s:%d: cannot read %s" % (path, number, fields))
        check = "setup" if fields[1] == "max" else "hold"
        slack = float(fields[4]) * 1000.0
        key = (check, fields[5])
        ends[key] = min(slack, ends.get(key, slack))
    if not ends:
        fail("%s holds no slack line" % path)
    return ends


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip().splitlines()[-1])
    rows = []
    largest = 0.0
    for mode in MODES:
        for corner, code in CORNERS:
            closing = closing_ends("%s/%s_%s.tsv" % (sys.argv[1], mode, corner))
            signoff = signoff_ends("%s/%s/%s/sta.tsv" % (sys.argv[2], mode, code))
            worst = {}
            for check, group, end, slack in closing:
                old = worst.get((check, group))
                if old is None or slack < old[0]:
                    worst[(check, group)] = (slack, end)
            timed = set((check, end) for check, group, end, slack in closing)
            missing = [key for key in signoff if key not in timed]
            if missing:
                fail("%s %s: the closing report lacks %d sign-off ends, such as %s"
                     % (mode, code, len(missing), missing[0]))
            for key in list(worst):
                slack, end = worst[key]
                if (key[0], end) not in signoff:
                    fail("%s %s: the sign-off has no %s slack at %s" % (mode, code, key[0], end))
                worst[key] = (slack, signoff[(key[0], end)])
            for (check, group), (slack, other) in sorted(worst.items()):
                rows.append((mode, code, check, group, "%.1f" % slack, "%.1f" % other,
                             "%+.1f" % (slack - other)))
                largest = max(largest, abs(slack - other))
    heads = ("mode", "corner", "check", "path group", "closing (ps)", "sign-off (ps)", "difference")
    print("\n".join(simple_table(heads, rows)))
    print()
    print("The largest difference is %.1f ps." % largest)


if __name__ == "__main__":
    main()
