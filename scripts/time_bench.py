#!/usr/bin/env python3
"""Bench run times"""

import argparse
import csv
import os
import re
import subprocess
import sys
import time


def load_average():
    with open("/proc/loadavg") as handle:
        return float(handle.read().split()[0])


def main():
    parser = argparse.ArgumentParser(description="Time each bench run of a sign-off function run, one at a time")
    parser.add_argument("--bench", required=True, help="bench folder of a sign-off run")
    parser.add_argument("--level", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--max-load", type=float, default=1.0,
                        help="refuse to start while the one-minute load average is above this")
    args = parser.parse_args()

    # Take the run commands exactly as sign-off wrote them
    commands = sorted(name for name in os.listdir(args.bench) if re.fullmatch(r"run\..*\.log\.cmd", name))
    if not commands:
        sys.exit(f"TIMING FAIL: no run commands in {args.bench}")

    load = load_average()
    if load > args.max_load:
        sys.exit(f"TIMING FAIL: load average {load:.2f} is above {args.max_load}, so the machine is not idle")

    rows = []
    failed = 0
    for name in commands:
        run = name[len("run."):-len(".log.cmd")]
        with open(os.path.join(args.bench, name)) as handle:
            command = handle.read().strip()
        print(f"Running {run} (load {load_average():.2f})", flush=True)
        start = time.monotonic()
        result = subprocess.run(["bash", "-c", command], capture_output=True, text=True)
        seconds = time.monotonic() - start
        cycles = ""
        for line in result.stdout.splitlines():
            match = re.search(r"\$finish at ([^;\s]+)", line)
            if match:
                cycles = match.group(1)
        passed = result.returncode == 0 and "BENCH PASS" in result.stdout and "BENCH FAIL" not in result.stdout
        if not passed:
            failed += 1
        print(f"{'ok  ' if passed else 'FAIL'}  {run}: {seconds:.2f} s, simulated {cycles}", flush=True)
        rows.append({"level": args.level, "run": run, "seconds": f"{seconds:.2f}", "simulated": cycles,
                     "result": "pass" if passed else "fail"})

    total = sum(float(row["seconds"]) for row in rows)
    print(f"{args.level}: {len(rows)} runs, {total:.2f} s in all")
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    if failed:
        sys.exit(f"TIMING FAIL: {failed} runs failed")
    print("TIMING PASS")


if __name__ == "__main__":
    main()
