#!/usr/bin/env python3
"""Compare estimated with extracted clock arrivals of clk's registers (scripts/clock_estimate_fit.tcl).

Usage: scripts/clock_estimate_fit.py FOLDER
For each estimate_R_C.txt in FOLDER, against FOLDER/extracted.txt: the arrival range, the mean and
standard deviation of extracted less estimated arrival over all registers, the same deviation over
the means of the leaf nets (the registers that one clock net drives), and the mean difference at
the 200 registers that the estimate puts earliest and latest. Leaf nets come from the register
names' clock nets in the database, so the script takes them from FOLDER/leaf_nets.txt when present
(name and net a line), and groups by register alone otherwise.
"""
import glob
import os
import statistics
import sys


def load(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unparsed line")
            values[fields[0].replace("\\", "")] = float(fields[1])
    if not values:
        sys.exit(f"{path}: no arrivals")
    return values


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    extracted = load(os.path.join(folder, "extracted.txt"))
    nets = {}
    net_file = os.path.join(folder, "leaf_nets.txt")
    if os.path.exists(net_file):
        with open(net_file) as handle:
            for line in handle:
                name, net = line.split()
                nets[name.replace("\\", "")] = net
    files = sorted(glob.glob(os.path.join(folder, "estimate_*.txt")))
    if not files:
        sys.exit(f"{folder}: no estimate_*.txt")
    low, high = min(extracted.values()), max(extracted.values())
    print(f"extracted: {len(extracted)} registers, {low:.1f} to {high:.1f} ps, spread {high - low:.1f} ps")
    print(f"{'R kohm/um':>9} {'C fF/um':>7} {'estimate ps':>15} {'spread':>6} {'mean':>6} {'sd':>5} "
          f"{'net sd':>6} {'early200':>8} {'late200':>7}")
    for path in files:
        _, r, c = os.path.basename(path)[:-4].split("_")
        estimate = load(path)
        names = [name for name in estimate if name in extracted]
        if len(names) != len(extracted):
            sys.exit(f"{path}: {len(names)} of {len(extracted)} registers match")
        diff = {name: extracted[name] - estimate[name] for name in names}
        groups = {}
        for name in names:
            groups.setdefault(nets.get(name, name), []).append(diff[name])
        means = [statistics.mean(values) for values in groups.values()]
        order = sorted(names, key=estimate.get)
        early = statistics.mean(diff[name] for name in order[:200])
        late = statistics.mean(diff[name] for name in order[-200:])
        e_low, e_high = min(estimate.values()), max(estimate.values())
        print(f"{r:>9} {c:>7} {e_low:7.1f}-{e_high:7.1f} {e_high - e_low:6.1f} "
              f"{statistics.mean(diff.values()):+6.1f} {statistics.pstdev(diff.values()):5.1f} "
              f"{statistics.pstdev(means):6.1f} {early:+8.1f} {late:+7.1f}")


if __name__ == "__main__":
    main()
