# Netlists that break the partition's isolation
#
# --bypass PORT: the loads of the clamp on u_mig's output PORT read the
#   partition's pin directly, and the clamp drives a wire of its own.
# --load PORT[BIT]: a new buffer reads u_mig's output bit, which drives
#   nothing and has no clamp in the netlist given.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--bypass")
parser.add_argument("--load")
args = parser.parse_args()
text = open(args.netlist).read()
top = re.search(r"^module lmp_port\s*\(", text, re.M).start()
start = text.index("\n lmp_mig u_mig (", top)
end = text.index(");", start)
instance = text[start:end]


def connection(port):
    match = re.search(r"\." + re.escape(port) + r"\((\{.*?\}|[^()]*?)\)", instance, re.S)
    if not match:
        sys.exit(f"netlist_edit: u_mig has no connection on {port}")
    return match


def token(net):
    net = net.strip()
    return re.escape(net) + (r"(?=\s)" if net.startswith("\\") else r"\b")


if args.bypass:
    pin = connection(args.bypass).group(1).strip()
    if pin.startswith("{"):
        sys.exit(f"netlist_edit: {args.bypass} is a bus, name one bit's port")
    clamp = re.search(r"\n AND2\w+ \\u_clamp_" + re.escape(args.bypass) + r"/g_bit\[0\]\.u_and \s*\(.*?\);", text, re.S)
    if not clamp:
        sys.exit(f"netlist_edit: no clamp on {args.bypass}")
    output = re.search(r"\.Y\(([^()]*?)\)", clamp.group(0)).group(1).strip()
    cell = re.sub(r"\.Y\([^()]*?\)", ".Y(upf_bad_bypass)", clamp.group(0))
    text = text[:clamp.start()] + "\n wire upf_bad_bypass;" + cell + text[clamp.end():]
    lines = text[top:].split("\n")
    count = 0
    for number, line in enumerate(lines):
        if line.lstrip().startswith(("wire ", "input ", "output ")):
            continue
        lines[number], hits = re.subn(token(output), pin + (" " if pin.startswith("\\") else ""), line)
        count += hits
    if not count:
        sys.exit(f"netlist_edit: the clamp's output {output} has no load")
    text = text[:top] + "\n".join(lines)
    print(f"netlist_edit: {count} loads of {output} now read {pin}, and the clamp drives upf_bad_bypass")

if args.load:
    port, bit = re.match(r"(\w+)\[(\d+)\]$", args.load).groups()
    match = connection(port)
    bits = [item.strip() for item in match.group(1).strip("{} \n").split(",")]
    index = len(bits) - 1 - int(bit)
    net = bits[index]
    # Take a net that nothing else in the top reads, by the writer's unconnected name or a wire's
    if not re.fullmatch(r"_NC\d+", net):
        finish = text.index("\nendmodule", end)
        others = [line for line in (text[top:start] + text[end:finish]).split("\n")
                  if re.search(token(net), line) and not line.lstrip().startswith("wire ")]
        if others:
            sys.exit(f"netlist_edit: {args.load} is on net {net}, which {len(others)} other lines of the top read")
    bits[index] = "upf_bad_unclamped"
    bits = [bit + " " if bit.startswith("\\") else bit for bit in bits]
    replaced = instance[:match.start(1)] + "{" + ",\n    ".join(bits) + "}" + instance[match.end(1):]
    cell = "\n wire upf_bad_unclamped;\n wire upf_bad_load;\n BUFx2_ASAP7_75t_R upf_bad_buffer (.A(upf_bad_unclamped),\n    .Y(upf_bad_load));"
    text = text[:start] + cell + replaced + text[end:]
    print(f"netlist_edit: u_mig/{args.load} drives upf_bad_unclamped into upf_bad_buffer")

with open(args.out, "w") as handle:
    handle.write(text)
