# Layout picture
import glob
import math
import os
import re
import sys
import time

import pya

started = time.time()


def say(message):
    print(f"picture: {message} ({time.time() - started:.1f} s)", flush=True)


def fail(message):
    print(f"picture: FAIL: {message}", flush=True)
    sys.exit(1)


# Arguments
layout_path = globals().get("layout")
out = globals().get("out")
partition_path = globals().get("partition")
if not layout_path or not out:
    fail("give -rd layout=DEF and -rd out=PNG, and for the top -rd partition=DEF")


# Read macro sizes and classes from LEF
def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "CLASS":
                classes[master] = " ".join(word for word in words[1:] if word != ";")
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words == ["END", master]:
                master = None
    return sizes, classes


kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
kit_lefs = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")))
kit_lefs += sorted(glob.glob(os.path.join(kit, "fakeram_*.lef")) + glob.glob(os.path.join(kit, "fakeregfile_*.lef")))
sizes, classes = read_lef(kit_lefs)
if not sizes:
    fail(f"no cell LEFs under {kit}")
say(f"{len(sizes)} masters read from {len(kit_lefs)} kit LEFs")

# Clock cells drive their nets from these pins
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN"}


# Read die, rows, components, pins and clock nets of a DEF
def read_def(path):
    design = {"name": None, "unit": 1000.0, "die": None, "components": [], "pins": [],
              "clock_nets": {}}
    row_boxes = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["unit"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) / design["unit"] for value in re.findall(r"-?\d+", line)]
                    design["die"] = pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    x, y = float(words[3]) / design["unit"], float(words[4]) / design["unit"]
                    row_boxes.append((x, y, x + int(words[7]) * float(words[11]) / design["unit"]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                read_component(design, " ".join(statement).split())
            elif section == "PINS":
                read_pin(design, " ".join(statement))
            elif section == "NETS" and any("USE CLOCK" in text for text in statement):
                read_clock_net(design, "".join(statement))
            statement = []
    if design["die"] is None:
        fail(f"{path} has no DIEAREA")

    # Core from the rows, each one row pitch high
    if row_boxes:
        heights = sorted({y for _, y, _ in row_boxes})
        pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0.27)
        design["core"] = pya.DBox(min(box[0] for box in row_boxes), heights[0],
                                  max(box[2] for box in row_boxes), heights[-1] + pitch)
    else:
        design["core"] = design["die"]
    return design


def read_component(design, words):
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            at = words.index(keyword)
            unit = design["unit"]
            design["components"].append((words[1], words[2], float(words[at + 2]) / unit,
                                         float(words[at + 3]) / unit, words[at + 5]))
            return


def read_pin(design, text):
    match = re.search(r"- (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text, re.S)
    if match:
        unit = design["unit"]
        design["pins"].append((match.group(1), float(match.group(2)) / unit, float(match.group(3)) / unit))


def read_clock_net(design, text):
    name = text.split()[1]
    head, _, wiring = text.partition("+ ROUTED")
    head = head.split("+ USE")[0]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    segments = []
    unit = design["unit"]
    for piece in re.split(r"\bNEW\b", wiring):
        points = []
        for group in re.findall(r"\(([^)]*)\)", piece):
            values = group.split()
            if len(values) not in (2, 3):
                continue
            x = points[-1][0] if values[0] == "*" else float(values[0]) / unit
            y = points[-1][1] if values[1] == "*" else float(values[1]) / unit
            points.append((x, y))
        segments += [(a, b) for a, b in zip(points, points[1:]) if a != b]
    design["clock_nets"][name] = {"connections": connections, "segments": segments}


# Footprint of a master in an orientation
def footprint(master, orientation):
    width, height = sizes[master]
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


# Trace each clock net back to the port that feeds it
def trace_clocks(design):
    drives = {}
    roots = []
    for name, net in design["clock_nets"].items():
        net["loads"] = []
        net["gated"] = False
        for component, pin in net["connections"]:
            if component == "PIN":
                roots.append((name, pin))
            elif pin in OUTPUT_PINS:
                drives.setdefault(component, []).append(name)
                net["gated"] = pin == "GCLK"
            else:
                net["loads"].append(component)
    for name, port in roots:
        design["clock_nets"][name]["domain"] = port
    queue = [name for name, _ in roots]
    while queue:
        net = design["clock_nets"][queue.pop()]
        for component in net["loads"]:
            for name in drives.get(component, []):
                load = design["clock_nets"][name]
                if "domain" not in load:
                    load["domain"] = net["domain"]
                    load["gated"] = load["gated"] or net["gated"]
                    queue.append(name)

    # Level of each net: trunk, gated or leaf
    for net in design["clock_nets"].values():
        if not net["loads"] or not all(component in drives for component in net["loads"]):
            net["level"] = "leaf"
        else:
            net["level"] = "gated" if net["gated"] else "trunk"
    design["clock_cells"] = set(drives)


# Top level
top = read_def(layout_path)
die = top["die"]
say(f"{layout_path}: {top['name']}, die {die.width():.3f} x {die.height():.3f} um, "
    f"{len(top['components'])} components, {len(top['pins'])} pins, {len(top['clock_nets'])} clock nets")
trace_clocks(top)

# Sort components into macros, partition blocks and standard cells
macros = []
blocks = []
cells = []
for component in top["components"]:
    name, master, x, y, orientation = component
    kind = classes.get(master)
    if kind is None:
        blocks.append(component)
    elif kind.startswith("BLOCK"):
        macros.append(component)
    elif kind == "CORE" or kind.startswith("CORE TIE"):
        cells.append(component)
say(f"{len(cells)} standard cells, {len(macros)} macros, {len(blocks)} blocks")

# Partition outline and contents
partition = None
if len(blocks) > 1:
    fail("more than one block placed: " + ", ".join(block[0] for block in blocks))
if blocks:
    name, master, x, y, orientation = blocks[0]
    if partition_path:
        partition = read_def(partition_path)
        if partition["name"] != master:
            fail(f"{partition_path} holds {partition['name']}, not {master}")
        sizes[master] = (partition["die"].width(), partition["die"].height())
        say(f"{partition_path}: {len(partition['components'])} components, {len(partition['clock_nets'])} clock nets")
        trace_clocks(partition)
    else:
        # Take the size from the abstract next to the partition's build
        abstract = os.path.join(os.path.dirname(os.path.abspath(layout_path)), "..", master, "abstract", master + ".lef")
        if not os.path.exists(abstract):
            fail(f"no size for {master}: give -rd partition=DEF or build {abstract}")
        block_sizes, _ = read_lef([abstract])
        sizes[master] = block_sizes[master]
        say(f"{master} size {sizes[master][0]:.3f} x {sizes[master][1]:.3f} um from {abstract}")

    # DEF orientations as rotation and mirror
    rotation, mirror = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                        "FN": (2, True), "FW": (3, True), "FS": (0, True), "FE": (1, True)}[orientation]
    width, height = sizes[master]
    turned = pya.DTrans(rotation, mirror, 0, 0) * pya.DBox(0, 0, width, height)
    to_top = pya.DTrans(x - turned.left, y - turned.bottom) * pya.DTrans(rotation, mirror, 0, 0)
    block_box = to_top * pya.DBox(0, 0, width, height)
    block_name, block_master = name, master

# Canvas and scale
WIDTH = 1600
MARGIN = 14
TITLE = 48
ROW = 26
scale = (WIDTH - 2 * MARGIN) / die.width()


def px(value):
    return value / scale


canvas = pya.Layout()
canvas.dbu = 0.001
picture = canvas.create_cell(top["name"])
styles = []
layers = {}


# Add a layer with its fill, frame, dither pattern and line width
def style(name, fill, frame=None, pattern=0, line=0):
    styles.append((name, fill, fill if frame is None else frame, pattern, line))
    layers[name] = canvas.layer(len(styles), 0)
    return picture.shapes(layers[name])


# The stroke font is about 0.9 of its size wide per character
FONT = 2
CHARACTER = 0.9


def text(layer, value, x, y, size, vertical=False, align="centre"):
    item = pya.DText(value, pya.DTrans(1 if vertical else 0, False, x, y), px(size), FONT)
    item.halign = {"centre": pya.HAlign.HAlignCenter, "left": pya.HAlign.HAlignLeft, "right": pya.HAlign.HAlignRight}[align]
    item.valign = pya.VAlign.VAlignCenter
    picture.shapes(layers[layer]).insert(item)


def text_length(value, size):
    return px(len(value) * CHARACTER * size)


# Background, die and core
style("core", 0xffffff, 0xb0b0b0, 0, 1).insert(top["core"])
style("die", 0xffffff, 0x606060, 1, 1).insert(die)
partition_fill = style("partition_fill", 0xf6efe6)



# Unit of a cell, the first part of its instance name
def unit_of(name):
    match = re.match(r"((?:[^/\\]|\\.)+)/", name)
    if not match:
        return None
    unit = match.group(1)
    return "u_clamp_*" if unit.startswith("u_clamp_") else unit


# Standard cells by unit
counts = {}
groups = []
for name, master, x, y, orientation in cells:
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    if name in top["clock_cells"] or name.startswith("clkload") or master.startswith("ICG"):
        group = "clock"
    else:
        group = unit_of(name) or "other"
    groups.append(group)
    counts[group] = counts.get(group, 0) + 1
PALETTE = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0xedc948, 0xb07aa1, 0xff9da7, 0x9c755f, 0xbcbd22,
           0x17becf, 0x9467bd, 0xaec7e8, 0xffbb78, 0x98df8a]
