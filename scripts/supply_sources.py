#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# supply_sources.py: IR-drop feed points at the M7 strap ends
# ----------------------------------------------------------------------------

import re
import sys

BEGIN = "# Written by scripts/supply_sources.py from the routed DEF; do not edit"
END = "# End of the written part"
INSET = 0.5


def straps(def_path):
    """Full-height M7 stripes of VDD and VSS, as x centres in microns."""
    found = {"VDD": [], "VSS": []}
    units = None
    die_top = None
    net = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die_top is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die_top = int(match.group(4))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"M7 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (-?\d+) \)", line)
            if match and net in found:
                x, bottom, other_x, top = match.groups()
                if other_x not in ("*", x):
                    continue
                if min(int(bottom), int(top)) == 0 and max(int(bottom), int(top)) == die_top:
                    found[net].append(int(x))
    if units is None or die_top is None:
        sys.exit("supply_sources: %s has no units or die area" % def_path)
    for name, xs in found.items():
        if not xs:
            sys.exit("supply_sources: %s has no full-height M7 strap of %s" % (def_path, name))
    return found, units, die_top


def block(found, units, die_top):
    lines = [BEGIN, "[power]"]
    for name in ("VDD", "VSS"):
        points = []
        for x in sorted(set(found[name])):
            for y in (INSET, die_top / units - INSET):
                points.append('["M7", %.3f, %.3f]' % (x / units, y))
        lines.append("sources.%s = [" % name)
        for start in range(0, len(points), 3):
            lines.append("  " + ", ".join(points[start:start + 3]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    arguments = sys.argv[1:]
    check = "--check" in arguments
    if check:
        arguments.remove("--check")
    if len(arguments) != 2:
        sys.exit("usage: supply_sources.py [--check] DEF TOML")
    def_path, toml_path = arguments
    found, units, die_top = straps(def_path)
    with open(toml_path) as handle:
        old = handle.read()
    new = block(found, units, die_top)
    if BEGIN in old:
        head, rest = old.split(BEGIN, 1)
        if END not in rest:
            sys.exit("supply_sources: %s has no end marker" % toml_path)
        text = head + new + rest.split(END + "\n", 1)[1]
    else:
        text = old.rstrip("\n") + "\n\n" + new
    counts = (len(set(found["VDD"])), len(set(found["VSS"])))
    if check:
        # The sign-off sources must be the strap ends of this layout
        if text != old:
            sys.exit("supply_sources: the [power] sources of %s are not those of %s; "
                     "run scripts/supply_sources.py %s %s" % (toml_path, def_path, def_path, toml_path))
        print("supply_sources: %s matches %d VDD and %d VSS straps" % ((toml_path,) + counts))
        return
    with open(toml_path, "w") as handle:
        handle.write(text)
    print("supply_sources: %d VDD and %d VSS straps" % counts)


if __name__ == "__main__":
    main()
