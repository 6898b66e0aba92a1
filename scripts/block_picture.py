import argparse
import re
import subprocess

import numpy
import klayout.db as db
import klayout.lay as lay

# Colours go to the unit families in the order of unit_prefixes. A family is a prefix without its trailing
# digits, so the four banks share one colour.
UNIT_COLOURS = [0x8c564b, 0xd62728, 0xff9f1c, 0xbcbd22, 0x1f77b4, 0x17becf, 0x9467bd, 0xe377c2, 0x2ca02c,
                0x00a087, 0x3c5488, 0xf2d50f, 0x000000, 0xb09c85]
TOP_COLOUR = 0x9a9a9a
MACRO_FILL = 0xe4e4e4
MACRO_FRAME = 0x404040
TEXT_COLOUR = 0x202020
PIN_GROUPS = [
    ("samples", r"smp_", 0x8c564b),
    ("hard output", r"hd_", 0x1f5fa8),
    ("soft output", r"so_", 0x0b6e4f),
    ("clocks, resets", r"(clk|rst_n|s_axi_aclk|s_axi_aresetn)$", 0xc0392b),
    ("AXI write", r"s_axi_(aw|w|b)", 0x6b3fa0),
    ("AXI read, irq", r"(s_axi_(ar|r)|irq$)", 0x6b3fa0),
    ("scan", r"scan_", 0x7a6a00),
]

# PICTURE LAYOUT
HEIGHT = 600                             # pixels
MARGIN_TOP = 46
MARGIN_BOTTOM = 34
MARGIN_WEST = 40
LEGEND_GAP = 22
TICK = 7                                 # pin tick length
TEXT = 11                                # label height
DENSITY_BLUR = 2                         # box filter radius
ALPHA_MAX = 0.85


# INPUTS

def read_settings(path):
    names = ["design_top", "cell_lefs", "unit_prefixes", "fill_cells", "tap_cell"]
    script = "source {%s}\nforeach name {%s} { puts [join [set $name] { }] }\n" % (path, " ".join(names))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    lines = result.stdout.splitlines()
    if len(lines) != len(names):
        raise SystemExit("block_picture: could not read %s from %s" % (", ".join(names), path))
    return {name: line.split() for name, line in zip(names, lines)}


def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes, blocks


def def_statements(lines, section):
    statement = []
    for line in lines:
        if line.startswith("END " + section):
            return
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def read_def(path):
    units, die, components, pins = 1000.0, None, [], []
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]) / units, min(numbers[1::2]) / units,
                       max(numbers[0::2]) / units, max(numbers[1::2]) / units)
            elif line.startswith("COMPONENTS"):
                for statement in def_statements(text, "COMPONENTS"):
                    words = statement.split()
                    found = PLACEMENT.search(statement)
                    if words[:1] != ["-"] or not found:
                        continue
                    x, y, orient = found.groups()
                    components.append((words[1], words[2], float(x) / units, float(y) / units, orient))
            elif line.startswith("PINS"):
                for statement in def_statements(text, "PINS"):
                    words = statement.split()
                    found = PLACEMENT.search(statement)
                    if words[:1] != ["-"] or not found or re.search(r"\+ USE (POWER|GROUND)", statement):
                        continue
                    pins.append((words[1], float(found.group(1)) / units, float(found.group(2)) / units))
                break
    if die is None or not components or not pins:
        raise SystemExit("block_picture: no DIEAREA, COMPONENTS or PINS in " + path)
    return die, components, pins


# UNITS

def unit_families(prefixes):
    families = []
    for prefix in prefixes:
        family = re.sub(r"\d+$", "", prefix)
        if family not in families:
            families.append(family)
    return families


def family_label(family, prefixes):
    members = [prefix for prefix in prefixes if re.sub(r"\d+$", "", prefix) == family]
    if len(members) == 1:
        return members[0]
    return "%s..%s" % (members[0], members[-1][len(family):])


def macro_label(instance):
    parts = [part for part in instance.replace("\\", "").split(".")
             if not part.startswith("g_") and part != "u_macro"]
    parts = [part[2:] if part.startswith("u_") else part for part in parts]
    if len(parts) > 1 and parts[-1].startswith(parts[0]):
        parts = parts[1:]
    return parts


# DENSITY

def box_blur(grid, radius):
    if radius <= 0:
        return grid
    padded = numpy.pad(grid, radius)
    total = numpy.zeros_like(grid)
    size = 2 * radius + 1
    for dy in range(size):
        for dx in range(size):
            total += padded[dy:dy + grid.shape[0], dx:dx + grid.shape[1]]
    return total / (size * size)


