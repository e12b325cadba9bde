#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# proof_copy.py: flat netlist copy for the equivalence proof
# ----------------------------------------------------------------------------

import argparse
import sys
import time
from pathlib import Path

# The import below would leave a bytecode folder in scripts/
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import Design, EcoError, Graph, Library, Netlist, write_proof_copy  # noqa: E402


def carried_registers(path, library):
    """Spare flip-flop by the register it carries, from the metal-only
    stage's table of used spares (cell, master and spare first)."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise EcoError(f"cannot read {path}: {error}") from None
    if not lines or lines[0].split()[:3] != ["cell", "master", "spare"]:
        raise EcoError(f"{path} is no table of used spares: its header is not cell, master, spare")
    carried = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) < 3:
            raise EcoError(f"{path}:{number}: cannot read '{line}'")
        cell, master, spare = words[:3]
        if library.cell(master).kind == "flop":
            carried[spare] = cell.replace("\\[", "[").replace("\\]", "]")
    return carried


def main():
    parser = argparse.ArgumentParser(description="Copy of a flat netlist for the equivalence proof, with cloned "
                                                 "clock gates merged into their originals and open scan pins "
                                                 "of flip-flops on 1'b0.")
    parser.add_argument("netlist", type=Path, help="flat netlist, such as a routed layout's")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path, help="Liberty files of every cell used")
    parser.add_argument("--spares", type=Path,
                        help="the metal-only stage's table of used spares; each spare flip-flop in it takes back "
                             "the name of the register it carries")
    parser.add_argument("--output", required=True, type=Path, help="the proof copy")
    arguments = parser.parse_args()

    started = time.time()
    try:
        library = Library(arguments.liberty)
        carried = carried_registers(arguments.spares, library) if arguments.spares else {}
        design = Design(Netlist(arguments.netlist), library, Graph(), str(arguments.netlist))
        merged, tied = write_proof_copy(design, library, arguments.output, carried)
    except EcoError as error:
        print(f"proof_copy: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"proof_copy: wrote {arguments.output} with {merged} cloned clock gates merged, {len(carried)} spare "
          f"flip-flops named after their registers and {tied} scan pins tied, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
