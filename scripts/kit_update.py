#!/usr/bin/env python3
# Kit update for the ECO

import argparse
import gzip
import os
import re
import shutil
import sys

# Files of the flow, as flow/setup.tcl, flow/setup_corners.tcl and flow/setup_corner.tcl read them
FLAVOURS = ("LVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
LIBERTY = [f"lib/NLDM/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib{suffix}"
           for flavour in FLAVOURS for corner in CORNERS
           for group, date, suffix in (("AO", "211120", ".gz"), ("OA", "211120", ".gz"), ("SIMPLE", "211120", ".gz"),
                                       ("INVBUF", "220122", ".gz"), ("SEQ", "220123", ""))]
LIBERTY.append("lib/NLDM/fakeram_256x128.lib")
LEF = ["lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "lef/asap7sc7p5t_28_SL_1x_220121a.lef", "lef/fakeram_256x128.lef"]
LAYER_RC = "setRC.tcl"
RULES = "rcx_patterns.rules"

SCALE = 1.12
SCALED_LAYERS = ("M1", "M2", "M3", "M4")
DONT_USE = "    dont_use : true;\n"

CELL = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?(\w+)"?[ \t]*\)[ \t]*\{[^\n]*\n', re.M)
PIN = re.compile(r'^[ \t]*pin[ \t]*\([ \t]*"?(\w+)"?[ \t]*\)', re.M)
DIRECTION = re.compile(r"^[ \t]*direction[ \t]*:[ \t]*(\w+)", re.M)
FUNCTION = re.compile(r'^[ \t]*function[ \t]*:[ \t]*"([^"]*)"', re.M)
DRIVE = re.compile(r"x(\d*)(?:p(\d+))?[A-Za-z]*_ASAP7")
LAYER_CAPACITANCE = re.compile(r"^(set_layer_rc\s+-layer\s+(M\d+)\s.*-capacitance\s+)(\S+)(.*)$")
RULES_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")
NAMED_CELL = re.compile(r"\b([A-Za-z]\w*?)_ASAP7_75t_")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    if path.endswith(".gz"):
        # Leave the time out of the header so that equal content gives equal files
        with open(path, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", mtime=0) as handle:
            handle.write(text.encode())
    else:
        with open(path, "w") as handle:
            handle.write(text)


def drive(name):
    match = DRIVE.search(name)
    if match is None:
        return None
    return float(f"{match.group(1) or 0}.{match.group(2) or 0}")


def cells(text):
    """Each cell of a Liberty text with its position, input pins and output functions."""
    starts = list(CELL.finditer(text))
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        inputs, functions = [], []
        pins = list(PIN.finditer(body))
        for number, pin in enumerate(pins):
            block = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
            direction = DIRECTION.search(block)
            function = FUNCTION.search(block)
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output":
                functions.append(function.group(1).replace(" ", "") if function else "")
        yield start, inputs, functions


def banned_group(name, inputs, functions):
    """The group that bans a cell, or None."""
    if len(inputs) == 1 and len(functions) == 1:
        function = functions[0].replace("(", "").replace(")", "")
        kind = {inputs[0]: "buffer", "!" + inputs[0]: "inverter"}.get(function)
        strength = drive(name)
        if kind and strength is not None and strength < 2:
            return kind
    for prefix in ("AOI", "OAI"):
        if name.startswith(prefix) and len(inputs) >= 6:
            return prefix
    return None


def banned_cells(platform):
    """Banned cell names of the flow's Liberty files, by group."""
    groups = {}
    for relative in LIBERTY:
        for start, inputs, functions in cells(read_text(os.path.join(platform, relative))):
            group = banned_group(start.group(1), inputs, functions)
            if group:
                groups.setdefault(group, set()).add(start.group(1))
    return groups


def update_liberty(source, target, banned):
    text = read_text(source)
    marked = [start for start, _, _ in cells(text) if start.group(1) in banned]
    if not marked:
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        return 0
    parts, last = [], 0
    for start in marked:
        parts += [text[last:start.end()], DONT_USE]
        last = start.end()
    parts.append(text[last:])
    write_text(target, "".join(parts))
    return len(marked)


def update_layer_rc(source, target):
    lines = []
    for line in read_text(source).splitlines(keepends=True):
        match = LAYER_CAPACITANCE.match(line)
        if match and match.group(2) in SCALED_LAYERS:
            before = float(match.group(3))
            after = f"{before * SCALE:.5E}"
            print(f"kit: {LAYER_RC} {match.group(2)} capacitance {match.group(3)} -> {after}")
            line = match.group(1) + after + match.group(4) + "\n"
        lines.append(line)
    write_text(target, "".join(lines))


def update_rules(source, target):
    lines, table, changed = [], None, 0
    for line in read_text(source).splitlines(keepends=True):
        header = RULES_HEADER.match(line)
        if header:
            table = line.strip()
            scaled = f"M{header.group(1)}" in SCALED_LAYERS and header.group(2) != "RESOVER"
        fields = line.split()
        # Rows are distance, coupling, fringe and resistance; the resistance tables carry no capacitance.
        if table and scaled and len(fields) == 4 and not line[0].isalpha():
            values = [float(field) for field in fields]
            if values[1] or values[2]:
                new = [fields[0], f"{values[1] * SCALE:g}", f"{values[2] * SCALE:g}", fields[3]]
                print(f"kit: {RULES} {table} distance {fields[0]}: coupling {fields[1]} -> {new[1]}, "
                      f"fringe {fields[2]} -> {new[2]}")
                line = " ".join(new) + "\n"
                changed += 1
        lines.append(line)
    write_text(target, "".join(lines))
    return changed


def named_banned(paths, banned):
    """Banned cells that a cell list of the flow names, in any flavour."""
    bases = {name.split("_ASAP7_")[0] for name in banned}
    found = []
    for path in paths:
        for number, line in enumerate(read_text(path).splitlines(), 1):
            for base in NAMED_CELL.findall(line):
                if base in bases:
                    found.append(f"{path}:{number}: {base}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the updated kit: banned cells dont-use, M1 to M4 capacitance up 12%")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--lists", nargs="*", default=[], help="flow files that name cells (buffer, CTS, tie, fill lists)")
    args = parser.parse_args()
    missing = [path for path in LIBERTY + LEF + [LAYER_RC, RULES] if not os.path.isfile(os.path.join(args.platform, path))]
    if missing:
        sys.exit(f"kit: missing in {args.platform}: {' '.join(missing)}")

    # Find the banned cells by function, drive and inputs
    print(f"kit: reading the Liberty files of {args.platform}", flush=True)
    groups = banned_cells(args.platform)
    banned = set().union(*groups.values()) if groups else set()
    for group in ("inverter", "buffer", "AOI", "OAI"):
        names = sorted(groups.get(group, ()))
        print(f"kit: banned {group}: {len(names)} cells: {' '.join(names)}")
    print(f"kit: banned in all: {len(banned)} cells")

    # Keep them out of every cell list that the flow names
    lists = args.lists + [os.path.join(args.platform, "config.mk")]
    found = named_banned(lists, banned)
    for place in found:
        print(f"kit: banned cell named in a cell list: {place}")
    if found:
        sys.exit(f"kit: {len(found)} banned cells named in the flow's cell lists")
    print(f"kit: no banned cell named in {len(lists)} files of cell lists")

    # Mark them dont-use in each Liberty file
    for relative in LIBERTY:
        marked = update_liberty(os.path.join(args.platform, relative), os.path.join(args.out, relative), banned)
        print(f"kit: {relative}: {marked} cells dont-use", flush=True)

    # Copy the LEFs as they are
    for relative in LEF:
        os.makedirs(os.path.dirname(os.path.join(args.out, relative)), exist_ok=True)
        shutil.copyfile(os.path.join(args.platform, relative), os.path.join(args.out, relative))
        print(f"kit: {relative}: copied")

    # Raise the M1 to M4 capacitance in the layer RC and the extraction rules
    update_layer_rc(os.path.join(args.platform, LAYER_RC), os.path.join(args.out, LAYER_RC))
    rows = update_rules(os.path.join(args.platform, RULES), os.path.join(args.out, RULES))
    print(f"kit: {RULES}: {rows} rows of M1 to M4 scaled by {SCALE}")

    # Write the list for the flow's dont-use setting and the count of banned instances
    with open(os.path.join(args.out, "banned_cells.txt"), "w") as handle:
        for group in sorted(groups):
            for name in sorted(groups[group]):
                handle.write(f"{name} {group}\n")
    print(f"kit: wrote {args.out}")


if __name__ == "__main__":
    main()