# Each pixel takes the mix of the units' cell area in it, and its opacity follows the local cell density.
def density_image(die, cells, families, colours, scale):
    width = int(numpy.ceil((die[2] - die[0]) * scale))
    height = int(numpy.ceil((die[3] - die[1]) * scale))
    pixel_area = 1.0 / (scale * scale)
    areas = numpy.zeros((len(families) + 1, height, width))
    for index, x, y, area in cells:
        column = min(width - 1, max(0, int((x - die[0]) * scale)))
        row = min(height - 1, max(0, int((y - die[1]) * scale)))
        areas[index, row, column] += area
    areas = numpy.stack([box_blur(grid, DENSITY_BLUR) for grid in areas])
    total = areas.sum(axis=0)
    rgb = numpy.array([[(colour >> 16) & 255, (colour >> 8) & 255, colour & 255] for colour in colours], float)
    mixed = numpy.einsum("fhw,fc->hwc", areas, rgb) / numpy.maximum(total, 1e-12)[:, :, None]
    alpha = (ALPHA_MAX * numpy.clip(total / pixel_area, 0.0, 1.0))[:, :, None]
    picture = 255.0 * (1.0 - alpha) + mixed * alpha
    image = lay.Image(width, height, picture[:, :, 0].ravel().tolist(), picture[:, :, 1].ravel().tolist(),
                      picture[:, :, 2].ravel().tolist())
    image.min_value = 0.0
    image.max_value = 255.0
    image.trans = db.DCplxTrans(1.0 / scale, 0.0, False, db.DVector(die[0], die[1]))
    return image


# DRAWING

class Sheet:
    def __init__(self, scale):
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    # KLayout marks a text's origin with a dot on layers drawn with a frame, so text layers get width 0.
    def layer(self, fill, frame, hollow=False, width=1):
        index = len(self.styles) + 1
        self.styles.append((index, fill, frame, hollow, width))
        return self.top.shapes(self.layout.layer(index, 0))

    def text(self, shapes, words, x, y, size=TEXT, vertical=False, halign=db.HAlign.HAlignCenter,
             valign=db.VAlign.VAlignCenter):
        rotation = db.DTrans.R90 if vertical else db.DTrans.R0
        label = db.DText(words, db.DTrans(rotation, db.DVector(x, y)))
        label.size = size / self.scale
        label.halign = halign
        label.valign = valign
        shapes.insert(label)

    def show(self, view):
        for index, fill, frame, hollow, width in self.styles:
            props = lay.LayerPropertiesNode()
            props.source = "%d/0@1" % index
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = 1 if hollow else 0
            props.width = width
            view.insert_layer(view.end_layers(), props)


def text_width(words, size):
    return 0.75 * size * len(words)


def macro_lines(parts, length, across):
    choices = [[" ".join(parts)], parts, parts[-1:]] if len(parts) > 1 else [parts]
    best = None
    for lines in choices:
        size = min(TEXT, across / (1.3 * len(lines)), min(0.9 * length / text_width(line, 1.0) for line in lines))
        if size >= 0.8 * TEXT:
            return lines, size
        if best is None or size > best[1]:
            best = (lines, size)
    return best


def draw_macros(sheet, macros):
    fills = sheet.layer(MACRO_FILL, MACRO_FRAME)
    labels = sheet.layer(TEXT_COLOUR, TEXT_COLOUR, width=0)
    for instance, box in macros:
        fills.insert(box)
        width = box.width() * sheet.scale
        height = box.height() * sheet.scale
        vertical = height > width
        length, across = (height, width) if vertical else (width, height)
        lines, size = macro_lines(macro_label(instance), length, across)
        step = 1.15 * size / sheet.scale
        centre = box.center()
        for number, line in enumerate(lines):
            offset = (number - (len(lines) - 1) / 2.0) * step
            if vertical:
                sheet.text(labels, line, centre.x + offset, centre.y, size, vertical=True)
            else:
                sheet.text(labels, line, centre.x, centre.y - offset, size)


def pin_edge(die, x, y):
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def pin_groups(die, pins):
    groups = {}
    for name, x, y in pins:
        label, colour = "other", TEXT_COLOUR
        for group, pattern, group_colour in PIN_GROUPS:
            if re.match(pattern, name):
                label, colour = group, group_colour
                break
        groups.setdefault((label, colour, pin_edge(die, x, y)), []).append((x, y))
    return groups


