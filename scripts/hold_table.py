#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_table.py: worst hold ends by stage and sign-off
# ----------------------------------------------------------------------------
"""Lists the worst hold ends at FF of the functional mode, with the slack that
the hold ECO stage, the closing report and the sign-off each read.

usage: hold_table.py STAGE_TSV CLOSING_TSV SIGNOFF_TSV COUNT TITLE
"""

import sys


def fail(text):
    sys.stderr.write("hold_table: %s\n" % text)
    sys.exit(1)


def read_ends(path, pick):
    """Slack in ps by end pin, from the lines that pick() turns into a pair."""
    ends = {}
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                found = pick(fields)
            except (IndexError, ValueError):
                fail("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            if found:
                end, slack, start = found
                ends[end] = (slack, start)
    if not ends:
        fail("%s holds no hold end" % path)
    return ends


def stage_line(fields):
    if fields[0] != "hold":
        raise ValueError
    return fields[2], float(fields[1]), fields[3]


def closing_line(fields):
    if fields[0] not in ("setup", "hold"):
        raise ValueError
    if fields[0] == "setup":
        return None
    return fields[3], float(fields[2]), fields[4]


# Sign-off lines: slack, min or max, role, port flag, slack in ns, end, start
def signoff_line(fields):
    if fields[0] != "slack":
        return None
    if fields[1] not in ("min", "max"):
        raise ValueError
    if fields[1] == "max":
        return None
    return fields[5], float(fields[4]) * 1000.0, fields[6]


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip().splitlines()[-1])
    stage = read_ends(sys.argv[1], stage_line)
    closing = read_ends(sys.argv[2], closing_line)
    signoff = read_ends(sys.argv[3], signoff_line)
    count = int(sys.argv[4])
    missing = [end for end in signoff if end not in stage or end not in closing]
    if missing:
        fail("%d sign-off ends have no stage or closing figure, such as %s" % (len(missing), missing[0]))

    worst = sorted(signoff, key=lambda end: signoff[end][0])[:count]
    rows = []
    for end in worst:
        rows.append((signoff[end][1], end, "%.1f" % stage[end][0], "%.1f" % closing[end][0],
                     "%.1f" % signoff[end][0], "%+.1f" % (stage[end][0] - signoff[end][0])))
    heads = ("Start", "End", "Stage (ps)", "Closing (ps)", "Sign-off (ps)", "Stage - sign-off")
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = " ".join("=" * width for width in widths)
    print(sys.argv[5])
    print()
    print(rule)
    print(" ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    spread = [stage[end][0] - signoff[end][0] for end in signoff]
    print()
    print("Over all %d ends the stage read between %+.1f and %+.1f ps of the sign-off's hold." %
          (len(spread), min(spread), max(spread)))


if __name__ == "__main__":
    main()
