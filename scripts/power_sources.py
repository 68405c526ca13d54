#!/usr/bin/env python3
"""Power sources of the sign-off configuration"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy the bump feed points of the power-grid stage into signoff/mpf.toml")
    parser.add_argument("points", help="list written by flow/pdn.tcl, one 'NET LAYER X Y' a line")
    parser.add_argument("--config", default="signoff/mpf.toml")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs, and change nothing")
    args = parser.parse_args()

    # Read the feed points by net
    points = {"VDD": [], "VSS": []}
    with open(args.points) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in points:
                sys.exit(f"power sources: cannot read line {number} of {args.points}: {line.rstrip()}")
            points[fields[0]].append((fields[1], float(fields[2]), float(fields[3])))
    for net, found in points.items():
        if not found:
            sys.exit(f"power sources: no feed point for {net} in {args.points}")

    # Write each net's list in place of the old one
    with open(args.config) as handle:
        text = handle.read()
    updated = text
    for net, found in points.items():
        rows = "".join(f'  ["{layer}", {x:.3f}, {y:.3f}],\n' for layer, x, y in found)
        pattern = re.compile(rf"^sources\.{net} = \[\n(?:  .*\n)*?\]\n", re.MULTILINE)
        if not pattern.search(updated):
            sys.exit(f"power sources: no sources.{net} list in {args.config}")
        updated = pattern.sub(lambda match: f"sources.{net} = [\n{rows}]\n", updated, count=1)

    if args.check:
        if updated != text:
            sys.exit(f"power sources: {args.config} does not match {args.points}; run make power-sources")
        print(f"power sources: {args.config} matches {args.points}")
        return
    with open(args.config, "w") as handle:
        handle.write(updated)
    print(f"power sources: wrote {sum(len(found) for found in points.values())} feed points into {args.config}")


if __name__ == "__main__":
    main()
