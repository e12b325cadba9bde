#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_changes.py: gate-level changes between two flat netlists
# ----------------------------------------------------------------------------

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\S")
DECLARATIONS = {"input", "output", "inout", "wire"}


class NetlistError(Exception):
    pass


def database_name(token):
    """A Verilog name as the layout database holds it."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def connection(path, instance, pin, word):
    """A net by its database name, or a one-bit constant as 1'b0 or 1'b1."""
    constant = re.fullmatch(r"1'[bB]([01])", word)
    if constant:
        return f"1'b{constant.group(1)}"
    if not re.match(r"[A-Za-z_\\]", word):
        raise NetlistError(f"{path}: instance {instance} pin {pin}: only nets and one-bit constants may connect")
    return database_name(word)


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def read_netlist(path):
    """Ports and instances of the one module in a flat netlist."""
    words = tokens(path)
    if words[:1] != ["module"]:
        raise NetlistError(f"{path}: no module at the start")
    end = words.index(";")
    ports = {}
    instances = {}
    position = end + 1
    while position < len(words):
        word = words[position]
        if word == "endmodule":
            if position + 1 != len(words):
                raise NetlistError(f"{path}: text after endmodule")
            return ports, instances
        try:
            statement_end = words.index(";", position)
        except ValueError:
            raise NetlistError(f"{path}: no endmodule") from None
        if word in DECLARATIONS:
            if word != "wire":
                names = [name for name in words[position + 1:statement_end] if name not in ("[", ":", "]", ",")
                         and not name.isdigit()]
                for name in names:
                    ports[database_name(name)] = (word, " ".join(words[position + 1:statement_end]))
            position = statement_end + 1
            continue
        if word == "assign" or not re.match(r"[A-Za-z_\\]", word):
            raise NetlistError(f"{path}: cannot read '{' '.join(words[position:statement_end + 1])}'")
        master, name = word, database_name(words[position + 1])
        if name in instances:
            raise NetlistError(f"{path}: instance {name} stands twice")
        body = words[position + 2:statement_end]
        pins = {}
        index = 1 if body[:1] == ["("] else None
        if index is None or body[-1:] != [")"]:
            raise NetlistError(f"{path}: instance {name} has no pin list")
        while index < len(body) - 1:
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"{path}: instance {name}: pins must be named ({' '.join(body[index:index + 4])})")
            pin = body[index + 1]
            if body[index + 3] == ")":
                index += 4
                continue
            close = body.index(")", index + 3)
            connected = body[index + 3:close]
            if connected[0] == "{" and connected[-1] == "}":
                bits = [net for net in connected[1:-1] if net != ","]
                for bit, net in zip(range(len(bits) - 1, -1, -1), bits):
                    pins[f"{pin}[{bit}]"] = net
            elif len(connected) == 1:
                pins[pin] = connected[0]
            else:
                raise NetlistError(f"{path}: instance {name} pin {pin}: cannot read {' '.join(connected)}")
            for key in [key for key in pins if key == pin or key.startswith(pin + "[")]:
                pins[key] = connection(path, name, key, pins[key])
            index = close + 1
        instances[name] = (master, pins)
        position = statement_end + 1
    raise NetlistError(f"{path}: no endmodule")


def changes(base, changed):
    """Lines of tab-separated fields: add, master, connect and remove."""
    base_ports, base_instances = base
    changed_ports, changed_instances = changed
    if base_ports != changed_ports:
        different = sorted(set(base_ports.items()) ^ set(changed_ports.items()))
        raise NetlistError(f"ports differ, which no metal change can make: {different[:4]}")
    lines = []
    for name, (master, pins) in changed_instances.items():
        if name not in base_instances:
            lines.append(["add", name, master] + [field for pin in sorted(pins) for field in (pin, pins[pin])])
            continue
        old_master, old_pins = base_instances[name]
        if master != old_master:
            lines.append(["master", name, master] + [field for pin in sorted(pins) for field in (pin, pins[pin])])
            continue
        for pin in sorted(set(pins) | set(old_pins)):
            if pins.get(pin) != old_pins.get(pin):
                lines.append(["connect", name, pin, pins.get(pin, "")])
    for name in base_instances:
        if name not in changed_instances:
            lines.append(["remove", name])
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_changes.py BASE.v CHANGED.v")
    try:
        found = changes(read_netlist(sys.argv[1]), read_netlist(sys.argv[2]))
    except NetlistError as error:
        sys.exit(f"netlist_changes: {error}")
    for line in found:
        print("\t".join(line))


if __name__ == "__main__":
    main()