units = sorted((group for group in counts if group not in ("clock", "other", "u_clamp_*") and counts[group] >= 100),
               key=lambda group: -counts[group])[:len(PALETTE)]
colours = {unit: colour for unit, colour in zip(units, PALETTE)}
colours["u_clamp_*"] = 0xe6007e
colours["other"] = 0xc4c4c4
colours["clock"] = 0x3a3a3a
groups = [group if group in colours else "other" for group in groups]
counts = {group: groups.count(group) for group in colours if group in groups}
cell_shapes = {group: style("cells " + group, colours[group]) for group in ["other"] + units + ["u_clamp_*", "clock"]
               if group in counts}
for (name, master, x, y, orientation), group in zip(cells, groups):
    width, height = footprint(master, orientation)
    cell_shapes[group].insert(pya.DBox(x, y, x + width, y + height))
say(f"{len(cells)} cells drawn in {len(cell_shapes)} colours: " + ", ".join(units))

# Partition cells in one colour
if partition:
    partition_cells = style("partition_cells", 0xc8b49c)
    partition_count = 0
    for name, master, x, y, orientation in partition["components"]:
        kind = classes.get(master, "")
        if kind == "CORE" or kind.startswith("CORE TIE"):
            width, height = footprint(master, orientation)
            partition_cells.insert(to_top * pya.DBox(x, y, x + width, y + height))
            partition_count += 1
    say(f"{partition_count} partition cells drawn")

