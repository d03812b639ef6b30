# Dead logic in a final netlist
# Run as: openroad -python -exit scripts/dead_logic.py DATABASE.odb REPORT.txt
#           [--removed SYNTH.v PLAN.txt [--toml EXCEPT.toml]] [--expect-none PATTERN]...

import collections
import re
import sys

import odb

arguments = sys.argv[1:]
expect_none = []
while "--expect-none" in arguments:
    index = arguments.index("--expect-none")
    expect_none.append(arguments[index + 1])
    del arguments[index:index + 2]
removed_synth = removed_list = removed_toml = None
if "--toml" in arguments:
    index = arguments.index("--toml")
    removed_toml = arguments[index + 1]
    del arguments[index:index + 2]
if "--removed" in arguments:
    index = arguments.index("--removed")
    removed_synth, removed_list = arguments[index + 1:index + 3]
    del arguments[index:index + 3]
if len(arguments) != 2:
    sys.exit("dead_logic: usage: dead_logic.py DATABASE.odb REPORT.txt [--removed SYNTH.v LIST.txt] [--expect-none PATTERN]")
database, report_path = arguments

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
print(f"dead_logic: {block.getName()}, {len(block.getInsts())} instances in {database}")

SCAN_INPUTS = {"SI"}
SUPPLY = ("POWER", "GROUND")


def plain(name):
    return name.replace("\\", "")


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_flop(inst):
    return inst.getMaster().isSequential()


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getSigType() not in SUPPLY]


def inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getSigType() not in SUPPLY and iterm.getNet() is not None]


def drivers(net):
    return [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]


def walk_back(seed_nets, marked, through):
    queue = collections.deque(seed_nets)
    seen = set()
    while queue:
        net = queue.popleft()
        if net.getName() in seen or net.getSigType() in SUPPLY:
            continue
        seen.add(net.getName())
        for inst in drivers(net):
            if inst.getName() in marked or not through(inst):
                continue
            marked.add(inst.getName())
            for pin in inputs(inst):
                if pin.getMTerm().getName() not in SCAN_INPUTS:
                    queue.append(pin.getNet())


# Mark live cells from the ports and macro inputs. A cell is live when an
# output reaches an output port, an SRAM or partition input, or a functional
# or clock input of a live cell; scan inputs and scan_out do not count.
live = set()
seeds = []
for bterm in block.getBTerms():
    if bterm.getIoType() == "OUTPUT" and not bterm.getName().startswith("scan_out") and bterm.getNet() is not None:
        seeds.append(bterm.getNet())
for inst in block.getInsts():
    if is_macro(inst):
        live.add(inst.getName())
        seeds += [iterm.getNet() for iterm in inputs(inst)]
print(f"dead_logic: {len(seeds)} port and macro input nets seed the search")
walk_back(seeds, live, lambda inst: True)

# Mark the scan path: cells that lead only to a scan input or scan_out,
# which are not dead. It stops at flops.
scan_path = set()
scan_seeds = []
for bterm in block.getBTerms():
    if bterm.getName().startswith("scan_out") and bterm.getNet() is not None:
        scan_seeds.append(bterm.getNet())
for inst in block.getInsts():
    for iterm in inputs(inst):
        if iterm.getMTerm().getName() in SCAN_INPUTS:
            scan_seeds.append(iterm.getNet())
walk_back(scan_seeds, scan_path, lambda inst: inst.getName() not in live and not is_flop(inst))

# Collect the dead cells
dead = {}
for inst in block.getInsts():
    name = inst.getName()
    if is_macro(inst) or name in live or name in scan_path or not outputs(inst):
        continue
    dead[name] = inst

# Group them by the nets that join them, scan inputs aside
parent = {name: name for name in dead}


def find(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


for name, inst in dead.items():
    for iterm in outputs(inst):
        net = iterm.getNet()
        if net is None:
            continue
        for load in net.getITerms():
            other = load.getInst().getName()
            if other in dead and other != name and load.getMTerm().getName() not in SCAN_INPUTS:
                parent[find(other)] = find(name)

groups = collections.defaultdict(list)
for name in dead:
    groups[find(name)].append(dead[name])


def kind(inst):
    master = inst.getMaster().getName()
    if is_flop(inst):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"(BUF|HB|INV)", master):
        return "buffer or inverter"
    if master.startswith("TIE"):
        return "tie"
    return "gate"


def module_of(name):
    parts = re.split(r"(?<!\\)/", name)
    return "/".join(parts[:-1]) if len(parts) > 1 else "(top)"


