#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_slack.py: worst port slack by interface from a sign-off
# ----------------------------------------------------------------------------
"""Reads the sign-off's functional timing tables and gives, for each
interface, the worst setup slack at SS and hold slack at FF among the paths
that start or end at its ports. The tables hold one path an end, its worst,
so an input's path that another start outdoes at the same end is not seen.

usage: port_slack.py SIGNOFF_DIR
"""

import sys
from fnmatch import fnmatch
from pathlib import Path

from rst_table import simple_table

# Interface, port pattern and direction as seen from the block
INTERFACES = (
    ("equalizer inputs", "eq_*", "in"),
    ("``eq_ready``", "eq_ready", "out"),
    ("``llr_ready``", "llr_ready", "in"),
    ("LLR outputs", "llr_*", "out"),
    ("AHB inputs", "ahb_*", "in"),
    ("AHB outputs", "ahb_*", "out"),
    ("scan inputs", "scan_*", "in"),
    ("scan outputs", "scan_*", "out"),
)
VIEWS = (("max", "SS", "setup"), ("min", "FF", "hold"))


def fail(text):
    sys.stderr.write("port_slack: %s\n" % text)
    sys.exit(1)


def read_table(path):
    """Port directions and every slack line as (kind, slack in ps, end, start)."""
    directions = {}
    slacks = []
    try:
        handle = path.open()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output"):
                    fail("%s:%d: unread port line" % (path, number))
                directions[fields[1]] = "in" if fields[2] == "input" else "out"
            elif fields[0] == "slack":
                if len(fields) != 7:
                    fail("%s:%d: unread slack line" % (path, number))
                try:
                    slack = 1000.0 * float(fields[4])
                except ValueError:
                    fail("%s:%d: unread slack %r" % (path, number, fields[4]))
                slacks.append((fields[1], slack, fields[5], fields[6]))
    if not directions or not slacks:
        fail("%s holds no ports or no slack lines" % path)
    return directions, slacks


def port_of(pin):
    """The port that a path's end or start names, or None for a cell pin."""
    return None if "/" in pin else pin


def interface_of(port, direction):
    for name, pattern, side in INTERFACES:
        if side == direction and fnmatch(port, pattern) and not (pattern == "eq_*" and port == "eq_ready") \
                and not (pattern == "llr_*" and port == "llr_ready"):
            return name
    return None


def main():
    if len(sys.argv) != 2:
        fail("usage: port_slack.py SIGNOFF_DIR")
    timing = Path(sys.argv[1]) / "timing" / "func"
    worst = {}
    for kind, corner, check in VIEWS:
        directions, slacks = read_table(timing / corner / "sta.tsv")
        for line_kind, slack, end, start in slacks:
            if line_kind != kind:
                continue
            for pin in (start, end):
                port = port_of(pin)
                if port is None or port not in directions:
                    continue
                name = interface_of(port, directions[port])
                if name is None:
                    continue
                key = (name, check)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, port)
    rows = []
    for name, _, _ in INTERFACES:
        row = [name]
        for _, _, check in VIEWS:
            if (name, check) not in worst:
                fail("no %s path at the %s" % (check, name))
            slack, port = worst[name, check]
            row.append("%+.1f (``%s``)" % (slack, port))
        rows.append(row)
    print("\n".join(simple_table(["interface", "setup at SS (ps)", "hold at FF (ps)"], rows)))


if __name__ == "__main__":
    main()
