#!/usr/bin/env python3
"""SLVT share of the standard cells."""

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import tempfile

LIMIT = 0.28
CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7")


def netlist_masters(path, top):
    """Leaf cell names of a structural Verilog netlist, expanded through its hierarchy."""
    modules = {}
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            match = re.match(r"module\s+(\\\S+|\w+)", line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
                statement = ""
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            statement += " " + line
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*(\\\S+|\w+)\s+(\\\S+|[\w\[\]\.$]+)\s*\(", statement)
            statement = ""
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                modules[current].append(match.group(1).lstrip("\\"))
    if top not in modules:
        sys.exit(f"slvt: no module {top} in {path}")
    counts = collections.Counter()

    def expand(name, times):
        for master in modules[name]:
            if master in modules:
                expand(master, times)
            else:
                counts[master] += times

    expand(top, 1)
    return counts


def def_masters(path):
    counts = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    counts[match.group(1)] += 1
    return counts


def database_masters(path):
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("slvt: openroad not found")
    with tempfile.TemporaryDirectory() as folder:
        listing = os.path.join(folder, "masters.txt")
        script = os.path.join(folder, "masters.tcl")
        with open(script, "w") as handle:
            handle.write(
                f"read_db {{{os.path.abspath(path)}}}\n"
                f"set out [open {{{listing}}} w]\n"
                "foreach inst [[ord::get_db_block] getInsts] { puts $out [[$inst getMaster] getName] }\n"
                "close $out\n"
            )
        result = subprocess.run([openroad, "-exit", "-no_init", "-threads", "1", script],
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.isfile(listing):
            sys.exit(f"slvt: openroad could not read {path}\n{result.stdout}{result.stderr}")
        with open(listing) as handle:
            return collections.Counter(line.strip() for line in handle if line.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v), DEF or OpenROAD database (.odb)")
    parser.add_argument("--top", default="mpf")
    args = parser.parse_args()
    if not os.path.isfile(args.design):
        sys.exit(f"slvt: no file {args.design}")

    # Count the masters of every instance
    print(f"slvt: reading {args.design}", flush=True)
    if args.design.endswith(".odb"):
        counts = database_masters(args.design)
    elif args.design.endswith(".def"):
        counts = def_masters(args.design)
    else:
        counts = netlist_masters(args.design, args.top)

    # Keep standard cells with a function: no macros, taps, fill or decaps
    flavours = collections.Counter()
    for master, number in counts.items():
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += number
    total = sum(flavours.values())
    if total == 0:
        sys.exit("slvt: no standard cells found")
    share = flavours["SL"] / total
    for flavour, name in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"), ("SRAM", "SRAM")):
        if flavours[flavour]:
            print(f"slvt: {name:5} {flavours[flavour]:8d} cells")
    print(f"slvt: SLVT share {100 * share:.1f}% of {total} cells, limit {100 * LIMIT:.0f}%")
    if share > LIMIT:
        print("slvt: FAIL")
        sys.exit(1)
    print("slvt: pass")


if __name__ == "__main__":
    main()