def describe(members):
    counts = collections.Counter(kind(inst) for inst in members)
    return ", ".join(f"{counts[key]} {key}" for key in sorted(counts))


def ends(members):
    names = {inst.getName() for inst in members}
    dangling = []
    scan = 0
    sources = collections.Counter()
    for inst in members:
        for iterm in outputs(inst):
            net = iterm.getNet()
            loads = [] if net is None else [load for load in net.getITerms() if load.getInst().getName() != inst.getName()]
            if net is None or (not loads and not list(net.getBTerms())):
                dangling.append("(none)" if net is None else net.getName())
            elif any(load.getMTerm().getName() in SCAN_INPUTS for load in loads):
                scan += 1
        for iterm in inputs(inst):
            for source in drivers(iterm.getNet()):
                if source.getName() not in names:
                    sources[module_of(source.getName()) if not is_macro(source) else source.getName()] += 1
    return dangling, scan, sources


# Find the seeds of a patch: the registers and clamps that the patched
# netlist no longer has. Every dead group that holds one is removed.
patch = set()
if removed_synth:
    kept = set()
    module = None
    modules = collections.defaultdict(list)
    for line in open(removed_synth):
        match = re.match(r"\s*module\s+(\\\S+|[^\s(]+)", line)
        if match:
            module = match.group(1).lstrip("\\")
            continue
        match = re.match(r"\s+(\\?\S+)\s+(\\\S+ |\S+)\s*\($", line)
        if match and module and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
            modules[module].append((match.group(1).lstrip("\\"), match.group(2).strip().lstrip("\\")))

    def expand(module, prefix):
        for cell, name in modules.get(module, []):
            if cell in modules:
                expand(cell, prefix + name + "/")
            else:
                kept.add(plain(prefix + name))

    expand(block.getName(), "")
    print(f"dead_logic: {len(kept)} leaf cells in {removed_synth}")
    for name, inst in dead.items():
        clamp = re.match(r"u_clamp_\w+/g_bit\\?\[\d+\\?\]\.u_and$", plain(name)) is not None
        if (is_flop(inst) or clamp) and plain(name) not in kept:
            patch.add(find(name))

# Report
lines = [f"design {block.getName()}", f"database {database}", f"instances {len(block.getInsts())}",
         f"live cells {len(live)}", f"scan path cells {len(scan_path)}", f"dead cells {len(dead)}",
         f"dead groups {len(groups)}", ""]
order = sorted(groups, key=lambda root: (-len(groups[root]), root))
for root in order:
    members = sorted(groups[root], key=lambda inst: inst.getName())
    modules = collections.Counter(module_of(inst.getName()) for inst in members)
    dangling, scan, sources = ends(members)
    tag = " (patch)" if root in patch else ""
    lines.append(f"group {len(lines)}{tag}: {len(members)} cells ({describe(members)})")
    lines.append("  modules: " + ", ".join(f"{module} {count}" for module, count in modules.most_common()))
    lines.append(f"  outputs with no load: {len(dangling)} ({', '.join(sorted(dangling)[:4])}), outputs into a scan input: {scan}")
    lines.append("  fed from: " + ", ".join(f"{source} {count}" for source, count in sources.most_common(6)))
    for inst in members:
        lines.append(f"    {inst.getName()} {inst.getMaster().getName()}")
    lines.append("")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")

kinds = collections.defaultdict(list)
for root in order:
    members = groups[root]
    modules = collections.Counter(re.sub(r"\d+", "N", module_of(inst.getName())) for inst in members)
    stems = sorted({re.sub(r"\d+", "N", re.split(r"(?<!\\)/", inst.getName())[-1]) for inst in members})
    tag = "patch: " if root in patch else ""
    signature = (f"{tag}{len(members)} cells ({describe(members)}) in "
                 + ", ".join(f"{module} {count}" for module, count in modules.most_common(3))
                 + " named " + ", ".join(stems[:3]) + (" ..." if len(stems) > 3 else ""))
    kinds[signature].append(root)
for signature, roots in kinds.items():
    print(f"dead_logic: {len(roots)} x {signature}")
print(f"dead_logic: {len(live)} live, {len(scan_path)} on the scan path, {len(dead)} dead in {len(groups)} groups")



def scan_step(net):
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            return ("port", bterm, None)
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() in SCAN_INPUTS:
            return ("flop", iterm.getInst(), iterm)
        if iterm.getInst().getName() == "u_mig" and iterm.getMTerm().getName() == "scan_in":
            return ("partition", iterm.getInst(), iterm)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"(BUF|HB|INV)", inst.getMaster().getName()):
            for pin in outputs(inst):
                if pin.getNet() is not None and scan_step(pin.getNet()):
                    return ("cell", inst, iterm)
    return None


