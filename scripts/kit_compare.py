#!/usr/bin/env python3
# Updated kit against the installed one

import argparse
import filecmp
import os
import sys

from kit_update import (DONT_USE, LAYER_CAPACITANCE, LAYER_RC, LEF, LIBERTY, RULES, RULES_HEADER, SCALE,
                        SCALED_LAYERS, banned_cells, cells, read_text)

TOLERANCE = 1e-5


def scaled(before, after):
    before, after = float(before), float(after)
    if before == 0:
        return after == 0
    return abs(after / before - SCALE) <= TOLERANCE * SCALE


def compare_liberty(source, target, banned):
    """Problems of one Liberty copy: it may differ only by a dont-use line in each banned cell."""
    text = read_text(target)
    marked, parts, last = set(), [], 0
    for start, _, _ in cells(text):
        if text.startswith(DONT_USE, start.end()):
            marked.add(start.group(1))
            parts.append(text[last:start.end()])
            last = start.end() + len(DONT_USE)
    parts.append(text[last:])
    original = read_text(source)
    names = {start.group(1) for start, _, _ in cells(original)}
    problems = []
    if "".join(parts) != original:
        problems.append("differs beyond the dont-use lines")
    for name in sorted(marked - banned):
        problems.append(f"{name} is dont-use but not banned")
    for name in sorted((banned & names) - marked):
        problems.append(f"{name} is banned but not dont-use")
    return problems, len(marked)


def compare_lines(source, target, allowed):
    """Problems of a text copy whose lines may differ only where allowed(before, after, context) says."""
    before, after = read_text(source).splitlines(), read_text(target).splitlines()
    if len(before) != len(after):
        return [f"{len(before)} lines became {len(after)}"], 0
    problems, changes, context = [], 0, None
    for number, (old, new) in enumerate(zip(before, after), 1):
        context = RULES_HEADER.match(old) or context
        verdict = allowed(old, new, context)
        if verdict is None and old != new:
            problems.append(f"line {number}: '{old}' became '{new}'")
        elif verdict is False:
            problems.append(f"line {number}: '{old}' became '{new}', not scaled by {SCALE}")
        elif verdict and old != new:
            changes += 1
    return problems, changes


def layer_rc_allowed(old, new, context):
    match, update = LAYER_CAPACITANCE.match(old), LAYER_CAPACITANCE.match(new)
    if not (match and match.group(2) in SCALED_LAYERS):
        return None
    if not update or update.group(1) != match.group(1) or update.group(4) != match.group(4):
        return False
    return scaled(match.group(3), update.group(3))


def rules_allowed(old, new, header):
    fields, update = old.split(), new.split()
    if not (header and f"M{header.group(1)}" in SCALED_LAYERS and header.group(2) != "RESOVER"):
        return None
    if len(fields) != 4 or old[:1].isalpha():
        return None
    if len(update) != 4 or update[0] != fields[0] or update[3] != fields[3]:
        return False
    return scaled(fields[1], update[1]) and scaled(fields[2], update[2])


def main():
    parser = argparse.ArgumentParser(description="Fail unless the updated kit differs from the installed one only "
                                                 "by the banned cells and the M1 to M4 capacitance")
    parser.add_argument("kit", nargs="?", default="build/kit")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()
    problems = []

    # Query the banned cells afresh from the installed kit
    print(f"compare: reading the Liberty files of {args.platform}", flush=True)
    groups = banned_cells(args.platform)
    banned = set().union(*groups.values()) if groups else set()
    listed = set()
    list_path = os.path.join(args.kit, "banned_cells.txt")
    if os.path.isfile(list_path):
        listed = {line.split()[0] for line in read_text(list_path).splitlines() if line.strip()}
    if listed != banned:
        problems.append(f"{list_path}: lists {len(listed)} cells, the installed kit bans {len(banned)}")

    # Compare every file of the updated kit with its source
    for relative in LIBERTY + LEF + [LAYER_RC, RULES]:
        source, target = os.path.join(args.platform, relative), os.path.join(args.kit, relative)
        if not os.path.isfile(target):
            problems.append(f"{target}: missing")
            continue
        if relative in LIBERTY:
            found, count = compare_liberty(source, target, banned)
            summary = f"{count} cells dont-use"
        elif relative in LEF:
            found, summary = ([] if filecmp.cmp(source, target, shallow=False) else ["differs"]), "same"
        else:
            found, count = compare_lines(source, target, layer_rc_allowed if relative == LAYER_RC else rules_allowed)
            summary = f"{count} lines of M1 to M4 capacitance scaled by {SCALE}"
        problems += [f"{target}: {problem}" for problem in found]
        print(f"compare: {relative}: {'FAIL' if found else summary}", flush=True)

    for problem in problems[:40]:
        print(f"compare: {problem}")
    if problems:
        print(f"compare: FAIL, {len(problems)} differences beyond the banned cells and the M1 to M4 capacitance")
        sys.exit(1)
    print(f"compare: pass, only the {len(banned)} banned cells and the M1 to M4 capacitance differ")


if __name__ == "__main__":
    main()
