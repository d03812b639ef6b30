#!/usr/bin/env python3
"""SRAM views without power"""

import argparse
import difflib
import os
import re
import shutil
import subprocess
import sys

POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def say(message):
    print(f"sram_views: {message}", flush=True)


def fail(message):
    sys.exit(f"sram_views: FAIL: {message}")


def kit_libraries(settings):
    """SRAM Liberty files that the flow's kit settings name."""
    script = f"source {settings}\nforeach lib $sram_libs {{ puts $lib }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"tclsh could not read {settings}: {result.stderr.strip()}")
    libraries = result.stdout.split()
    if not libraries:
        fail(f"{settings} names no SRAM Liberty")
    return libraries


def tokens(text):
    """Liberty tokens with their offsets, comments and line continuations skipped."""
    pattern = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
    for match in pattern.finditer(text):
        word = match.group(0)
        if word.startswith("/*") or word == "\\\n":
            continue
        yield word, match.start(), match.end()


def parse(text):
    """Tree of groups: [name, args, attributes, children, start, end]."""
    stream = list(tokens(text))
    position = 0

    def statement():
        nonlocal position
        name, start, _ = stream[position]
        position += 1
        kind = stream[position][0]
        if kind == ":":
            value = []
            position += 1
            while stream[position][0] != ";":
                value.append(stream[position][0])
                position += 1
            end = stream[position][2]
            position += 1
            return ("attribute", name, " ".join(value), start, end)
        if kind != "(":
            raise ValueError(f"unexpected {kind!r} after {name} at offset {start}")
        args = []
        position += 1
        while stream[position][0] != ")":
            if stream[position][0] != ",":
                args.append(stream[position][0])
            position += 1
        position += 1
        if position < len(stream) and stream[position][0] == "{":
            position += 1
            group = [name, args, [], [], start, None]
            while stream[position][0] != "}":
                item = statement()
                if item[0] == "attribute":
                    group[2].append(item)
                elif item[0] == "complex":
                    group[2].append(("attribute", item[1], " ".join(item[2]), item[3], item[4]))
                else:
                    group[3].append(item[1])
            group[5] = stream[position][2]
            position += 1
            return ("group", group)
        end = stream[position - 1][2]
        if position < len(stream) and stream[position][0] == ";":
            end = stream[position][2]
            position += 1
        return ("complex", name, args, start, end)

    item = statement()
    if item[0] != "group" or position != len(stream):
        raise ValueError("the file is not one library group")
    return item[1]


def canonical(group, drop_power):
    """Text of a group with its layout and, if asked, its power left out."""
    name, args, attributes, children = group[:4]
    lines = [f"{name}({', '.join(args)}) {{"]
    for _, key, value, _, _ in attributes:
        if not (drop_power and key in POWER_ATTRIBUTES):
            lines.append(f"  {key} : {value}")
    for child in children:
        if not (drop_power and child[0] in POWER_GROUPS):
            lines.extend("  " + line for line in canonical(child, drop_power))
    lines.append("}")
    return lines


def power_spans(group, spans):
    """Offsets of every power group and attribute in a group."""
    for _, key, _, start, end in group[2]:
        if key in POWER_ATTRIBUTES:
            spans.append((start, end, key))
    for child in group[3]:
        if child[0] in POWER_GROUPS:
            spans.append((child[4], child[5], child[0]))
        else:
            power_spans(child, spans)
    return spans


def strip(text):
    """The Liberty text without power, and what was removed."""
    spans = sorted(power_spans(parse(text), []))
    kept = []
    last = 0
    for start, end, _ in spans:
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip() == "":
            start = line_start
        if text[end:end + 1] == "\n":
            end += 1
        kept.append(text[last:start])
        last = end
    kept.append(text[last:])
    counts = {}
    for _, _, key in spans:
        counts[key] = counts.get(key, 0) + 1
    return "".join(kept), counts


def cell_ports(library):
    """Ports of each cell as (name, direction, width)."""
    widths = {group[1][0]: int(value) for group in library[3] if group[0] == "type"
              for _, key, value, _, _ in group[2] if key == "bit_width"}
    cells = {}
    for cell in library[3]:
        if cell[0] != "cell":
            continue
        ports = []
        for port in cell[3]:
            if port[0] not in ("pin", "bus"):
                continue
            attributes = {key: value for _, key, value, _, _ in port[2]}
            width = widths[attributes["bus_type"]] if port[0] == "bus" else 0
            ports.append((port[1][0], attributes["direction"], width))
        cells[cell[1][0]] = ports
    return cells


def test_netlist(cells, path):
    """One instance of each SRAM, every pin on a port of its own."""
    ports = ["clk"]
    declarations = ["  input clk;"]
    instances = []
    for cell, pins in cells.items():
        connections = []
        for name, direction, width in pins:
            if direction == "input" and cell_pin_is_clock(name):
                connections.append(f".{name}(clk)")
                continue
            port = f"{cell}_{name}"
            ports.append(port)
            bits = f"[{width - 1}:0] " if width else ""
            declarations.append(f"  {direction} {bits}{port};")
            connections.append(f".{name}({port})")
        instances.append(f"  {cell} u_{cell} ({', '.join(connections)});")
    with open(path, "w") as handle:
        handle.write(f"module sram_views_test ({', '.join(ports)});\n")
        handle.write("\n".join(declarations + instances) + "\nendmodule\n")


