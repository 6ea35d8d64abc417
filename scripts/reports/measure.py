#!/usr/bin/env python3
"""Timing at the bank pins and ports of one level, or at the lane pins of the flat chip."""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import common  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
TIMEOUT_S = 3600


def level(args):
    for path in (args.db, args.spef, args.sdc):
        if not os.path.isfile(path):
            raise common.CheckError(f"no file {path}")
    libraries = common.corner_libraries(args.level, args.corner, args.lane_views)
    common.run_openroad(os.path.join(HERE, "level_timing.tcl"), {
        "REPORTS_LEVEL": args.level,
        "REPORTS_CORNER": args.corner,
        "REPORTS_MODE": args.mode,
        "REPORTS_LIBS": " ".join(libraries),
        "REPORTS_DB": os.path.abspath(args.db),
        "REPORTS_SPEF": os.path.abspath(args.spef),
        "REPORTS_SDC": args.sdc,
        "REPORTS_OUT": os.path.abspath(args.out),
    }, args.out + ".log", TIMEOUT_S)


def flat(args):
    # The flat session exits 1 on any timing miss, which is expected here;
    # only an unreadable input (exit 2) or a missing record stops the run.
    environment = dict(os.environ, TMPDIR="/tmp", FLAT_CORNER=args.corner, FLAT_MODE=args.mode,
                       FLAT_REPORTS=os.path.abspath(args.out) + ".reports", FLAT_THREADS="1",
                       REPORTS_OUT=os.path.abspath(args.out))
    with open(args.out + ".log", "w") as handle:
        try:
            code = subprocess.call(["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "flat_pins.tcl")],
                                   cwd=common.ROOT, env=environment, stdout=handle,
                                   stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise common.CheckError(f"sta ran over {TIMEOUT_S} s; see {args.out}.log")
    if code != 0:
        raise common.CheckError(f"sta stopped with exit {code}; see {args.out}.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=("level", "flat"))
    parser.add_argument("--level", choices=("nairn_lane", "nairn_lce"), default="nairn_lane")
    parser.add_argument("--db", help="final database of the level")
    parser.add_argument("--spef", help="sign-off parasitics of the corner")
    parser.add_argument("--corner", choices=("SS", "TT", "FF"), default="SS")
    parser.add_argument("--mode", choices=("func", "shift", "mbist"), default="func")
    parser.add_argument("--lane-views", default=common.LANE_VIEWS)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.sdc = os.path.join("constraints", args.level, f"{args.mode}.sdc")
    if args.what == "level" and not (args.db and args.spef):
        parser.error("a level needs --db and --spef")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        if args.what == "level":
            level(args)
        else:
            flat(args)
        common.read_records(args.out)
    except common.CheckError as error:
        print(f"FAIL  measure/{args.what}  {error}")
        return 1
    print(f"measured {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