# Always-on strips between the partition and the north and east core edges
if blocks:
    core = top["core"]
    strips = style("strips", 0x00897b, 0x00695c, 9, 1)
    north = pya.DBox(block_box.left, block_box.top, core.right, core.top)
    east = pya.DBox(block_box.right, block_box.bottom, core.right, block_box.top)
    for strip in (north, east):
        if strip.width() > 0 and strip.height() > 0:
            strips.insert(strip)
    strip_widths = (north.height(), east.width())
    say(f"always-on strips {north.height():.3f} um north and {east.width():.3f} um east of {block_name}")

# SRAM macros, shaded by master
MACRO_COLOURS = [0x37474f, 0x6b7f8c, 0x7a5a48, 0x4a3b6b]
macro_masters = sorted({master for _, master, *_ in macros})
if partition:
    macro_masters = sorted(set(macro_masters) | {master for _, master, *_ in partition["components"]
                                                  if classes.get(master, "").startswith("BLOCK")})
macro_shapes = {master: style("macro " + master, MACRO_COLOURS[index % len(MACRO_COLOURS)], 0x0b1a33, 0, 1)
                for index, master in enumerate(macro_masters)}


# Label an SRAM by its instance and role
def role(name):
    parts = name.replace("\\", "").split("/")
    words = [parts[0]]
    for part in parts[1:]:
        index = re.match(r"g_(\w+)\[(\d+)\]", part)
        if index:
            words.append(f"{index.group(1)} {index.group(2)}")
            continue
        word = part[2:] if part.startswith("u_") else part
        if word != "ram" and not any(word.startswith(previous + "_") for previous in words[1:]):
            words.append(word)
    return " ".join(words)


