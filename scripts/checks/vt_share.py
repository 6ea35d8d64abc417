#!/usr/bin/env python3
import argparse

import common

LIMIT_PCT = 28.0
LANES = 4

# Physical-only cells carry no logic and are left out of the count.
EXCLUDED_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")
EXCLUDED_NAMES = ("TAPCELL", "FILLER", "DECAP")
SUFFIXES = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"), ("_SRAM", "SRAM"))


def voltage_class(master):
    for suffix, name in SUFFIXES:
        if master.endswith(suffix):
            return name
    return None


def count(path):
    records = common.read_records(path)
    level = next((record[1] for record in records if record[0] == "level"), None)
    if level is None:
        raise common.CheckError(f"{path} names no level")
    totals = {"SLVT": 0, "LVT": 0, "RVT": 0, "SRAM": 0}
    excluded = 0
    for record in records:
        if record[0] != "cell":
            continue
        _, master, kind, number, _ = record
        number = int(number)
        if kind in EXCLUDED_TYPES or master.upper().startswith(EXCLUDED_NAMES):
            excluded += number
            continue
        name = voltage_class(master)
        if name is None:
            raise common.CheckError(f"{path}: {master} has no threshold suffix")
        totals[name] += number
    if not sum(totals.values()):
        raise common.CheckError(f"{path} lists no standard cell")
    return level, totals, excluded


def share(totals):
    return 100.0 * totals["SLVT"] / sum(totals.values())


def judge(verdict, paths, lanes, limit):
    chip = {"SLVT": 0, "LVT": 0, "RVT": 0, "SRAM": 0}
    seen = set()
    for path in paths:
        level, totals, excluded = count(path)
        copies = lanes if level == common.LANE else 1
        seen.add(level)
        cells = sum(totals.values())
        verdict.item(share(totals) <= limit, level,
                     f"{share(totals):.1f}% SLVT ({totals['SLVT']} of {cells} cells, "
                     f"LVT {totals['LVT']}, RVT {totals['RVT']}; {excluded} taps, fillers and decaps left out)")
        for name in chip:
            chip[name] += copies * totals[name]
    if seen == {common.LANE, "nairn_lce"}:
        verdict.item(share(chip) <= limit, "chip",
                     f"{share(chip):.1f}% SLVT ({chip['SLVT']} of {sum(chip.values())} cells, {lanes} lanes and the top)")
    elif len(paths) > 1:
        raise common.CheckError(f"the chip needs one lane and one top count, got {sorted(seen)}")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells, per level and for the chip.")
    parser.add_argument("cells", nargs="+", help="cell counts of a level; the lane's and the top's for the chip")
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()
    common.guarded("slvt_share", lambda verdict: judge(verdict, args.cells, args.lanes, args.limit))


if __name__ == "__main__":
    main()