def trace_chain(bterm):
    """Segments of scan path cells and the flops between them, from a scan_in port."""
    segments = [[]]
    flops = []
    net = bterm.getNet()
    while True:
        step = scan_step(net)
        if step is None:
            sys.exit(f"dead_logic: the chain from {bterm.getName()} ends at {net.getName()}")
        kind, inst, iterm = step
        if kind == "cell":
            segments[-1].append(iterm)
            net = [pin for pin in outputs(inst) if pin.getNet() is not None and scan_step(pin.getNet())][0].getNet()
        elif kind == "flop":
            flops.append(inst)
            segments.append([])
            net = inst.findITerm("QN").getNet()
        else:
            return segments, flops, step


def terminal(item):
    kind, obj = item
    if kind == "port":
        return f"port {obj.getName()}"
    return f"pin {obj.getInst().getName()} {obj.getMTerm().getName()}"


if removed_synth:
    removed = sorted(inst.getName() for root in patch for inst in groups[root])
    print(f"dead_logic: {len(removed)} cells in {len(patch)} groups removed by the patch")

    # Close each chain round its removed flops. A run of removed flops leaves
    # one hop where there were several, each with its own hold buffers, so
    # the longest of those runs of buffers stays and the others go.
    plan = []
    dropped = []
    gone = set(removed)
    for bterm in sorted(block.getBTerms(), key=lambda item: item.getName()):
        if not bterm.getName().startswith("scan_in"):
            continue
        segments, flops, end = trace_chain(bterm)
        if end[0] == "partition":
            continue
        index = 0
        while index < len(flops):
            if flops[index].getName() not in gone:
                index += 1
                continue
            last = index
            while last + 1 < len(flops) and flops[last + 1].getName() in gone:
                last += 1
            hops = segments[index:last + 2]
            keep = max(range(len(hops)), key=lambda number: (len(hops[number]), -number))
            for number, hop in enumerate(hops):
                for iterm in hop:
                    net = outputs(iterm.getInst())[0].getNet()
                    if len(net.getITerms()) != 2 or list(net.getBTerms()):
                        sys.exit(f"dead_logic: {iterm.getInst().getName()} drives more than the next cell of its chain")
                if number != keep:
                    dropped += [iterm.getInst().getName() for iterm in hop]
            source = ("port", bterm) if index == 0 else ("pin", flops[index - 1].findITerm("QN"))
            sink = ("pin", flops[last + 1].findITerm("SI")) if last + 1 < len(flops) else ("port", end[1])
            kept = hops[keep]
            if kept:
                if keep != 0:
                    plan.append(f"connect {terminal(('pin', kept[0]))} to {terminal(source)}")
                if keep != len(hops) - 1:
                    plan.append(f"connect {terminal(sink)} to {terminal(('pin', outputs(kept[-1].getInst())[0]))}")
            else:
                plan.append(f"connect {terminal(sink)} to {terminal(source)}")
            index = last + 1
    print(f"dead_logic: {len(plan)} scan connections move, and {len(dropped)} hold buffers of the closed hops go")
    removed = sorted(set(removed) | set(dropped))
    with open(removed_list, "w") as handle:
        handle.write("".join(f"connect {line[8:]}\n" for line in plan))
        handle.write("".join(f"remove {name}\n" for name in removed))
    print(f"dead_logic: {len(removed)} cells to remove and {len(plan)} connections, listed in {removed_list}")
    if removed_toml:
        with open(removed_toml, "w") as handle:
            handle.write("# Cells that the ECO of the unread request bits removes from the released top\n")
            handle.write(f"# Generated by scripts/dead_logic.py (make eco-removed) from {database}. Do not edit.\n\n")
            handle.write("[frozen]\n")
            handle.write('reason = "the registers and clamps that the patched RTL no longer has, with the gates, buffers, '
                         'clock buffers and tree loads that only they used, and the hold buffers of the scan hops that '
                         'their removal closes; the partition outputs that they read stay unconnected"\n')
            handle.write("except = [\n" + "".join(f'  "{plain(name)}",\n' for name in removed) + "]\n")
        print(f"dead_logic: the same cells as [frozen] exceptions in {removed_toml}")

failed = False
for pattern in expect_none:
    regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
    hits = [name for name in dead if regex.match(plain(name))]
    if hits:
        print(f"dead_logic: FAIL: {len(hits)} dead cells match {pattern}, first {hits[0]}")
        failed = True
sys.exit(1 if failed else 0)
