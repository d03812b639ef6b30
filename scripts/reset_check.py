#!/usr/bin/env python3
"""Four-state reset simulation of the final netlists"""

import argparse
import os
import re
import sys

from scan_shift import SRAM_MODELS, CheckError, cell_counts, cell_library, compile_and_run, require_file


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist of the level under test")
    parser.add_argument("--partition-netlist", help="lmp_mig netlist, linked under the top's u_mig")
    parser.add_argument("--level", choices=["lmp_port", "lmp_mig"], default="lmp_port")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL instead of a netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--after", type=int, default=200, help="idle clk cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()
    try:
        verdict = run(args)
    except CheckError as error:
        print(f"reset: FAIL, {args.level}: {error}", flush=True)
        sys.exit(1)
    print(verdict, flush=True)
    sys.exit(0 if verdict.startswith("reset: PASS") else 1)


def run(args):
    os.makedirs(args.out, exist_ok=True)
    sources = []
    if args.rtl:
        sources = sorted(os.path.join("rtl", name) for name in os.listdir("rtl") if name.endswith(".sv"))
        sources += ["tb/lmp_tb_cells.v"]
    else:
        require_file(args.netlist, "netlist")
        sources = [args.netlist]
        if args.level == "lmp_port":
            require_file(args.partition_netlist, "partition netlist")
            if cell_counts(args.netlist).get("lmp_mig", 0) != 1:
                raise CheckError(f"{args.netlist} does not instantiate lmp_mig once")
            sources.append(args.partition_netlist)
        sources.insert(0, cell_library(os.path.join(args.out, "cells.v")))

    # Simulate reset from an unknown start
    image = os.path.join(args.out, "reset.vvp")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "lmp_reset_tb"]
    if args.level == "lmp_mig":
        compile_command.append("-DLMP_RESET_PARTITION")
    compile_command += ["tb/lmp_reset_tb.sv"] + sources + SRAM_MODELS
    run_command = ["vvp", "-n", image, f"+after={args.after}"]
    lines = compile_and_run("reset", compile_command, run_command, os.path.join(args.out, "reset.log"), args.timeout)

    # Judge the bench's results
    misses = []
    known = []
    before = None
    partition_on = None
    for line in lines:
        match = re.match(r"^result: (\w+) checks (\d+) unknown (\d+)$", line)
        if match:
            name, checks, unknown = match.group(1), int(match.group(2)), int(match.group(3))
            known.append(name)
            if checks == 0:
                misses.append(f"{name} never checked")
            elif unknown:
                misses.append(f"{name} unknown in {unknown} of {checks} cycles")
            continue
        match = re.match(r"^result: (\w+) in_reset_checks (\d+) not_zero (\d+)$", line)
        if match:
            name, checks, high = match.group(1), int(match.group(2)), int(match.group(3))
            if checks == 0:
                misses.append(f"{name} never checked in reset")
            elif high:
                misses.append(f"{name} not 0 in {high} of {checks} cycles of reset")
            continue
        match = re.match(r"^result: partition_on (\d)$", line)
        if match:
            partition_on = match.group(1) == "1"
            continue
        match = re.match(r"^result: unknown_before_reset (\d+) of (\d+)$", line)
        if match:
            before = (int(match.group(1)), int(match.group(2)))
    if not known:
        raise CheckError("the bench reported no outputs")
    if before is None:
        raise CheckError("the bench reported no start state")
    if args.level == "lmp_port" and not partition_on:
        misses.append("the partition never came on, so its reset through the power control went unchecked")
    if before[0] == 0:
        misses.append("no control output was unknown before reset, so the start was not four-state")
    bench = [line for line in lines if line.startswith("reset: testbench ")]
    if not bench:
        raise CheckError("the bench ended without a verdict")
    if bench[-1] != "reset: testbench PASS" and not misses:
        misses.append("the bench failed")

    source = "RTL" if args.rtl else "netlist"
    if misses:
        return f"reset: FAIL, {args.level} {source}: " + "; ".join(misses)
    powered = f" and {args.after} after the partition came on" if args.level == "lmp_port" else ""
    return (f"reset: PASS, {args.level} {source}: {len(known)} control outputs known in every cycle from the "
            f"release of reset to {args.after} idle cycles after it{powered} ({before[0]} of {before[1]} unknown "
            f"before reset), valid and ready outputs 0 in reset")


if __name__ == "__main__":
    main()
