#!/usr/bin/env python3
"""Bench runs against one-line faults of the RTL.

Each row of a case file names a line of an RTL file, its text as it stands and
the faulty text. The script builds the bench with Verilator once on the RTL as
it stands and once for each fault, each in a folder of its own under --out,
and runs the row's bench run on each build. The RTL as it stands must pass;
a fault is caught when its run prints BENCH FAIL or ends without BENCH PASS.
The script exits 1 when the unchanged RTL fails, when a fault is not caught,
or when a row's line no longer holds its stated text.
"""

import argparse
import concurrent.futures
import csv
import os
import shutil
import subprocess
import sys

# The bench as scripts/replay.sh builds it
BENCH_FILES = ["tb/lmp_tb_cells.v", "rtl/macros/*.v", "rtl/*.sv", "tb/lmp_tb_pkg.sv", "tb/lmp_tb_ring.sv",
               "tb/lmp_tb_peer.sv", "tb/lmp_port_tb.sv"]
VERILATOR = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-TIMESCALEMOD", "-Wno-INITIALDLY", "-Wno-ZERODLY", "--top-module", "lmp_port_tb", "-Mdir", "obj"]
PERIOD = "+period_ns=1.111"


class CaseError(Exception):
    pass


def read_cases(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise CaseError(f"{path} has no rows")
    for row in rows:
        for key in ("name", "file", "line", "old", "new", "run"):
            if not row.get(key):
                raise CaseError(f"{path}: row {row} has no {key}")
        if row["old"] == row["new"]:
            raise CaseError(f"{path}: row {row['name']} changes nothing")
    return rows


def prepare(folder, row):
    """Copy the RTL and the bench into folder and apply the row's change, if any."""
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for part in ("rtl", "tb"):
        shutil.copytree(part, os.path.join(folder, part))
    if row is None:
        return
    path = os.path.join(folder, row["file"])
    if not os.path.isfile(path):
        raise CaseError(f"{row['name']}: {row['file']} is not in rtl/ or tb/")
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index] != row["old"]:
        found = lines[index] if index < len(lines) else "(past the end)"
        raise CaseError(f"{row['name']}: {row['file']} line {row['line']} reads {found!r}, not the stated text")
    lines[index] = row["new"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def build_and_run(folder, run, timeout):
    """Build the bench in folder and run it; return (built, passed, first failure line)."""
    command = VERILATOR + BENCH_FILES
    with open(os.path.join(folder, "build.log"), "w") as log:
        built = subprocess.run(" ".join(command), shell=True, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                               timeout=timeout)
    if built.returncode != 0:
        return False, False, "Verilator build failed, see build.log"
    words = run.split()
    with open(os.path.join(folder, "run.log"), "w") as log:
        try:
            subprocess.run([os.path.join("obj", "Vlmp_port_tb"), f"+test={words[0]}"] + words[1:] + [PERIOD],
                           cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            return True, False, "the run took over 600 s"
    with open(os.path.join(folder, "run.log")) as log:
        text = log.read().splitlines()
    failures = [line for line in text if line.startswith("BENCH FAIL")]
    passed = not failures and any(line.startswith("BENCH PASS") for line in text)
    first = failures[0] if failures else ("no BENCH PASS" if not passed else "")
    return True, passed, first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", help="CSV file: name, file, line, old, new, run")
    parser.add_argument("--out", required=True)
    parser.add_argument("-j", "--jobs", type=int, default=4, help="builds at once, two threads each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one build")
    args = parser.parse_args()
    try:
        rows = read_cases(args.cases)
        runs = sorted({row["run"] for row in rows})
        jobs = {}
        for run in runs:
            folder = os.path.join(args.out, "unchanged_" + run.split()[0])
            prepare(folder, None)
            jobs[("unchanged", run)] = folder
        for row in rows:
            folder = os.path.join(args.out, row["name"])
            prepare(folder, row)
            jobs[(row["name"], row["run"])] = folder
    except (CaseError, OSError, ValueError) as error:
        print(f"bench_mutants: FAIL: {error}", flush=True)
        sys.exit(1)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(build_and_run, folder, key[1], args.timeout): key for key, folder in jobs.items()}
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            try:
                results[key] = future.result()
            except (subprocess.TimeoutExpired, OSError) as error:
                results[key] = (False, False, str(error))

    status = 0
    for run in runs:
        built, passed, first = results[("unchanged", run)]
        print(f"bench_mutants: unchanged RTL, run {run}: {'pass' if passed else 'FAIL: ' + first}")
        if not passed:
            status = 1
    caught = 0
    for row in rows:
        built, passed, first = results[(row["name"], row["run"])]
        if not built:
            print(f"bench_mutants: {row['name']}: FAIL: {first}")
            status = 1
        elif passed:
            print(f"bench_mutants: {row['name']}: FAIL: run {row['run']} passes, the fault survives")
            status = 1
        else:
            caught += 1
            print(f"bench_mutants: {row['name']}: caught by run {row['run']}: {first}")
    print(f"bench_mutants: {'PASS' if status == 0 else 'FAIL'}, {caught} of {len(rows)} faults caught", flush=True)
    sys.exit(status)


if __name__ == "__main__":
    main()
