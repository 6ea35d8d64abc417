#!/usr/bin/env python3
"""Run the landing checks, the independent ones side by side, and print one line a check."""

import argparse
import os
import subprocess
import sys
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LOGS = os.path.join(ROOT, "build", "ci")

LANE_PLACED = "build/flow/nairn_lane/results/asap7/nairn_lane/base/3_place.odb"
TOP_SYNTH = "build/flow/nairn_lce/results/asap7/nairn_lce/base/1_2_yosys.v"

# Each chain runs its steps in order and stops at the first failure. Chains run in parallel.
CHAINS = {
    "model": [
        ("model unit tests", "python3 -m unittest discover -s tests -p 'test_*.py' -v"),
        ("lane four-state check", "make lane-xcheck"),
        ("top four-state check", "make top-xcheck"),
        ("four-state check fails on a bad input", "make xcheck-bad"),
    ],
    # The top's coverage rides on the lane chain, which is the shorter of the two bench chains.
    "lane bench": [
        ("lane lock, design, bench, coverage, mutants",
         "signoff run signoff/nairn_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_lane"),
        ("top coverage",
         "signoff run signoff/nairn_lce.toml --only coverage -j 3 --out build/signoff/ci_top_coverage"),
    ],
    "top bench": [
        ("top lock, design, bench, mutants",
         "signoff run signoff/nairn_lce.toml --only lock,design,bench,mutants -j 3 --out build/signoff/ci_top"),
    ],
    "lane flow": [
        ("lane flow through placement", "make lane-place"),
        ("lane placement checks in every mode", "make lane-check"),
        ("lane floorplan and scan targets", "make lane-floorplan-check"),
        ("floorplan check fails on a bad input", "make lane-floorplan-check-bad"),
        ("lane early sign-off",
         f"signoff run signoff/nairn_lane.toml --early {LANE_PLACED} --out build/signoff/ci_lane_early"),
    ],
    "top synthesis": [
        ("top synthesis", "make top-synth"),
        ("top early sign-off",
         f"signoff run signoff/nairn_lce.toml --early {TOP_SYNTH} --out build/signoff/ci_top_early"),
    ],
}


def run_chain(name, steps, results, lock):
    for title, command in steps:
        log = os.path.join(LOGS, title.replace(" ", "_").replace(",", "") + ".log")
        start = time.time()
        with open(log, "w") as handle:
            code = subprocess.call(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        with lock:
            results.append((title, code == 0, seconds, log))
            state = "PASS" if code == 0 else "FAIL"
            print(f"{state}  {title}  ({seconds:.0f} s, {os.path.relpath(log, ROOT)})", flush=True)
        if code != 0:
            for rest, _ in steps[steps.index((title, command)) + 1:]:
                with lock:
                    results.append((rest, False, 0.0, ""))
                    print(f"FAIL  {rest}  (not run: an earlier step of its chain failed)", flush=True)
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated chain names")
    args = parser.parse_args()
    chains = CHAINS
    if args.only:
        chains = {name: CHAINS[name] for name in args.only.split(",")}

    os.makedirs(LOGS, exist_ok=True)
    results = []
    lock = threading.Lock()
    threads = [threading.Thread(target=run_chain, args=(name, steps, results, lock)) for name, steps in chains.items()]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    failed = [title for title, ok, _, log in results if not ok]
    for title, ok, _, log in results:
        if not ok and log:
            print(f"\n==== tail of {os.path.relpath(log, ROOT)}")
            with open(log) as handle:
                print("".join(handle.readlines()[-40:]))
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