placed_macros = [(name, master, footprint(master, orientation), pya.DTrans(x, y))
                 for name, master, x, y, orientation in macros]
if partition:
    placed_macros += [(name, master, footprint(master, orientation), to_top * pya.DTrans(x, y))
                      for name, master, x, y, orientation in partition["components"]
                      if classes.get(master, "").startswith("BLOCK")]
macro_labels = []
for name, master, (width, height), place in placed_macros:
    box = place * pya.DBox(0, 0, width, height)
    macro_shapes[master].insert(box)
    macro_labels.append((role(name), box))
say(f"{len(placed_macros)} SRAMs drawn")

# Partition outline
if blocks:
    partition_fill.insert(block_box)
    style("partition", 0xffffff, 0xd95f02, 1, 3).insert(block_box)

# Clock wiring, thick for the trunk and thin and light to the flops
LEVELS = {"leaf": (0.6, 0.6), "gated": (1.2, 0.3), "trunk": (2.0, 0.0)}
domains = {}
clock_designs = [(top, pya.DTrans())]
if partition:
    clock_designs.append((partition, to_top))
for design, place in clock_designs:
    for name, net in design["clock_nets"].items():
        domain = net.get("domain")
        net["picture_level"] = net["level"]
        if design is partition and domain is not None:
            # Name a partition clock by the top-level clock that feeds its port
            feeds = [top_net for top_net in top["clock_nets"].values()
                     if (block_name, domain) in top_net["connections"]]
            if feeds:
                domain = feeds[0].get("domain", domain)
                if feeds[0]["gated"] and net["level"] == "trunk":
                    net["picture_level"] = "gated"
        net["picture_domain"] = domain or "unknown"
        if net["segments"]:
            domains[net["picture_domain"]] = domains.get(net["picture_domain"], 0) + 1
CLOCK_COLOURS = [0x000000, 0x1565c0, 0x6a1b9a, 0x2e7d32]
domain_order = sorted(domains, key=lambda domain: -domains[domain])
clock_colours = {domain: CLOCK_COLOURS[index % len(CLOCK_COLOURS)] for index, domain in enumerate(domain_order)}


