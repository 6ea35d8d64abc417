#!/usr/bin/env python3
import argparse
import math

import common

# ASAP7 clock pins at the typical corner, where the SDC sets no clock-path limit.
DEFAULT_LIMIT_PS = 60.0
DEFAULT_CORNER = "TT"
SHOWN = 20


def judge(verdict, paths, corners, modes):
    seen = set()
    for path in paths:
        records = common.read_records(path)
        fields = common.header(records, path)
        if fields.get("clocks") != "propagated":
            raise common.CheckError(f"{path} was timed with {fields.get('clocks')} clocks; the tree needs propagated ones")
        level, corner, mode = fields["level"], fields["corner"], fields["mode"]
        seen.add((corner, mode))
        limit = fields.get("clock_path_limit")
        if limit is None:
            raise common.CheckError(f"{path} does not say whether the SDC limits clock-path slew")
        slews = []
        for record in records:
            if record[0] == "slew":
                slews.append((common.number(record[3], path), record[1], record[2]))
        counted = next((int(record[1]) for record in records if record[0] == "slew_pins"), None)
        if not slews or counted != len(slews):
            raise common.CheckError(f"{path} lists {len(slews)} clock pins against {counted} counted")
        if any(math.isinf(slew) for slew, pin, cell in slews):
            raise common.CheckError(f"{path} has a clock pin without a slew")

        if limit == "none":
            verdict.note(f"{level} {mode}: the SDC sets no set_max_transition -clock_path limit")
            bar = DEFAULT_LIMIT_PS if corner == DEFAULT_CORNER else None
        else:
            bar = common.number(limit, path)
        worst, pin, cell = max(slews)
        name = f"{level}/{corner}/{mode}"
        if bar is None:
            verdict.note(f"{name}: worst {worst:.1f} ps at {pin} ({cell}) over {len(slews)} pins, no limit at {corner}")
            continue
        over = sorted((item for item in slews if item[0] > bar), reverse=True)
        for slew, each, kind in over[:SHOWN]:
            verdict.item(False, f"{name}/{each}", f"{slew:.1f} ps ({kind}, at most {bar:g})")
        if len(over) > SHOWN:
            verdict.note(f"{name}: {len(over) - SHOWN} more pins over {bar:g} ps")
        verdict.item(not over, name, f"worst {worst:.1f} ps at {pin} ({cell}), {len(over)} of {len(slews)} "
                                     f"clock-tree pins over {bar:g} ps, {fields.get('parasitics', '')}")

    missing = [f"{corner} {mode}" for corner in corners for mode in modes if (corner, mode) not in seen]
    if missing:
        raise common.CheckError(f"no measurement for {', '.join(missing)}")


def main():
    parser = argparse.ArgumentParser(description="Slew at every pin of the clock tree, at each corner and mode.")
    parser.add_argument("measurements", nargs="+", help="timing measurements of one level, every corner and mode")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--modes", default="func,shift,mbist")
    args = parser.parse_args()
    common.guarded("clock_slew", lambda verdict: judge(verdict, args.measurements, args.corners.split(","),
                                                       args.modes.split(",")))


if __name__ == "__main__":
    main()