def cell_pin_is_clock(name):
    return name in ("clk", "rclk", "wclk")


STA_SCRIPT = """\
if {[catch {
  foreach lib {%(libs)s} { read_liberty $lib }
  read_verilog %(netlist)s
  link_design sram_views_test
  create_clock -name clk -period 1.111 [get_ports clk]
  set data [lsearch -all -inline -not [all_inputs] [get_ports clk]]
  set_input_delay 0.2 -clock clk $data
  set_output_delay 0.2 -clock clk [all_outputs]
  set_load 0.01 [all_outputs]
  foreach slew {0.01 0.2} {
    set_input_transition $slew [all_inputs]
    puts "slew $slew"
    report_checks -path_delay min_max -group_path_count 10000 -endpoint_path_count 1 -fields {slew cap} -digits 4
  }
  set_power_activity -global -activity 0.1
  foreach inst [get_cells *] {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    puts "power [get_full_name $inst] [format %%.6e $internal] [format %%.6e $leakage]"
  }
} message]} {
  puts "Error: $message"
  exit 1
}
exit 0
"""


def run_sta(libs, netlist, work, tag):
    script = os.path.join(work, f"{tag}.tcl")
    log = os.path.join(work, f"{tag}.log")
    with open(script, "w") as handle:
        handle.write(STA_SCRIPT % {"libs": " ".join(libs), "netlist": netlist})
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "Error" in result.stdout + result.stderr:
        fail(f"sta could not read or time the {tag} views, see {log}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings/kit.tcl", help="kit settings that name the SRAM Liberty")
    parser.add_argument("--lib", action="append", help="Liberty file to strip, in place of the settings' list")
    parser.add_argument("--out", default="build/views/sram", help="folder of the copies")
    args = parser.parse_args()

    if not shutil.which("sta") or not shutil.which("tclsh"):
        fail("sta and tclsh are needed")
    libraries = args.lib or kit_libraries(args.settings)
    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.out, "check")
    os.makedirs(work, exist_ok=True)

    # Strip power from each view and compare the rest
    copies = []
    cells = {}
    for source in libraries:
        say(f"reading {source}")
        text = open(source).read()
        try:
            stripped, counts = strip(text)
            original = parse(text)
            copy = parse(stripped)
        except ValueError as error:
            fail(f"{source} does not parse: {error}")
        except IndexError:
            fail(f"{source} does not parse: it ends inside a group")
        if not counts.get("internal_power"):
            fail(f"{source} has no internal_power group to remove")
        if power_spans(copy, []):
            fail(f"power is left in the copy of {source}")
        before = canonical(original, drop_power=True)
        after = canonical(copy, drop_power=False)
        if before != after:
            difference = "\n".join(list(difflib.unified_diff(before, after, lineterm=""))[:20])
            fail(f"the copy of {source} differs beyond its power:\n{difference}")
        name = os.path.basename(source)
        target = os.path.join(args.out, name)
        header = f"/* Generated by flow/sram_views.py from {name} of the ASAP7 platform: power removed */\n"
        with open(target, "w") as handle:
            handle.write(header + stripped)
        copies.append(target)
        cells.update(cell_ports(original))
        removed = ", ".join(f"{count} {key}" for key, count in sorted(counts.items()))
        say(f"{target} written, {removed} removed, the rest equal")

    # Time a small test on the kit's views and on the copies
    netlist = os.path.join(work, "test.v")
    test_netlist(cells, netlist)
    say(f"timing {len(cells)} SRAMs in sta on the kit's views and on the copies")
    kit_report = run_sta([os.path.abspath(lib) for lib in libraries], netlist, work, "kit")
    copy_report = run_sta([os.path.abspath(lib) for lib in copies], netlist, work, "copy")

    def paths(report):
        return [line for line in report.splitlines() if not line.startswith("power ")]

    if paths(kit_report) != paths(copy_report):
        fail(f"timing of the copies differs from the kit's, see {work}/kit.log and {work}/copy.log")
    slacks = sum(1 for line in paths(copy_report) if "slack" in line)
    if slacks == 0:
        fail(f"the timing test reported no path, see {work}/copy.log")
    say(f"{slacks} paths equal to the last digit")

    # Show that the copies carry no power of their own
    for line in copy_report.splitlines():
        if line.startswith("power "):
            _, instance, internal, leakage = line.split()
            kit = next(other.split()[2:] for other in kit_report.splitlines()
                       if other.startswith(f"power {instance} "))
            say(f"{instance} internal and leakage power {kit[0]} and {kit[1]} W in the kit's view, "
                f"{internal} and {leakage} W in the copy")
            if float(internal) != 0.0 or float(leakage) != 0.0:
                fail(f"{instance} still has power of its own in its copy")
    say("passed")


if __name__ == "__main__":
    main()
