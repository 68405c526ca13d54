#!/usr/bin/env python3
# Banned cells of a design

import argparse
import collections
import os
import re
import sys

from slvt_share import PHYSICAL, database_masters, def_masters, netlist_masters

FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description="Count the instances of cells that the kit update bans, and fail on any")
    parser.add_argument("design", help="netlist (.v), DEF or OpenROAD database (.odb)")
    parser.add_argument("--list", default="build/kit/banned_cells.txt", help="banned cells written by scripts/kit_update.py")
    parser.add_argument("--top", default="mpf")
    args = parser.parse_args()
    for path in (args.design, args.list):
        if not os.path.isfile(path):
            sys.exit(f"banned: no file {path}")

    # Ban each listed cell in every flavour
    groups = {}
    with open(args.list) as handle:
        for line in handle:
            name, group = line.split()
            groups[FLAVOUR.match(name).group(1)] = group
    if not groups:
        sys.exit(f"banned: {args.list} lists no cell")

    # Count the masters of every instance
    print(f"banned: reading {args.design}", flush=True)
    if args.design.endswith(".odb"):
        counts = database_masters(args.design)
    elif args.design.endswith(".def"):
        counts = def_masters(args.design)
    else:
        counts = netlist_masters(args.design, args.top)
    cells = sum(number for master, number in counts.items() if FLAVOUR.match(master) and not PHYSICAL.match(master))
    if cells == 0:
        sys.exit(f"banned: no standard cell in {args.design}")

    # Report the banned ones by cell and group
    found = collections.Counter()
    by_group = collections.Counter()
    for master, number in sorted(counts.items()):
        match = FLAVOUR.match(master)
        if match and match.group(1) in groups:
            found[master] = number
            by_group[groups[match.group(1)]] += number
    for master, number in sorted(found.items()):
        print(f"banned: {master:28} {number:7d}")
    for group, number in sorted(by_group.items()):
        print(f"banned: {group:9} {number:7d} instances")
    print(f"banned: {sum(found.values())} banned instances of {cells} standard cells (no taps, fill or decaps) in {args.design}")
    if found:
        print("banned: FAIL")
        sys.exit(1)
    print("banned: pass")


if __name__ == "__main__":
    main()
