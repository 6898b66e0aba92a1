"""Draws a placed DEF as a PNG, each unit's cells in its own colour and macros as boxes."""

import argparse
import re
import struct
import zlib

UNIT_COLOURS = {
    "u_det_first": (230, 120, 60),
    "u_det_turbo": (240, 180, 60),
    "u_lanes": (70, 150, 230),
    "u_app_rf": (150, 90, 220),
    "u_sched": (80, 190, 120),
    "u_out": (220, 80, 160),
    "u_ingest": (200, 200, 200),
    "u_regs": (120, 220, 220),
    "u_regs_core": (120, 220, 220),
}
OTHER_COLOUR = (110, 110, 110)
MACRO_COLOUR = (200, 235, 150)
BACKGROUND = (16, 16, 16)
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unit_of(instance):
    head = instance.split(".", 1)[0].replace("\\", "")
    return head if head in UNIT_COLOURS else None


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units = 1000.0
    die = None
    cells = []
    macros = []
    in_components = False
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = COMPONENT.match(line)
            if not match:
                continue
            instance, master, x, y, orient = match.groups()
            position = (float(x) / units, float(y) / units)
            if master.startswith("fakeram") or master.startswith("fakeregfile"):
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((position, width, height))
            elif not master.startswith("TAPCELL"):
                cells.append((position, unit_of(instance)))
    if die is None:
        raise SystemExit("no DIEAREA in " + args.def_file)

    scale = args.pixels_per_um
    width = int(die[0] * scale) + 1
    height = int(die[1] * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            offset = ((height - 1 - py) * width + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    for (x, y), width_um, height_um in macros:
        for px in range(int(x * scale), int((x + width_um) * scale)):
            for py in range(int(y * scale), int((y + height_um) * scale)):
                paint(px, py, MACRO_COLOUR)
    for (x, y), unit in cells:
        paint(int(x * scale), int(y * scale), UNIT_COLOURS.get(unit, OTHER_COLOUR))
    write_png(args.png_file, width, height, pixels)
    print(f"{args.png_file}: {width} x {height} pixels, {len(cells)} cells, {len(macros)} macros")


if __name__ == "__main__":
    main()
