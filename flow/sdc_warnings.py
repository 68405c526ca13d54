#!/usr/bin/env python3
"""Fail on any warning or error while the constraints are read."""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: sdc_warnings.py LOG")
reading = False
finished = False
problems = []
with open(sys.argv[1]) as log:
    for line in log:
        if line.startswith("ci: reading constraints"):
            reading = True
        elif line.startswith("ci: constraints read"):
            reading = False
            finished = True
        elif reading and ("[WARNING" in line or "[ERROR" in line or "Error" in line):
            problems.append(line.rstrip())
if not finished:
    sys.exit("sdc: the log does not show the constraints being read")
for line in problems:
    print(f"sdc: {line}")
if problems:
    sys.exit(f"sdc: {len(problems)} warnings while reading the constraints")
print("sdc: constraints read without a warning")
