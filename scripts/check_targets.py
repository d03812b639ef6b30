#!/usr/bin/env python3
"""Targets of the final layout that sign-off does not measure"""

import argparse
import csv
import glob
import json
import os
import re
import sys
from collections import defaultdict

SETTINGS = "flow/settings/floorplan.tcl"
PARTITION = "u_mig"
SLVT_SHARE = 35.0
RESERVED_SHARE = 1.0 / 3.0

# Flat utilization is held to the outline's 53% within the same 3 points
# that the placement check allows, since the tree and repair add cells later.
UTILIZATION = (53.0, 3.0)

# A port register may lie 5% of its clock's period or 30 ps from the mean
# arrival, whichever is larger, which is what sign-off allows each ASAP7
# level on its own.
SKEW_SHARE = 0.05
SKEW_FLOOR_PS = 30.0
SRAMS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP")
ROUTE_WORDS = ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD")
EPSILON = 1e-6

# Static drop at the workload's power, summed over both levels on the rails
# whose current passes through both: 3% at 1.25 times that power
IR_SUM_PCT = 2.4


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^set (\w+) ([-\d.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def read_lefs():
    """Size and class of every master, and the M7 shapes of every fixed via."""
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    paths = sorted(glob.glob(os.path.join(kit, "*.lef")))
    if not paths:
        raise SystemExit(f"check_targets: FAIL: no LEF under {kit}")
    masters, vias = {}, {}
    for path in paths:
        master = via = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, via = words[1], None
                masters[master] = [0.0, 0.0, ""]
            elif words[0] == "VIA" and len(words) > 1:
                via, master, layer = words[1], None, None
                vias[via] = []
            elif words[0] == "END" and len(words) > 1 and words[1] in (master, via):
                master = via = None
            elif master and words[0] == "CLASS":
                masters[master][2] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[0] == "SIZE":
                masters[master][0], masters[master][1] = float(words[1]), float(words[3])
            elif via and words[0] == "LAYER":
                layer = words[1]
            elif via and words[0] == "RECT" and layer == "M7":
                vias[via].append(tuple(float(value) for value in words[1:5]))
    return masters, vias


def parse_via_rule(text, unit):
    """M7 shapes of a via that the DEF generates from a rule, in microns."""
    layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
    if not layers or "M7" not in layers.groups():
        return []
    number = lambda key, count: [float(value) / unit for value in
                                 re.search(rf"\+ {key}" + r" (\S+)" * count, text).groups()]
    cut_x, cut_y = number("CUTSIZE", 2)
    space_x, space_y = number("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = number("ENCLOSURE", 4)
    rows, columns = (int(value) for value in re.search(r"\+ ROWCOL (\d+) (\d+)", text).groups())
    offset = re.search(r"\+ OFFSET (\S+) (\S+) (\S+) (\S+)", text)
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    if layers.group(1) == "M7":
        extra_x, extra_y = bottom_x, bottom_y
        shift = (float(offset.group(1)) / unit, float(offset.group(2)) / unit) if offset else (0.0, 0.0)
    else:
        extra_x, extra_y = top_x, top_y
        shift = (float(offset.group(3)) / unit, float(offset.group(4)) / unit) if offset else (0.0, 0.0)
    half_x, half_y = width / 2 + extra_x, height / 2 + extra_y
    return [(shift[0] - half_x, shift[1] - half_y, shift[0] + half_x, shift[1] + half_y)]


def segments(points, half):
    """Rectangles of a wire through the points, widened by half its width on every side."""
    return [(min(start[0], end[0]) - half, min(start[1], end[1]) - half,
             max(start[0], end[0]) + half, max(start[1], end[1]) + half)
            for start, end in zip(points, points[1:])]


def route_shapes(text, unit, vias, default_width, special):
    """M7 rectangles of one net's routing, in the DEF's own microns."""
    shapes = []
    for element in re.split(r"\b(?:" + "|".join(ROUTE_WORDS) + r")\b", text)[1:]:
        tokens = element.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        width = default_width
        points = []
        at = 1
        while at < len(tokens):
            token = tokens[at]
            if token == "+" and at + 1 < len(tokens):
                at += 3 if tokens[at + 1] in ("SHAPE", "STYLE", "MASK") else 2
                continue
            if special and not points and re.fullmatch(r"\d+", token):
                width = float(token) / unit
                at += 1
                continue
            if token == "(":
                close = tokens.index(")", at)
                values = tokens[at + 1:close]
                last = points[-1] if points else (0.0, 0.0)
                x = last[0] if values[0] == "*" else float(values[0]) / unit
                y = last[1] if values[1] == "*" else float(values[1]) / unit
                points.append((x, y))
                at = close + 1
                continue
            if token == "RECT":
                close = tokens.index(")", at)
                box = [float(value) / unit for value in tokens[at + 2:close]]
                if layer == "M7" and points:
                    x, y = points[-1]
                    shapes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
                at = close + 1
                continue
            if token == "VIRTUAL":
                close = tokens.index(")", at)
                values = tokens[at + 2:close]
                last = points[-1] if points else (0.0, 0.0)
                x = last[0] if values[0] == "*" else float(values[0]) / unit
                y = last[1] if values[1] == "*" else float(values[1]) / unit
                if layer == "M7":
                    shapes.extend(segments(points, width / 2))
                points = [(x, y)]
                at = close + 1
                continue
            if token in vias and points:
                x, y = points[-1]
                shapes.extend((x + box[0], y + box[1], x + box[2], y + box[3]) for box in vias[token])
            at += 1
        if layer == "M7":
            shapes.extend(segments(points, width / 2))
    return shapes


def read_def(path, fixed_vias):
    """Die, rows, M7 tracks and blockages, components and M7 routing of one level."""
    if not os.path.isfile(path):
        raise SystemExit(f"check_targets: FAIL: no layout {path}")
    print(f"check_targets: reading {path}")
    layout = {"path": path, "components": {}, "rows": [], "tracks": [], "blockages": [],
              "signal": [], "supply": [], "die": None}
    vias = dict(fixed_vias)
    unit = None
    upper_vias = None
    section = None
    entry = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS":
                unit = float(words[3])
            elif head == "DIEAREA":
                values = [float(value) / unit for value in re.findall(r"-?\d+", line)]
                layout["die"] = tuple(values[:4])
            elif head == "ROW":
                x, y = float(words[3]) / unit, float(words[4]) / unit
                count, step = int(words[7]), float(words[11]) / unit
                layout["rows"].append((x, y, x + count * step, y + 0.27))
            elif head == "TRACKS" and words[-2] == "M7" and words[1] == "X":
                start, count, step = float(words[2]) / unit, int(words[4]), float(words[6]) / unit
                layout["tracks"].extend(start + index * step for index in range(count))
            elif head in ("VIAS", "COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(entry)
        entry = []
        if section != "VIAS" and upper_vias is None:
            upper_vias = [name for name, boxes in vias.items() if boxes]
        if section == "VIAS":
            name = text.split()[1]
            if "RECT" in text:
                boxes = re.findall(r"\+ RECT M7 \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
                vias[name] = [tuple(float(value) / unit for value in box) for box in boxes]
            else:
                vias[name] = parse_via_rule(text, unit)
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                layout["components"][name.replace("\\", "")] = (master, float(x) / unit, float(y) / unit, orient)
            else:
                fields = text.split()
                layout["components"][fields[1].replace("\\", "")] = (fields[2], None, None, None)
        elif section == "BLOCKAGES":
            match = re.search(r"LAYER M7 .*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
            if match:
                layout["blockages"].append(tuple(float(value) / unit for value in match.groups()))
        elif section in ("NETS", "SPECIALNETS") and (" M7 " in text or any(via in text for via in upper_vias)):
            name = text.split()[1].replace("\\", "")
            special = section == "SPECIALNETS"
            for shape in route_shapes(text, unit, vias, 0.032, special):
                layout["supply" if special else "signal"].append((name, shape))
    if unit is None or layout["die"] is None:
        raise SystemExit(f"check_targets: FAIL: {path} has no units or die area")
    return layout


def shifted(box, origin):
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


def inside(box, stripe):
    return (box[0] < stripe[2] - EPSILON and stripe[0] < box[2] - EPSILON
            and box[1] < stripe[3] - EPSILON and stripe[1] < box[3] - EPSILON)


class Targets:
    def __init__(self):
        self.failures = 0

    def result(self, ok, what):
        print(f"targets: {what}: {'pass' if ok else 'FAIL'}")
        if not ok:
            self.failures += 1


def cell_counts(layout, masters, skip):
    """Standard cells with a function, and how many of them are SLVT."""
    cells = slvt = 0
    for name, (master, *_) in layout["components"].items():
        if name in skip or master not in masters or not masters[master][2].startswith("CORE"):
            continue
        if masters[master][2] in PHYSICAL:
            continue
        cells += 1
        slvt += master.endswith("_SL")
    return cells, slvt


def cell_area(layout, masters, skip):
    """Standard cell area without fill, and SRAM area, in um2."""
    cells = srams = 0.0
    for name, (master, *_) in layout["components"].items():
        if name in skip or master not in masters:
            continue
        width, height, kind = masters[master]
        if master in SRAMS:
            srams += width * height
        elif kind.startswith("CORE") and kind != "CORE SPACER":
            cells += width * height
    return cells, srams


def check_outline(targets, top, mig, masters, settings):
    die = top["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    frozen = (settings["die_width"], settings["die_height"])
    targets.result(abs(width - frozen[0]) < 0.001 and abs(height - frozen[1]) < 0.001
                   and abs(width / height - 1.6) < 0.016,
                   f"outline {width:.3f} x {height:.3f} um ({width / height:.3f}:1), "
                   f"limit the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um at 1.6:1")

    rows = top["rows"]
    if not rows:
        targets.result(False, "utilization flat, the top has no rows")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    top_cells, top_srams = cell_area(top, masters, {PARTITION})
    mig_cells, mig_srams = cell_area(mig, masters, set())
    flat = 100.0 * (top_cells + mig_cells + top_srams + mig_srams) / core_area
    low, high = UTILIZATION[0] - UTILIZATION[1], UTILIZATION[0] + UTILIZATION[1]
    targets.result(low <= flat <= high,
                   f"utilization flat {flat:.1f}% (cells {top_cells:,.0f} + {mig_cells:,.0f} um2, "
                   f"SRAMs {top_srams:,.0f} + {mig_srams:,.0f} um2, core {core_area:,.0f} um2), "
                   f"limit {UTILIZATION[0]:.0f}% within {UTILIZATION[1]:.0f} points")


def check_slvt(targets, top, mig, masters):
    top_cells, top_slvt = cell_counts(top, masters, {PARTITION})
    mig_cells, mig_slvt = cell_counts(mig, masters, set())
    for level, cells, slvt in (("lmp_port", top_cells, top_slvt), ("lmp_mig", mig_cells, mig_slvt),
                               ("both levels", top_cells + mig_cells, top_slvt + mig_slvt)):
        share = 100.0 * slvt / cells if cells else 100.0
        targets.result(cells > 0 and share <= SLVT_SHARE,
                       f"SLVT {level} {slvt:,} of {cells:,} cells ({share:.1f}%), limit {SLVT_SHARE:.0f}%")


def check_skew(targets, paths):
    """Port registers of both levels against the mean arrival of every flop of their clock."""
    arrivals = defaultdict(list)
    periods = {}
    for path in paths:
        if not os.path.isfile(path):
            targets.result(False, f"port register skew, no arrivals in {path}")
            continue
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            targets.result(False, f"port register skew, {path} is empty")
            continue
        for row in rows:
            key = (row["mode"], row["corner"], row["clock"])
            arrivals[key].append((row["pin"], row["level"], row["port"] == "1", float(row["arrival_ps"])))
            periods[key] = float(row["period_ps"])

    for key in sorted(arrivals):
        mode, corner, clock = key
        flops = arrivals[key]
        mean = sum(arrival for *_, arrival in flops) / len(flops)
        ports = [flop for flop in flops if flop[2]]
        limit = max(SKEW_SHARE * periods[key], SKEW_FLOOR_PS)
        if not ports:
            print(f"check_targets: {mode} {corner} {clock}: {len(flops)} flops, none on a port path")
            continue
        pin, level, _, arrival = max(ports, key=lambda flop: abs(flop[3] - mean))
        partition = sum(1 for flop in ports if flop[1] == "lmp_mig")
        targets.result(abs(arrival - mean) <= limit,
                       f"port register skew {mode} {corner} {clock}, {len(ports):,} registers "
                       f"({partition:,} in lmp_mig) against the mean {mean:.1f} ps of {len(flops):,} flops, "
                       f"worst {arrival - mean:+.1f} ps at {pin}, limit {limit:.1f} ps")
    crossing = [key for key in arrivals if any(flop[2] and flop[1] == "lmp_mig" for flop in arrivals[key])]
    targets.result(bool(crossing), f"port register skew covers lmp_mig's port registers "
                   f"({len(crossing)} mode, corner and clock sets)")


def check_reservation(targets, top, mig, origin):
    """A third of the top's M7 tracks lie under the stripes, and no wire of either level uses them."""
    die = top["die"]
    stripes = [box for box in top["blockages"]
               if box[1] <= die[1] + EPSILON and box[3] >= die[3] - EPSILON]
    half = 0.016
    tracks = top["tracks"]
    reserved = [x for x in tracks if any(s[0] <= x - half + EPSILON and x + half <= s[2] + EPSILON for s in stripes)]
    share = len(reserved) / len(tracks) if tracks else 0.0
    targets.result(share >= RESERVED_SHARE - EPSILON,
                   f"M7 reserved tracks {len(reserved):,} of {len(tracks):,} under {len(stripes)} stripes "
                   f"({100 * share:.1f}%), limit {100 * RESERVED_SHARE:.1f}%")

    for kind in ("signal", "supply"):
        found = {}
        for level, layout, offset in (("lmp_port", top, (0.0, 0.0)), ("lmp_mig", mig, origin)):
            for net, box in layout[kind]:
                box = shifted(box, offset)
                if any(inside(box, stripe) for stripe in stripes):
                    found.setdefault(f"{level} {net}", []).append(box)
        shapes = sum(len(boxes) for boxes in found.values())
        examples = [f"{net} at x {boxes[0][0]:.3f} um" for net, boxes in list(found.items())[:3]]
        targets.result(not found, f"M7 {kind} wires on reserved tracks {shapes} shapes of {len(found)} nets, "
                       f"of {len(top[kind]) + len(mig[kind]):,} M7 shapes, limit 0"
                       + (f" (e.g. {'; '.join(examples)})" if found else ""))


def read_drops(path):
    """Static drop of each rail, in percent, from a sign-off report."""
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"].get("ir")
    if not check or not check.get("items"):
        sys.exit(f"check_targets: FAIL: {path} holds no ir check")
    drops = {}
    for item in check["items"]:
        match = re.match(r"drop/(\S+)$", item["name"])
        value = re.match(r"([\d.]+) %", item.get("text", ""))
        if not match or not value:
            sys.exit(f"check_targets: FAIL: unread ir item in {path}: {item}")
        drops[match.group(1)] = float(value.group(1))
    return drops


def check_ir_sum(targets, top_report, partition_report):
    """Drops of both levels added per rail; VDD feeds only the top."""
    top = read_drops(top_report)
    partition = read_drops(partition_report)
    for net in ("VDD", "VSS", "VDDM"):
        if net not in top:
            sys.exit(f"check_targets: FAIL: no drop of {net} in {top_report}")
        total = top[net] + partition.get(net, 0.0)
        if net != "VDD" and net not in partition:
            sys.exit(f"check_targets: FAIL: no drop of {net} in {partition_report}")
        targets.result(total <= IR_SUM_PCT + EPSILON,
                       f"IR drop both levels {net} {total:.2f}% (top {top[net]:.2f}%, partition "
                       f"{partition.get(net, 0.0):.2f}%, at most {IR_SUM_PCT}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="final DEF of lmp_port")
    parser.add_argument("--partition", required=True, help="final DEF of lmp_mig")
    parser.add_argument("--registers", nargs="+", required=True, help="clock arrivals from the flat timing")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--top-report", required=True, help="sign-off report.json of lmp_port")
    parser.add_argument("--partition-report", required=True, help="sign-off report.json of lmp_mig")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters, vias = read_lefs()
    top = read_def(args.top, vias)
    mig = read_def(args.partition, vias)
    targets = Targets()

    # Partition in place, unrotated
    placed = top["components"].get(PARTITION)
    if not placed or placed[0] != "lmp_mig" or placed[1] is None or placed[3] != "N":
        print(f"check_targets: FAIL: {PARTITION} is not placed unrotated in {args.top}")
        sys.exit(1)
    origin = (placed[1], placed[2])

    check_outline(targets, top, mig, masters, settings)
    check_slvt(targets, top, mig, masters)
    check_skew(targets, args.registers)
    check_reservation(targets, top, mig, origin)
    check_ir_sum(targets, args.top_report, args.partition_report)

    print(f"targets: {targets.failures} failed")
    sys.exit(1 if targets.failures else 0)


if __name__ == "__main__":
    main()
