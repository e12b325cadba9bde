#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py: worst setup and hold paths by pipeline stage
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from rst_table import simple_table

MODES = ("func", "shift")
PATH_COUNT = 10

# Check, slack kind and corner of each table
VIEWS = (
    ("setup", "max", "SS"),
    ("hold", "min", "FF"),
)

ROLES = {
    "max": {"setup", "recovery", "output setup"},
    "min": {"hold", "removal", "output hold"},
}
ASYNCHRONOUS_ROLES = {"recovery", "removal"}

LINE_KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
              "reference", "register", "sdc", "sink", "slack", "width", "worst"}

# Pass tag of one cycle: partial, merge and one 2-bit hypothesis code per unit
# at two units, so that tag bit i stands in stage 10 + i // 6
PASS_TAG_BITS = 6


def fail(message):
    print(f"FAIL worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------

def hypothesis_stage(match):
    return str(9 + int(match.group(1)))


def unit_index_stage(match):
    return str(10 + int(match.group(2)))


def pass_tag_stage(match):
    return str(10 + int(match.group(1)) // PASS_TAG_BITS)


def numbered_stage(match):
    return match.group(match.lastindex)


# Rows are tried in order and the first match wins. A pattern matches a name
# from its start up to a hierarchy or index boundary. A clock gate is named by
# the register or gate instance it belongs to, without its u_icg cell.
STAGE_RULES = [
    # Ports
    (r"eq_ready|llr_valid|llr_data|ahb_rdata|ahb_readyout|ahb_resp|scan_out", "output port"),
    (r"eq_\w+|llr_ready|ahb_\w+|scan_en|scan_mode|scan_in|rst_core_n|rst_ahb_n", "input port"),

    # Units outside the pipeline
    (r"u_ahb_bridge", "AHB bridge"),
    (r"u_registers", "AHB registers"),
    (r"u_core_reset_sync|u_ahb_reset_sync", "reset"),
    (r"u_estimator", "estimator"),
    (r"u_estimate_memory\.u_sram_b\d_n\d_p\d\.u_macro", "SRAM"),
    (r"u_estimate_memory\.g_write_data\[\d+\]", "SRAM write"),
    (r"u_estimate_memory\.(g_valid_group\[\d+\]|read_bank)", "valid bits"),
    (r"spare_\d+_\d+_flop\d+", "spare"),

    # Stage 1
    (r"u_input", "1"),

    # Stages 2 to 4
    (r"front([234])", numbered_stage),
    (r"u_crs_pattern\.(stage2_valid|g_neighbor\[\d\]\.u_cinit|g_neighbor\[\d\]\.u_rows)", "2"),
    (r"u_crs_pattern\.(out_valid|g_neighbor\[\d\]\.u_gold)", "3"),
    (r"u_estimate_memory\.(g_request\[\d\]\.u_address|chip_enable|macro_write|read_stage2"
     r"|g_lookup\[\d\]\.u_lookup)", "2"),
    (r"u_estimate_memory\.(macro_read_stage3|read_stage3|g_lookup\[\d\]\.u_stage3)", "3"),
    (r"u_estimate_memory\.(macro_read_stage4|read_stage4|valid_stage4|g_read_word\[\d\]"
     r"|g_lookup\[\d\]\.u_stage4)", "4"),
    (r"rho_re_neg4|rho_im_neg4|u_pattern_gate", "4"),

    # Stage 5
    (r"u_estimate_memory\.(u_entry|entry_loaded)", "5"),
    (r"collide5", "5"),
    (r"middle([5-9])", numbered_stage),

    # Stages 6 to 8
    (r"g_neighbor\[\d\]\.u_derotate\.u_multiplier\.(first_valid|stage1_tag|u_first_gate"
     r"|g_lane\[\d\]\.stage1_rows)", "6"),
    (r"g_neighbor\[\d\]\.u_derotate\.u_multiplier\.(out_valid|tag_out|u_second_gate"
     r"|g_lane\[\d\]\.stage2_sum)", "7"),
    (r"g_neighbor\[\d\]\.u_derotate\.(interference_re|interference_im|predicted_re|predicted_im"
     r"|out_valid|u_output_gate)", "8"),
    (r"u_residual\.(stage|valid)([5-8])", numbered_stage),
    (r"u_residual\.u_stage([5-9])_gate", numbered_stage),

    # Stage 9
    (r"u_residual", "9"),
    (r"interference9|predicted9|u_interference_gate", "9"),

    # Stages 10 to 16
    (r"g_hypothesis\[\d\]\.u_hypothesis\.stage([1-6])_\w+", hypothesis_stage),
    (r"g_hypothesis\[\d\]\.u_hypothesis\.(stage_valid|g_gate)\[([0-6])\]", unit_index_stage),
    (r"g_hypothesis\[\d\]\.u_hypothesis\.(metric_nearest|metric_other|nearest_bits|nearest_re"
     r"|nearest_im)", "16"),
    (r"g_two_units\.second", "10"),
    (r"g_two_units\.pass_tag\[(\d+)\]", pass_tag_stage),
    (r"modulation(1[0-6])", numbered_stage),

    # Stage valid bits and gates of the whole pipeline
    (r"valid_chain\[(\d+)\]", numbered_stage),
    (r"g_stage\[(\d+)\]\.u_stage_gate", numbered_stage),

    # Stages 17 to 19
    (r"u_min_tree\.(first_valid|stage1_\w+|g_two\.stage1_\w+|u_first_gate)", "17"),
    (r"u_min_tree\.(out_valid|llr|winner|decision_re|decision_im|u_second_gate)", "18"),
    (r"u_output", "19"),
]

COMPILED_RULES = [(re.compile(pattern + r"(?=[.\[]|$)"), stage) for pattern, stage in STAGE_RULES]

LABELS = {
    "input port": "input port of the block",
    "output port": "output port of the block",
    "AHB bridge": "AHB-Lite bridge, both clock domains",
    "AHB registers": "control and status registers",
    "reset": "reset synchronizers",
    "estimator": "estimator, from the element fronts to the collected words",
    "SRAM": "pin of an estimate memory macro",
    "SRAM write": "write data register in front of the macros",
    "valid bits": "valid bits and bank select of the estimate memory",
    "spare": "spare flip-flop",
}


# Register or gate instance behind a cell name
def unit_name(instance):
    name = instance.split("$")[0]
    name = re.sub(r"\.u_icg(_(clone|part)\d+)*$", "", name)
    return re.sub(r"\.u_clock_gate$", "", name)


def stage_of(instance):
    name = unit_name(instance)
    for pattern, stage in COMPILED_RULES:
        match = pattern.match(name)
        if match:
            return stage(match) if callable(stage) else stage
    fail(f"no stage rule maps {instance}")


# ----------------------------------------------------------------------------
# Sign-off timing table
# ----------------------------------------------------------------------------

def split_pin(pin):
    if "/" not in pin:
        return pin, None
    instance, _, name = pin.rpartition("/")
    return instance, name


def field_after(fields, flag, where):
    if flag not in fields or fields.index(flag) + 1 >= len(fields):
        fail(f"{where}: no {flag} value")
    return fields[fields.index(flag) + 1]


def read_table(path):
    if not path.is_file():
        fail(f"{path}: missing")
    table = {"slacks": {"max": [], "min": []}, "sinks": {}, "clock_pins": {}, "ports": set(),
             "port_clocks": {"input": {}, "output": {}}, "clock_sources": {}}
    ended = False
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            where = f"{path}:{number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                fail(f"{where}: line after the end mark")
            if kind not in LINE_KINDS:
                fail(f"{where}: unknown line kind {kind!r}")

            if kind == "end":
                ended = True
            elif kind == "slack":
                read_slack(fields, where, table)
            elif kind == "sink":
                if len(fields) != 4 or not fields[1] or not fields[2]:
                    fail(f"{where}: unparsable sink line")
                table["sinks"][split_pin(fields[2])[0]] = fields[1]
            elif kind == "register":
                if len(fields) < 2 or "/" not in fields[1]:
                    fail(f"{where}: unparsable register line")
                instance, pin = split_pin(fields[1])
                table["clock_pins"][instance] = pin
            elif kind == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output"):
                    fail(f"{where}: unparsable port line")
                table["ports"].add(fields[1])
            elif kind == "sdc":
                read_constraint(fields, where, table)
    if not ended:
        fail(f"{path}: no end mark, the table is cut short")
    return table


def read_slack(fields, where, table):
    if len(fields) != 7:
        fail(f"{where}: slack line has {len(fields)} fields, not 7")
    _, kind, role, is_port, value, end_pin, start_pin = fields
    if kind not in ROLES or role not in ROLES[kind]:
        fail(f"{where}: unknown check {kind} {role}")
    if is_port not in ("0", "1"):
        fail(f"{where}: port flag {is_port!r}")
    try:
        slack = float(value)
    except ValueError:
        fail(f"{where}: unparsable slack {value!r}")
    if not end_pin or not start_pin:
        fail(f"{where}: slack line without end or start")
    table["slacks"][kind].append({"role": role, "is_port": is_port == "1", "slack": slack,
                                  "end": end_pin, "start": start_pin})


def read_constraint(fields, where, table):
    command = fields[1] if len(fields) > 1 else ""
    if command == "create_clock":
        table["clock_sources"][fields[-1].removeprefix("ports:")] = field_after(fields, "-name", where)
    elif command in ("set_input_delay", "set_output_delay"):
        direction = "input" if command == "set_input_delay" else "output"
        clock = field_after(fields, "-clock", where).removeprefix("clocks:")
        for port in fields[-1].split():
            if not port.startswith("ports:"):
                fail(f"{where}: {command} on {port}, not a port")
            table["port_clocks"][direction].setdefault(port.removeprefix("ports:"), set()).add(clock)


# ----------------------------------------------------------------------------
# Clocks through the netlist
# ----------------------------------------------------------------------------

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")
TRACE_LIMIT = 200


class Netlist:
    def __init__(self, path):
        if not path.is_file():
            fail(f"{path}: missing, needed to trace a clock that the sinks do not give")
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        for statement in path.read_text().split(";"):
            match = STATEMENT.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            cell, instance = match.group(1), match.group(2).lstrip("\\")
            pins = {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(match.group(3))}
            self.cells[instance] = cell
            self.pins[instance] = pins
            for pin in ("Y", "GCLK"):
                if pin in pins:
                    self.drivers[pins[pin]] = instance

    # Walks from a clock pin back through buffers, inverters and clock
    # gates to the port of a clock
    def trace(self, instance, pin, sources):
        if instance not in self.pins or pin not in self.pins[instance]:
            fail(f"{instance}/{pin} is not in the netlist")
        net = self.pins[instance][pin]
        for _ in range(TRACE_LIMIT):
            if net in sources:
                return sources[net]
            driver = self.drivers.get(net)
            if driver is None:
                fail(f"clock of {instance}/{pin} stops at net {net}, which no buffer or gate drives")
            cell = self.cells[driver]
            if cell.startswith("ICG"):
                net = self.pins[driver]["CLK"]
            elif re.match(r"(BUF|INV|CKINV|HB)", cell) and "A" in self.pins[driver]:
                net = self.pins[driver]["A"]
            else:
                fail(f"clock of {instance}/{pin} passes {driver} ({cell}), which the trace does not follow")
        fail(f"clock of {instance}/{pin} not found within {TRACE_LIMIT} cells")


class Clocks:
    def __init__(self, table, netlist_path):
        self.table = table
        self.netlist_path = netlist_path
        self.netlist = None

    def of_instance(self, instance):
        if instance in self.table["sinks"]:
            return self.table["sinks"][instance]
        pin = self.table["clock_pins"].get(instance)
        if self.netlist is None:
            self.netlist = Netlist(self.netlist_path)
        if pin is None and self.netlist.cells.get(instance, "").startswith("ICG"):
            pin = "CLK"
        if pin is None:
            fail(f"no clock pin known for {instance}")
        return self.netlist.trace(instance, pin, self.table["clock_sources"])

    def of_port(self, port, direction):
        clocks = self.table["port_clocks"][direction].get(port)
        if not clocks:
            fail(f"no {direction} delay names a clock for port {port}")
        return ", ".join(sorted(clocks))

    def of_pin(self, pin, direction):
        if pin in self.table["ports"]:
            return self.of_port(pin, direction)
        return self.of_instance(split_pin(pin)[0])


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def worst(table, kind, clocks):
    paths = sorted(table["slacks"][kind], key=lambda path: (path["slack"], path["end"]))[:PATH_COUNT]
    if not paths:
        fail(f"no {kind} slack lines")
    rows = []
    for path in paths:
        end_instance = path["end"] if path["is_port"] else split_pin(path["end"])[0]
        start_instance = split_pin(path["start"])[0]
        capture = clocks.of_pin(path["end"], "output")
        rows.append({
            "start": shown(path["start"]),
            "start stage": stage_of(start_instance),
            "end": shown(path["end"]),
            "end stage": stage_of(end_instance),
            "group": "asynchronous" if path["role"] in ASYNCHRONOUS_ROLES else capture,
            "launch": clocks.of_pin(path["start"], "input"),
            "check": path["role"],
            "slack": f"{path['slack'] * 1000:+.1f}",
        })
    return rows


# Cell type suffixes of synthesis are dropped from register names
def shown(pin):
    return re.sub(r"\$_\w+?_(?=/|$)", "", pin)


COLUMNS = (
    ("startpoint", "start"),
    ("stage", "start stage"),
    ("endpoint", "end"),
    ("stage", "end stage"),
    ("check", "check"),
    ("group", "group"),
    ("launch", "launch"),
    ("slack (ps)", "slack"),
)


def read_cones(path):
    """Rows of a cone-slack table, each with start, class, end and slack."""
    try:
        lines = [line.rstrip("\n") for line in path.open() if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["start", "class", "end", "slack"]:
        fail(f"{path} has no cone-slack header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not re.fullmatch(r"-?[0-9.]+", fields[3]):
            fail(f"{path}: line {number} is not a cone-slack row: {line!r}")
        rows.append(dict(zip(("start", "class", "end", "slack"), fields)))
    if not rows:
        fail(f"{path} holds no end")
    return rows


def path_table(rows):
    return simple_table([header for header, _ in COLUMNS], [[row[key] for _, key in COLUMNS] for row in rows])


def title(text, mark, over=False):
    rule = mark * len(text)
    return ([rule] if over else []) + [text, rule, ""]


def write_document(output, source, results, stages, cones):
    name = output.name
    lines = [
        ".. " + "-" * 76,
        f".. {name}: worst setup and hold paths of a sign-off run",
        ".. " + "-" * 76,
        "",
        f".. Generated by make worst-paths from {source}; do not edit.",
        "",
    ]
    lines += title("Worst timing paths", "=", over=True)
    lines += title("1 Paths", "=")
    lines += [
        f"The tables come from {source}.",
        f"Each lists the {PATH_COUNT} endpoints of least slack in one mode, one path per endpoint,",
        "setup at corner SS and hold at corner FF, as the sign-off's timing table gives them.",
        "",
        "The group is the capture clock, taken from the clock-tree sinks of the sign-off or traced",
        "through its netlist for macros and clock gates, or the output delay's clock at a port.",
        "Recovery and removal checks are in the asynchronous group. The launch clock stands beside",
        "it, so that a crossing that a maximum delay constrains can be told apart.",
        "",
        "A stage number is that of the pipeline table of the Goldenseal-DMAP block specification",
        "(section 6.1, table 2), in which the register's input logic lies. Units outside the pipeline",
        f"are named instead (section {len(MODES) + 2}). Synthesis cell-type suffixes are dropped from",
        "register names.",
        "",
    ]

    section = 1
    number = 0
    for mode in MODES:
        section += 1
        lines += title(f"{section} Mode {mode}", "=")
        for index, (check, kind, corner) in enumerate(VIEWS, 1):
            number += 1
            lines += title(f"{section}.{index} {check.capitalize()} at {corner}", "-")
            lines += [f"Table {number} lists the worst {check} endpoints of mode {mode} at corner {corner}.", ""]
            lines += path_table(results[mode, kind])
            lines.append("")

    if cones:
        section += 1
        lines += title(f"{section} The llr_ready cones", "=")
        lines += [
            "``llr_ready`` reaches the output queue through ``head_free``, and the credit counter and",
            "``eq_ready`` of the input stage through ``taken``. The cone tables come from",
            "``make cone-slack``, which times every end that ``llr_ready`` reaches and every path into",
            "the credit counter and ``eq_ready`` at SS, in the closing report's timer. A placed layout is",
            "timed on placement estimates with ideal clocks, a routed one on its extraction.",
            "",
        ]
        number += 1
        lines += [f"Table {number} gives the number of ends and the worst setup slack of each class.", ""]
        summary = []
        for label, rows in cones:
            classes = {}
            for row in rows:
                key = (row["start"], row["class"])
                count, worst_slack = classes.get(key, (0, None))
                slack = float(row["slack"])
                classes[key] = (count + 1, slack if worst_slack is None else min(worst_slack, slack))
            for (start, kind), (count, worst_slack) in sorted(classes.items()):
                summary.append([label, "any" if start == "any" else f"``{start}``", kind, str(count),
                                f"{worst_slack:+.1f}"])
        lines += simple_table(["layout", "from", "to", "ends", "worst slack (ps)"], summary)
        lines.append("")
        label, rows = cones[-1]
        number += 1
        lines += [f"Table {number} lists the ends of the credit counter and ``eq_ready``, and the five",
                  f"worst ends of the output queue, on the {label} layout.", ""]
        counter = sorted({row["end"]: row for row in rows if row["class"] != "output queue"}.values(),
                         key=lambda row: float(row["slack"]))
        queue = sorted((row for row in rows if row["class"] == "output queue"),
                       key=lambda row: float(row["slack"]))[:5]
        lines += simple_table(["end", "class", "slack (ps)"],
                              [[f"``{shown(row['end'])}``", row["class"], f"{float(row['slack']):+.1f}"]
                               for row in counter + queue])
        lines.append("")

    number += 1
    lines += title(f"{section + 1} Units outside the pipeline", "=")
    lines += [f"Table {number} gives the names of the units that the pipeline table does not hold.", ""]
    lines += simple_table(["name", "unit"], [[label, LABELS[label]] for label in LABELS if label in stages])
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off output.")
    parser.add_argument("signoff", type=Path, help="sign-off output folder (holds timing/)")
    parser.add_argument("output", type=Path, help="RST file to write")
    parser.add_argument("--run", help="name of the run, written in place of the folder")
    parser.add_argument("--cones", action="append", default=[], metavar="LABEL=TSV",
                        help="a table of make cone-slack and the layout it timed; repeatable, last on the final layout")
    arguments = parser.parse_args()

    cones = []
    for entry in arguments.cones:
        label, _, path = entry.partition("=")
        if not path:
            fail(f"--cones {entry!r} is not LABEL=TSV")
        rows = read_cones(Path(path))
        cones.append((label, rows))

    for label in LABELS:
        if not any(stage == label for _, stage in STAGE_RULES):
            fail(f"label {label!r} has no rule")
    results = {}
    used = set()
    netlist = arguments.signoff / "layout" / "final.v"
    for mode in MODES:
        for _, kind, corner in VIEWS:
            table = read_table(arguments.signoff / "timing" / mode / corner / "sta.tsv")

            # Every register of the design must have a stage, not only the listed ones
            for instance in table["clock_pins"]:
                used.add(stage_of(instance))
            results[mode, kind] = worst(table, kind, Clocks(table, netlist))
    for rows in results.values():
        used.update(row["start stage"] for row in rows)
        used.update(row["end stage"] for row in rows)

    source = arguments.run or f"the sign-off output in ``{arguments.signoff}``"
    write_document(arguments.output, source, results, used, cones)
    print(f"worst_paths: wrote {arguments.output}")


if __name__ == "__main__":
    main()
