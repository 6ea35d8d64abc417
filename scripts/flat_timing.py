#!/usr/bin/env python3
"""Flat timing of nairn_lce with its lanes, one sta session for each corner and mode."""

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "flat_timing.tcl"


def run(corner, mode, out, settings):
    log = out / corner / f"{mode}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, TMPDIR="/tmp", FLAT_CORNER=corner, FLAT_MODE=mode,
               FLAT_REPORTS=str(out / corner / mode), FLAT_THREADS="1", **settings)
    start = time.monotonic()
    with open(log, "w") as stream:
        code = subprocess.call(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)],
                               stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    lines = [line[len("flat: "):].strip() for line in log.read_text().splitlines() if line.startswith("flat: ")]
    passed = code == 0 and lines and lines[-1] == "PASS"
    return corner, mode, code, passed, time.monotonic() - start, lines, log


def summary(corner, mode, code, passed, seconds, lines, log):
    figures = {}
    for line in lines:
        words = line.split()
        if words[0] in ("setup", "hold") and len(words) > 2:
            figures[f"{words[0]} {words[1]}"] = words[2]
        elif words[0] == "port_skew":
            figures["port skew"] = words[2]
        elif words[0] == "unannotated":
            figures["unannotated"] = words[1]
    verdict = "PASS" if passed else f"FAIL (exit {code})"
    if "development" in lines:
        verdict += ", development data"
    print(f"{corner} {mode}: {verdict} in {seconds / 60:.1f} min, log {log.relative_to(ROOT)}")
    for name, value in figures.items():
        print(f"    {name:20s} {value}")
    for line in lines:
        if line.startswith(("FAIL", "error")):
            print(f"    {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--set", nargs="*", default=[], metavar="NAME=VALUE",
                        help="FLAT_* settings passed to every session")
    args = parser.parse_args()

    out = ROOT / args.out
    settings = dict(item.split("=", 1) for item in args.set)
    sessions = [(corner, mode) for corner in args.corners for mode in args.modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run(*session, out, settings), sessions))

    for result in results:
        summary(*result)
    failed = [f"{corner} {mode}" for corner, mode, _, passed, *_ in results if not passed]
    if failed:
        print(f"flat timing fails in {', '.join(failed)}")
        return 1
    print("flat timing passes in every corner and mode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
