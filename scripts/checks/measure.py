#!/usr/bin/env python3
import argparse
import os
import sys

import common

TIMEOUT_S = 3600


def measure_timing(args):
    sdc = args.sdc or os.path.join("constraints", args.level, f"{args.mode}.sdc")
    for path in (args.db or args.netlist, args.spef, os.path.join(common.ROOT, sdc)):
        if path and not os.path.isfile(path):
            raise common.CheckError(f"no file {path}")
    if args.netlist and not args.spef:
        raise common.CheckError("a netlist needs its SPEF, since it has no placement to estimate from")
    libraries = common.corner_libraries(args.level, args.corner, args.lane_views)
    common.run_openroad(os.path.join(common.ROOT, "flow", "checks", "timing.tcl"), {
        "CHECK_LEVEL": args.level,
        "CHECK_CORNER": args.corner,
        "CHECK_MODE": args.mode,
        "CHECK_LIBS": " ".join(libraries),
        "CHECK_DB": os.path.abspath(args.db) if args.db else "",
        "CHECK_NETLIST": os.path.abspath(args.netlist) if args.netlist else "",
        "CHECK_SPEF": os.path.abspath(args.spef) if args.spef else "",
        "CHECK_RC": args.rc,
        "CHECK_SDC": sdc,
        "CHECK_OUT": os.path.abspath(args.out),
        "CHECK_IDEAL": "1" if args.ideal_clocks else "0",
    }, args.out + ".log", args.timeout)


def measure_cells(args):
    if not os.path.isfile(args.db):
        raise common.CheckError(f"no file {args.db}")
    common.run_openroad(os.path.join(common.ROOT, "flow", "checks", "cells.tcl"), {
        "CHECK_DB": os.path.abspath(args.db),
        "CHECK_OUT": os.path.abspath(args.out),
    }, args.out + ".log", args.timeout)


def main():
    parser = argparse.ArgumentParser(description="Measure one level in one openroad session: timing at a corner and mode, or cells and outline.")
    parser.add_argument("what", choices=("timing", "cells"))
    parser.add_argument("--level", choices=("nairn_lane", "nairn_lce"), required=True)
    parser.add_argument("--db", help="layout database (.odb)")
    parser.add_argument("--netlist", help="final netlist, instead of the database, for timing")
    parser.add_argument("--spef", help="parasitics of this corner; without it they are estimated")
    parser.add_argument("--corner", choices=sorted(common.CORNER_VIEW), default="SS")
    parser.add_argument("--mode", choices=("func", "shift", "mbist"), default="func")
    parser.add_argument("--sdc", help="constraints, relative to the root (default: the level's mode file)")
    parser.add_argument("--rc", default=os.path.join(common.FLOW_HOME, "platforms", "asap7", "setRC.tcl"),
                        help="layer RC for estimated parasitics")
    parser.add_argument("--ideal-clocks", action="store_true", help="for a database without a clock tree")
    parser.add_argument("--lane-views", default=common.LANE_VIEWS)
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.db) == bool(args.netlist) and args.what == "timing":
        parser.error("give exactly one of --db and --netlist")
    if args.what == "cells" and not args.db:
        parser.error("cells need --db")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        if args.what == "timing":
            measure_timing(args)
        else:
            measure_cells(args)
        common.read_records(args.out)
    except common.CheckError as error:
        print(f"FAIL  measure/{args.level}/{args.what}  {error}")
        sys.exit(1)
    print(f"measured {args.out}")


if __name__ == "__main__":
    main()
