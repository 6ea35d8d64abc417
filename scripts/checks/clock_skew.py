#!/usr/bin/env python3
import argparse
import math

import common

CORNERS = ("SS", "TT", "FF")


def arrivals(records, path):
    """{kind: {pin: ps}}, each pin midway between its early and late arrival."""
    found = {"register": {}, "bank": {}, "lane": {}}
    for record in records:
        if record[0] != "arrival":
            continue
        _, kind, pin, early, late = record
        early = common.number(early, path)
        late = common.number(late, path)
        found[kind][pin] = (early + late) / 2 if not (math.isinf(early) or math.isinf(late)) else math.inf
    return found


def spread(times):
    low, high = min(times), max(times)
    return low, sum(times) / len(times), high, high - low


def judge(verdict, paths, wanted):
    corners = {}
    for path in paths:
        records = common.read_records(path)
        fields = common.header(records, path)
        if fields.get("clocks") != "propagated":
            raise common.CheckError(f"{path} was timed with {fields.get('clocks')} clocks; the tree needs propagated ones")
        if fields["mode"] != "func":
            raise common.CheckError(f"{path} is {fields['mode']}, not func")
        corners[fields["corner"]] = (fields, arrivals(records, path))
    missing = [corner for corner in wanted if corner not in corners]
    if missing:
        raise common.CheckError(f"no measurement at {', '.join(missing)}")

    print(f"{'corner':8} {'sinks':>6} {'min':>8} {'mean':>8} {'max':>8} {'spread':>8}  (ps, midway between early and late)")
    for corner in wanted:
        fields, found = corners[corner]
        registers = found["register"]
        if not registers:
            raise common.CheckError(f"no register clock pin at {corner}")

        # A register or bank that the clock does not reach has no insertion.
        unclocked = [pin for kind in ("register", "bank") for pin, time in found[kind].items() if math.isinf(time)]
        verdict.item(not unclocked, f"{fields['level']}/{corner}/reached",
                     f"{len(registers) + len(found['bank']) - len(unclocked)} of "
                     f"{len(registers) + len(found['bank'])} register and bank clock pins"
                     + (f", first unclocked {unclocked[0]}" if unclocked else ""))
        times = [time for time in registers.values() if not math.isinf(time)]
        if not times:
            continue
        low, mean, high, width = spread(times)
        print(f"{corner + ' reg':8} {len(times):6d} {low:8.1f} {mean:8.1f} {high:8.1f} {width:8.1f}")

        # The banks are sinks of the register tree, so they must not widen its skew.
        banks = {pin: time for pin, time in found["bank"].items() if not math.isinf(time)}
        if banks:
            bank_low, bank_mean, bank_high, bank_width = spread(list(banks.values()))
            print(f"{corner + ' bank':8} {len(banks):6d} {bank_low:8.1f} {bank_mean:8.1f} {bank_high:8.1f} {bank_width:8.1f}")
            for pin, time in sorted(banks.items()):
                verdict.item(low <= time <= high, f"{fields['level']}/{corner}/{pin}",
                             f"{time:.1f} ps, {time - mean:+.1f} from the register mean "
                             f"(register window {low:.1f} to {high:.1f})")
        for pin, time in sorted(found["lane"].items()):
            verdict.note(f"{corner} lane clock pin {pin} at {time:.1f} ps, {time - mean:+.1f} from the top's register mean")
        verdict.note(f"{corner} insertion {mean:.1f} ps mean, skew {width:.1f} ps over {len(times)} registers, "
                     f"{fields.get('parasitics', '')}")


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew at the register and bank clock pins of one level, each corner.")
    parser.add_argument("measurements", nargs="+", help="func-mode timing measurements of the level at SS, TT and FF")
    parser.add_argument("--corners", default=",".join(CORNERS))
    args = parser.parse_args()
    common.guarded("clock_skew", lambda verdict: judge(verdict, args.measurements, args.corners.split(",")))


if __name__ == "__main__":
    main()
