#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_table.py: worst hold ends by stage and sign-off
# ----------------------------------------------------------------------------
"""Lists the worst hold ends of one mode and corner, with the slack that the
hold ECO stage (functional mode at FF only), the closing report and the
sign-off each read. A layout
from before the closing report existed takes - for CLOSING_TSV, and a mode
or corner that the stage does not list takes - for STAGE_TSV.

usage: hold_table.py STAGE_TSV CLOSING_TSV SIGNOFF_TSV COUNT TITLE
"""

import sys

from rst_table import simple_table


def fail(text):
    sys.stderr.write("hold_table: %s\n" % text)
    sys.exit(1)


def read_ends(path, pick):
    """Worst slack in ps and its start by end pin, from the lines that pick()
    turns into a triple. An end may have a line for each path group."""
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
                if end not in ends or slack < ends[end][0]:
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
    stage = read_ends(sys.argv[1], stage_line) if sys.argv[1] != "-" else None
    closing = read_ends(sys.argv[2], closing_line) if sys.argv[2] != "-" else None
    signoff = read_ends(sys.argv[3], signoff_line)
    count = int(sys.argv[4])
    if stage is None and closing is None:
        fail("neither a stage nor a closing table is given")
    missing = [end for end in signoff if any(table is not None and end not in table for table in (stage, closing))]
    if missing:
        fail("%d sign-off ends have no stage or closing figure, such as %s" % (len(missing), missing[0]))

    # The first own table given is set against the sign-off
    own, own_name = (stage, "stage") if stage is not None else (closing, "closing report")
    worst = sorted(signoff, key=lambda end: signoff[end][0])[:count]
    rows = []
    for end in worst:
        row = [signoff[end][1], end]
        row += ["%.1f" % table[end][0] for table in (stage, closing) if table is not None]
        row += ["%.1f" % signoff[end][0], "%+.1f" % (own[end][0] - signoff[end][0])]
        rows.append(row)
    heads = ["Start", "End"]
    heads += [head for head, table in (("Stage (ps)", stage), ("Closing (ps)", closing)) if table is not None]
    heads += ["Sign-off (ps)", ("Stage" if stage is not None else "Closing") + " - sign-off"]
    print(sys.argv[5])
    print()
    print("\n".join(simple_table(heads, rows)))
    spread = [own[end][0] - signoff[end][0] for end in signoff]
    print()
    print("Over all %d ends the %s read between %+.1f and %+.1f ps of the sign-off's hold." %
          (len(spread), own_name, min(spread), max(spread)))


if __name__ == "__main__":
    main()