# Lighten a colour toward white
def lighten(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


clock_shapes = {(domain, level): style(f"clock {domain} {level}", lighten(clock_colours[domain], share))
                for level, (_, share) in LEVELS.items() for domain in domain_order}
wires = 0
for design, place in clock_designs:
    for net in design["clock_nets"].values():
        width = px(LEVELS[net["picture_level"]][0])
        shapes = clock_shapes.get((net["picture_domain"], net["picture_level"]))
        for a, b in net["segments"]:
            shapes.insert(place * pya.DPath([pya.DPoint(*a), pya.DPoint(*b)], width, width / 2, width / 2))
            wires += 1
if wires:
    say(f"{wires} clock wire segments drawn: " + ", ".join(f"{domain} {domains[domain]} nets" for domain in domain_order))
else:
    say("no routed clock nets")

# I/O pins as ticks out from the nearest die edge
pin_shapes = style("pins", 0x202020)
for name, x, y in top["pins"]:
    edge = min((x - die.left, "west"), (die.right - x, "east"), (y - die.bottom, "south"), (die.top - y, "north"))[1]
    if edge == "west":
        pin_shapes.insert(pya.DBox(die.left - px(6), y - px(0.6), die.left, y + px(0.6)))
    elif edge == "east":
        pin_shapes.insert(pya.DBox(die.right, y - px(0.6), die.right + px(6), y + px(0.6)))
    elif edge == "south":
        pin_shapes.insert(pya.DBox(x - px(0.6), die.bottom - px(6), x + px(0.6), die.bottom))
    else:
        pin_shapes.insert(pya.DBox(x - px(0.6), die.top, x + px(0.6), die.top + px(6)))

# Labels on white chips
chips = style("chips", 0xffffff, 0xffffff)
named_groups = [group for group in units + ["u_clamp_*"] if group in counts]
unit_chips = {group: style("chip " + group, 0xffffff, colours[group], 0, 2) for group in named_groups}
style("macro_label", 0xffffff)
style("label", 0x202020)
style("partition_label", 0xa64700)
taken = []
for value, box in macro_labels:
    vertical = box.height() > box.width()
    length, across = (box.height(), box.width()) if vertical else (box.width(), box.height())
    size = min(16.0, across * scale * 0.45, length * scale * 0.9 / (len(value) * CHARACTER))
    text("macro_label", value, box.center().x, box.center().y, size, vertical)
    taken.append(box)
if blocks:
    value = f"{block_name} ({block_master})"
    size = 17.0
    left, top_edge = block_box.left + px(8), block_box.top - px(8)
    taken += [block_box, pya.DBox(left, top_edge - px(size * 1.6), left + text_length(value, size) + px(12), top_edge)]
    chips.insert(taken[-1])
    text("partition_label", value, left + px(6), top_edge - px(size * 0.8), size, align="left")
    if north.height() > px(14):
        value = "always-on"
        size = min(14.0, north.height() * scale * 0.6)
        middle = north.center().y
        left = block_box.left + px(6)
        taken.append(pya.DBox(left, middle - px(size * 0.75), left + text_length(value, size) + px(10), middle + px(size * 0.75)))
        chips.insert(taken[-1])
        text("label", value, left + px(5), middle, size, align="left")

# Name each unit where its cells are densest and no other label lies
TILE = 8.0
tiles = {}
for (name, master, x, y, orientation), group in zip(cells, groups):
    if group in unit_chips:
        key = (group, int((x - die.left) / TILE), int((y - die.bottom) / TILE))
        tiles[key] = tiles.get(key, 0) + 1
named = 0
for group in named_groups:
    value = "clamps" if group == "u_clamp_*" else group
    size = 14.0
    half_width, half_height = (text_length(value, size) + px(12)) / 2, px(size * 0.8)
    candidates = sorted(((sum(tiles.get((group, column + i, row + j), 0) for i in (-1, 0, 1) for j in (-1, 0, 1)),
                          count, column, row) for (member, column, row), count in tiles.items() if member == group),
                        reverse=True)
    for around, count, column, row in candidates:
        if around < 40 or count < 5:
            continue
        centre = pya.DPoint(die.left + (column + 0.5) * TILE, die.bottom + (row + 0.5) * TILE)
        chip = pya.DBox(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)
        if top["core"].contains(chip.p1) and top["core"].contains(chip.p2) and not any(chip.overlaps(box) for box in taken):
            taken.append(chip)
            unit_chips[group].insert(chip)
            text("label", value, centre.x, centre.y, size)
            named += 1
            break
say(f"{named} units named on the picture")

# Title and scale bar
cell_total = len(cells) + (partition_count if partition else 0)
macro_total = len(placed_macros)
title = (f"{top['name']}   {os.path.basename(layout_path)}   {die.width():.1f} x {die.height():.1f} um   "
         f"{cell_total:,} cells   {macro_total} SRAMs")
text("label", title, die.left, die.top + px(TITLE / 2), 20.0, align="left")
bar = [length for length in (5, 10, 20, 50, 100, 200) if length <= die.width() / 8][-1]
bar_y = die.top + px(TITLE / 2)
style("bar", 0x202020).insert(pya.DBox(die.right - bar, bar_y - px(3), die.right, bar_y + px(3)))
text("label", f"{bar} um", die.right - bar - px(10), bar_y, 16.0, align="right")

# Legend entries
entries = []
for master in macro_masters:
    count = sum(1 for _, used, *_ in placed_macros if used == master)
    entries.append(("box", "macro " + master, f"{master} ({count})"))
if blocks:
    entries.append(("box", "partition", f"partition {block_name} {block_box.width():.1f} x {block_box.height():.1f} um"))
    widths = sorted({f"{width:.2f}" for width in strip_widths if width > 0})
    entries.append(("box", "strips", f"always-on strips {' and '.join(widths)} um"))
for domain in domain_order:
    entries.append(("line", domain, f"{domain} tree: trunk, gated, leaves"))
entries.append(("box", "pins", f"I/O pins ({len(top['pins'])})"))
for group in units:
    entries.append(("box", "cells " + group, f"{group} ({counts[group]:,})"))
if "u_clamp_*" in counts:
    entries.append(("box", "cells u_clamp_*", f"clamps u_clamp_* ({counts['u_clamp_*']:,})"))
if "clock" in counts:
    entries.append(("box", "cells clock", f"clock buffers and gates ({counts['clock']:,})"))
if "other" in counts:
    entries.append(("box", "cells other", f"buffers and other cells ({counts['other']:,})"))
if partition:
    entries.append(("box", "partition_cells", f"{block_name} cells ({partition_count:,})"))

# Legend in as few rows as fit below the die
LEGEND = 15.0
SWATCH = 30
for rows in range(math.ceil(len(entries) / 6), len(entries) + 1):
    columns = [entries[start:start + rows] for start in range(0, len(entries), rows)]
    widths = [px(SWATCH + 24) + max(text_length(value, LEGEND) for _, _, value in column) for column in columns]
    if sum(widths) <= die.width():
        break
legend_top = die.bottom - px(18)
x = die.left
for column, width in zip(columns, widths):
    for index, (kind, layer, value) in enumerate(column):
        y = legend_top - px(ROW * index + ROW / 2)
        if kind == "box":
            picture.shapes(layers[layer]).insert(pya.DBox(x, y - px(7), x + px(22), y + px(7)))
        else:
            for offset, (level, (line_width, _)) in zip((-5, 0, 5), LEVELS.items()):
                line = [pya.DPoint(x, y + px(offset)), pya.DPoint(x + px(22), y + px(offset))]
                clock_shapes[(layer, level)].insert(pya.DPath(line, px(line_width)))
        text("label", value, x + px(SWATCH), y, LEGEND, align="left")
    x += width + (die.width() - sum(widths)) / max(len(columns) - 1, 1)
say(f"legend of {len(entries)} entries in {len(columns)} columns")

# Render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(canvas, False)
view.clear_layers()
for index, (name, fill, frame, pattern, line) in enumerate(styles):
    node = pya.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.update_content()
world = pya.DBox(die.left - px(MARGIN), legend_top - px(ROW * rows + 10), die.right + px(MARGIN), die.top + px(TITLE))
height = int(round(world.height() * scale))
view.save_image_with_options(out, WIDTH, height, 0, 2, 0, world, False)
say(f"{out} written, {WIDTH} x {height} px")
