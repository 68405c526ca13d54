#!/usr/bin/env python3
"""Register map against the RTL and the testbench."""

import argparse
import re
import sys

# STATUS fields by the first signal of their term in the RTL's status word
STATUS_SIGNALS = {
    "configured": "configured_sync",
    "transfer_busy": "transfer_pending",
    "snapshot_busy": "snapshot_pending",
    "snapshot_valid": "snapshot_valid",
}

problems = []


def check(condition, message):
    if not condition:
        problems.append(message)


def need(pattern, text, what, flags=re.S):
    match = re.search(pattern, text, flags)
    if not match:
        sys.exit(f"registers: cannot find {what}")
    return match


def number(text):
    """Value of a Verilog or C literal such as 8'h1F, 3'd1, 0x10 or 7."""
    text = text.replace("_", "")
    match = re.fullmatch(r"(?:\d+)?'([bdh])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(2), {"b": 2, "d": 10, "h": 16}[match.group(1)])
    return int(text, 0)


def bits(text):
    match = need(r"^\[(\d+)(?::(\d+))?\]$", text, f"bit range in '{text}'", 0)
    high = int(match.group(1))
    return high, int(match.group(2) or high)


# Read the document
def list_tables(lines):
    """Rows of every list-table, each with the section title above it."""
    tables = []
    section = None
    rows = None
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and re.fullmatch(r"[-=]{3,}", lines[index + 1]) and line.strip():
            section = line.strip()
        if line.startswith(".. list-table::"):
            rows = []
            tables.append((section, rows))
        elif rows is not None and line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif rows is not None and line.startswith("     - "):
            rows[-1].append(line[7:].strip())
        elif rows is not None and line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif rows is not None and line and not line.startswith(" "):
            rows = None
    return tables


def read_document(path):
    tables = list_tables(open(path).read().splitlines())
    document = {"map": {}, "fields": {}, "codes": {}}
    for section, rows in tables:
        header, body = rows[0], rows[1:]
        if header[:3] == ["Address", "Name", "Access"]:
            for address, name, access, _ in body:
                span = [number(part) for part in address.split(" to ")]
                document["map"][name.split(" to ")[0]] = (span[0], span[-1], access)
        elif header[:3] == ["Bits", "Field", "Reset"]:
            title = need(r"^(\w+)(?: to \w+)? \(", section, f"register title '{section}'", 0).group(1)
            document["fields"][title] = {
                field.strip("`"): (*bits(range_text), None if reset == "--" else number(reset))
                for range_text, field, reset, _ in body
            }
        elif header[:2] == ["Code", "Name"]:
            for code, name, _ in body:
                document["codes"][name.upper().replace(" ", "_")] = int(code)
    for part in ("map", "fields", "codes"):
        if not document[part]:
            sys.exit(f"registers: {path} has no {part} table")
    return document


# Read the RTL
def concatenation(text, widths):
    """Fields of a {a, b, ...} concatenation as name -> (high, low), constants left out."""
    terms = [term.strip() for term in text.strip("{} ").split(",")]
    fields = {}
    low = 0
    for term in reversed(terms):
        constant = re.fullmatch(r"(\d+)'[bdh][0-9a-fA-F_]+", term)
        if constant:
            low += int(constant.group(1))
            continue
        name = re.match(r"\w+", term).group(0)
        if name not in widths:
            sys.exit(f"registers: no declaration of {name}")
        width = widths[name]
        fields[name] = (low + width - 1, low)
        low += width
    return fields


def read_rtl(path):
    text = open(path).read()
    rtl = {}
    widths = {name: int(high) - int(low) + 1 if high else 1
              for high, low, name in re.findall(r"logic\s+(?:\[(\d+):(\d+)\])?\s*(\w+);", text)}
    addresses = {name: number(value)
                 for name, value in re.findall(r"localparam logic \[7:0\]\s+ADDRESS_(\w+)\s*=\s*([\d'hA-F_]+);", text)}
    rtl["codes"] = {name: number(value)
                    for name, value in re.findall(r"localparam logic \[1:0\]\s+STATUS_(\w+)\s*=\s*([\d'd]+);", text)}
    rtl["id"] = number(need(r"BLOCK_ID\s*=\s*([\d'hA-Fa-f_]+);", text, "BLOCK_ID").group(1))

    # Decode the access status
    match = need(r"counter_address = \(access_address\[7:(\d+)\] == 5'b([01]+)\);", text, "counter decode")
    counter_low = int(match.group(2), 2) << int(match.group(1))
    counters = (counter_low, counter_low + (1 << int(match.group(1))) - 1)
    match = need(r"config_address\s*= \(access_address >= ADDRESS_(\w+)\) & \(access_address <= ADDRESS_(\w+)\);",
                 text, "configuration decode")
    writable = {name for name, value in addresses.items()
                if addresses[match.group(1)] <= value <= addresses[match.group(2)]}
    match = need(r"else if \(access_address == ADDRESS_(\w+)\) begin\s*"
                 r"access_status = \(configured_sync \| !access_write\) \? STATUS_OK : STATUS_CORE_RESET;",
                 text, "command decode")
    writable.add(match.group(1))
    match = need(r"else if \(((?:\(access_address == ADDRESS_\w+\)\s*\|?\s*)+)\) begin\s*"
                 r"access_status = access_write \? STATUS_ERROR : STATUS_OK;", text, "read-only decode")
    read_only = set(re.findall(r"ADDRESS_(\w+)", match.group(1)))

    # Decode the read multiplexer
    block = need(r"register_word = 32'd0;\s*case \(access_address\)(.*?)endcase", text, "read multiplexer").group(1)
    status_word = need(r"assign status_word = (\{.*?\});", text, "status word").group(1)
    read = {}
    for name, target, value in re.findall(r"ADDRESS_(\w+): begin\s*register_word(\[[\d:]+\])? = (.*?);\s*end", block):
        if value == "status_word":
            read[name] = concatenation(status_word, widths)
        elif value == "BLOCK_ID":
            read[name] = {"id": (31, 0)}
        else:
            high, low = bits(target)
            fields = concatenation(value if value.startswith("{") else "{" + value + "}", widths)
            read[name] = {field: (high_bit + low, low_bit + low) for field, (high_bit, low_bit) in fields.items()}
    check("counter_address" in block, "RTL read multiplexer does not return the counters")

    # Decode the writes
    written = {}
    for name, body in re.findall(r"ADDRESS_(\w+): begin\s*((?:\w+\s*<= write_data\[[\d:]+\];\s*)+)end", text):
        written[name] = {field: bits(f"[{range_text}]")
                         for field, range_text in re.findall(r"(\w+)\s*<= write_data\[([\d:]+)\];", body)}
    commands = {field: (int(bit), int(bit))
                for field, bit in re.findall(r"assign (\w+)_command\s*= command_write & write_data\[(\d+)\];", text)}
    check(commands, "RTL has no command bit decode")

    # Collect the reset values
    resets = {}
    for body in re.findall(r"if \(reset\) begin(.*?)\bend\b", text, re.S):
        for name, value in re.findall(r"(\w+)\s*<= ([\d'hdb_A-Fa-f]+);", body):
            resets[name] = number(value)

    # Build the map
    registers = {}
    for name, address in addresses.items():
        if name in writable:
            access = "RW" if name in read else "WO"
        else:
            check(name in read_only, f"RTL address {name} is neither writable nor read-only")
            access = "RO"
        registers[name] = (address, address, access)
    registers["COUNTER0"] = (*counters, "RO")
    rtl["map"] = registers

    # Build the fields, each with its reset
    fields = {}
    for name in writable - {"COMMAND"}:
        check(written.get(name) == read.get(name),
              f"RTL {name} writes {written.get(name)} but reads {read.get(name)}")
        fields[name] = {field: (*span, resets.get(field)) for field, span in written.get(name, {}).items()}
    fields["COMMAND"] = {field: (*span, 0) for field, span in commands.items()}
    fields["ID"] = {"id": (31, 0, rtl["id"])}
    status_fields = {}
    for term, (high, low) in read["STATUS"].items():
        signals = re.findall(r"\w+", need(rf"[{{,]\s*({term}\b[^,}}]*)", status_word, f"status term {term}").group(1))
        known = [resets[signal] for signal in signals if signal in resets]
        status_fields[term] = (high, low, max(known) if known else None)
    fields["STATUS"] = {field: status_fields.get(signal, (None, None, None)) for field, signal in STATUS_SIGNALS.items()}
    check(len(status_fields) == len(STATUS_SIGNALS), f"RTL STATUS has terms {sorted(status_fields)}")
    fields["COUNTER0"] = {"count": (31, 0, resets.get("snapshot_valid"))}
    rtl["fields"] = fields
    return rtl


# Read the testbench
def read_bench(path):
    text = open(path).read()
    bench = {}
    bench["addresses"] = {name: number(value)
                          for name, value in re.findall(r"localparam logic \[7:0\] REG_(\w+) = ([\d'hA-F]+);", text)}
    bench["codes"] = {name: number(value)
                      for name, value in re.findall(r"localparam logic \[1:0\] CODE_(\w+) = ([\d'd]+);", text)}
    for array in ("resets", "masks"):
        values = need(rf"\b{array} = '\{{([^}}]*)\}};", text, f"testbench {array}").group(1)
        bench[array] = [number(value.strip()) for value in values.split(",")]
    return bench


def word(fields, value_of):
    total = 0
    for high, low, reset in fields.values():
        total |= value_of(high, low, reset) << low
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--document", default="doc/registers.rst")
    parser.add_argument("--rtl", default="rtl/mpf_regs.sv")
    parser.add_argument("--bench", default="tb/mpf_tb.sv")
    arguments = parser.parse_args()

    document = read_document(arguments.document)
    rtl = read_rtl(arguments.rtl)
    bench = read_bench(arguments.bench)
    print(f"registers: {len(document['map'])} registers, "
          f"{sum(len(fields) for fields in document['fields'].values())} fields in {arguments.document}")

    # Compare addresses and access
    check(document["map"] == rtl["map"], f"map differs: document {document['map']}, RTL {rtl['map']}")
    for name, address in bench["addresses"].items():
        key = "COUNTER0" if name == "COUNTER" else name
        check(key in document["map"] and document["map"][key][0] == address,
              f"testbench REG_{name} = 0x{address:02x}, document {document['map'].get(key)}")
    print(f"registers: addresses and access compared with {arguments.rtl} and {len(bench['addresses'])} testbench addresses")

    # Compare fields and resets
    check(set(document["fields"]) == set(rtl["fields"]),
          f"registers with fields: document {sorted(document['fields'])}, RTL {sorted(rtl['fields'])}")
    for name, fields in rtl["fields"].items():
        check(document["fields"].get(name) == fields,
              f"{name} fields differ: document {document['fields'].get(name)}, RTL {fields}")
    print(f"registers: fields, bits and resets compared with {arguments.rtl}")

    # Compare the testbench's reset words and writable masks
    by_address = {start: name for name, (start, _, _) in document["map"].items()}
    for address, expected in enumerate(bench["resets"][:7]):
        fields = document["fields"].get(by_address.get(address), {})
        value = word(fields, lambda high, low, reset: reset or 0)
        check(value == expected, f"testbench reset of 0x{address:02x} is 0x{expected:08x}, document 0x{value:08x}")
    for address, expected in enumerate(bench["masks"]):
        name = by_address.get(address)
        fields = document["fields"].get(name, {}) if document["map"].get(name, (0, 0, ""))[2] == "RW" else {}
        value = word(fields, lambda high, low, reset: (1 << (high - low + 1)) - 1)
        check(value == expected, f"testbench mask of 0x{address:02x} is 0x{expected:08x}, document 0x{value:08x}")
    print(f"registers: {len(bench['resets'][:7])} reset words and {len(bench['masks'])} write masks compared with {arguments.bench}")

    # Compare status codes
    check(rtl["codes"].items() <= document["codes"].items(), f"status codes: document {document['codes']}, RTL {rtl['codes']}")
    check(bench["codes"] == document["codes"], f"status codes: document {document['codes']}, testbench {bench['codes']}")
    print(f"registers: {len(document['codes'])} status codes compared")

    for problem in problems:
        print(f"registers: MISMATCH {problem}")
    if problems:
        sys.exit(f"registers: FAIL, {len(problems)} mismatches")
    print("registers: PASS")


if __name__ == "__main__":
    main()