def draw_pins(sheet, die, pins):
    tick = TICK / sheet.scale
    thin = 0.5 / sheet.scale
    bar = 1.0 / sheet.scale
    gap = tick + 3 / sheet.scale
    row = 1.3 * TEXT / sheet.scale
    placed = {}
    for (label, colour, edge), points in sorted(pin_groups(die, pins).items(), key=lambda item: min(item[1])):
        ticks = sheet.layer(colour, colour)
        words = sheet.layer(colour, colour, width=0)
        along = [y if edge in ("west", "east") else x for x, y in points]
        low, high = min(along), max(along)
        outward = -1 if edge in ("west", "south") else 1
        base = {"west": die[0], "east": die[2], "south": die[1], "north": die[3]}[edge]

        # Ticks and a bar over the group
        inner, outer = sorted((base, base + outward * tick))
        for x, y in points:
            if edge in ("west", "east"):
                ticks.insert(db.DBox(inner, y - thin, outer, y + thin))
            else:
                ticks.insert(db.DBox(x - thin, inner, x + thin, outer))
        level = base + outward * gap
        if edge in ("west", "east"):
            ticks.insert(db.DBox(level - bar, low, level + bar, high))
        else:
            ticks.insert(db.DBox(low, level - bar, high, level + bar))

        # Label rows step outward where a label would meet the one before it on the same edge
        half = (text_width(label, TEXT) / 2 + 4) / sheet.scale
        middle = (low + high) / 2
        rows = placed.setdefault(edge, [])
        number = 0
        while any(row_number == number and start < middle + half and middle - half < stop
                  for row_number, start, stop in rows):
            number += 1
        rows.append((number, middle - half, middle + half))
        distance = level + outward * (0.75 * TEXT / sheet.scale + number * row)
        if edge in ("west", "east"):
            sheet.text(words, label, distance, middle, vertical=True)
        else:
            sheet.text(words, label, middle, distance)


def draw_legend(sheet, die, entries, title_lines):
    left = die[2] + (LEGEND_GAP + TICK) / sheet.scale
    swatch = 10 / sheet.scale
    row = 17 / sheet.scale
    y = die[3] - row / 2
    words = sheet.layer(TEXT_COLOUR, TEXT_COLOUR, width=0)
    for line in title_lines:
        sheet.text(words, line, left, y, halign=db.HAlign.HAlignLeft)
        y -= row
    y -= row / 2
    for label, fill, frame in entries:
        sheet.layer(fill, frame).insert(db.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2))
        sheet.text(words, label, left + swatch + 6 / sheet.scale, y, halign=db.HAlign.HAlignLeft)
        y -= row


def legend_width(entries, title_lines):
    texts = [text_width(line, TEXT) for line in title_lines]
    texts += [text_width(label, TEXT) + 16 for label, _, _ in entries]
    return int(max(texts)) + 16


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, blocks = read_lef_sizes(settings["cell_lefs"])
    die, components, pins = read_def(args.def_file)
    prefixes = settings["unit_prefixes"]
    families = unit_families(prefixes)
    if len(families) > len(UNIT_COLOURS):
        raise SystemExit("block_picture: %d unit families, colours for %d" % (len(families), len(UNIT_COLOURS)))
    unit_index = {prefix: families.index(re.sub(r"\d+$", "", prefix)) for prefix in prefixes}
    skipped = set(settings["fill_cells"]) | set(settings["tap_cell"])

    cells, macros = [], []
    counts = [0] * (len(families) + 1)
    for instance, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit("block_picture: no LEF size for %s (%s)" % (master, instance))
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master in blocks:
            macros.append((instance, db.DBox(x, y, x + width, y + height)))
        elif master not in skipped:
            index = unit_index.get(instance.replace("\\", "").split(".", 1)[0], len(families))
            cells.append((index, x + width / 2, y + height / 2, width * height))
            counts[index] += 1

    colours = UNIT_COLOURS[:len(families)] + [TOP_COLOUR]
    entries = [("%s  %s" % (family_label(family, prefixes), "{:,}".format(counts[index])), colours[index],
                colours[index]) for index, family in enumerate(families)]
    entries.append(("top level  {:,}".format(counts[-1]), TOP_COLOUR, TOP_COLOUR))
    entries.append(("SRAM macro", MACRO_FILL, MACRO_FRAME))
    title = ["%s, routed" % settings["design_top"][0], "die %.1f x %.1f um" % (die[2] - die[0], die[3] - die[1]),
             "standard cells by unit"]

    scale = (HEIGHT - MARGIN_TOP - MARGIN_BOTTOM) / (die[3] - die[1])
    width = int(round((die[2] - die[0]) * scale + MARGIN_WEST + LEGEND_GAP + TICK + legend_width(entries, title)))
    scene = db.DBox(die[0] - MARGIN_WEST / scale, die[1] - MARGIN_BOTTOM / scale,
                    die[0] + (width - MARGIN_WEST) / scale, die[3] + MARGIN_TOP / scale)

    sheet = Sheet(scale)
    sheet.layer(0xffffff, 0x000000, hollow=True).insert(db.DBox(*die))
    draw_macros(sheet, macros)
    draw_pins(sheet, die, pins)
    draw_legend(sheet, die, entries, title)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.show_layout(sheet.layout, True)
    view.max_hier()
    view.clear_layers()
    sheet.show(view)
    view.insert_image(density_image(die, cells, families, colours, scale))
    view.zoom_box(scene)
    view.save_image(args.out, width, HEIGHT)
    print("block_picture: %s, %d x %d pixels, %d cells, %d macros, %d pins"
          % (args.out, width, HEIGHT, len(cells), len(macros), len(pins)))


if __name__ == "__main__":
    main()
