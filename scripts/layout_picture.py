# Layout picture of a placed or routed database, coloured by unit
#
# Usage: python3 scripts/layout_picture.py INSTANCES.txt OUT.png [WIDTH]
# INSTANCES.txt comes from scripts/dump_instances.tcl (ODB=... OUT=... openroad -exit -no_init).

import struct
import sys
import zlib

UNITS = [
    ("u_merge", (214, 39, 40)),
    ("u_engine/u_sched", (31, 119, 180)),
    ("u_engine/u_expand", (44, 160, 44)),
    ("u_engine/g_rank", (255, 127, 14)),
    ("u_engine/u_xbar", (148, 103, 189)),
    ("u_engine/u_update", (140, 86, 75)),
    ("u_engine/u_trigger_in", (227, 119, 194)),
    ("u_counters", (188, 189, 34)),
    ("u_regs", (23, 190, 207)),
    ("u_ring", (23, 190, 207)),
]
OTHER = (127, 127, 127)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def colour_of(name):
    plain = name.replace("\\", "").replace(".", "/")
    for prefix, colour in UNITS:
        if plain.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        print("layout_picture: usage: layout_picture.py INSTANCES.txt OUT.png [WIDTH]")
        return 1
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

    # Read the die and the boxes
    boxes = []
    die = None
    with open(sys.argv[1]) as lines:
        for line in lines:
            fields = line.split()
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] in ("macro", "cell"):
                boxes.append((fields[0], fields[1], [float(value) for value in fields[2:6]]))
    if die is None or not boxes:
        print("layout_picture: no die or no instances in the dump")
        return 1
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    # Paint macros first, then cells over them
    for kind in ("macro", "cell"):
        for box_kind, name, (x0, y0, x1, y1) in boxes:
            if box_kind != kind:
                continue
            colour = MACRO if kind == "macro" else colour_of(name)
            left = int((x0 - die[0]) * scale)
            right = max(left + 1, int((x1 - die[0]) * scale))
            top = height - 1 - int((y1 - die[1]) * scale)
            bottom = max(top + 1, height - 1 - int((y0 - die[1]) * scale))
            for row in range(max(top, 0), min(bottom, height)):
                start = (row * width + max(left, 0)) * 3
                stop = (row * width + min(right, width)) * 3
                pixels[start:stop] = bytes(colour) * ((stop - start) // 3)

    write_png(sys.argv[2], width, height, pixels)
    print(f"layout_picture: {len(boxes)} instances, wrote {sys.argv[2]} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
