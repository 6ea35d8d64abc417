#!/usr/bin/env python3
import argparse
import math

import common

LIMIT_PS = 60.0
SHOWN = 20


def judge(verdict, path, limit):
    records = common.read_records(path)
    fields = common.header(records, path)
    if fields["mode"] != "func" or fields["corner"] != "SS":
        raise common.CheckError(f"{path} is {fields['mode']} at {fields['corner']}, not func at SS")
    verdict.note(f"{fields['level']}, func at SS, {fields.get('parasitics')}, {fields.get('clocks')} clocks")

    # Pins that case analysis holds (write masks tied high) carry no path.
    worst = {}
    short = []
    held = 0
    checked = 0
    for record in records:
        if record[0] != "bank_pin":
            continue
        _, pin, direction, slack, value = record
        if value in ("0", "1"):
            held += 1
            continue
        checked += 1
        slack = common.number(slack, path)
        bank = pin.rsplit("/", 1)[0]
        side = "in" if direction == "input" else "out"
        if math.isinf(slack):
            verdict.item(False, f"{side}/{pin}", "no constrained path")
            continue
        if slack < limit:
            short.append((slack, pin))
        if (bank, side) not in worst or slack < worst[(bank, side)][0]:
            worst[(bank, side)] = (slack, pin)

    if not checked:
        raise common.CheckError(f"{path} lists no bank pin")
    for (bank, side), (slack, pin) in sorted(worst.items()):
        verdict.item(slack >= limit, f"{side}/{bank}", f"worst {slack:.1f} ps at {pin.rsplit('/', 1)[1]}")
    for slack, pin in sorted(short)[:SHOWN]:
        verdict.note(f"{pin} {slack:.1f} ps")
    if len(short) > SHOWN:
        verdict.note(f"{len(short) - SHOWN} more bank pins under {limit:.0f} ps")
    for side, word in (("in", "into"), ("out", "out of")):
        slacks = [slack for (bank, each), (slack, pin) in worst.items() if each == side]
        if not slacks:
            raise common.CheckError(f"{path} has no timed path {word} the banks")
        verdict.note(f"worst {word} the banks {min(slacks):.1f} ps")
    banks = len({bank for bank, side in worst})
    verdict.note(f"{checked} bank pins checked on {banks} banks, {held} held constant by case analysis")


def main():
    parser = argparse.ArgumentParser(description="Setup slack of every functional path into and out of the banks, func mode at SS.")
    parser.add_argument("measurement", help="timing measurement of the level, func at SS")
    parser.add_argument("--limit", type=float, default=LIMIT_PS)
    args = parser.parse_args()
    common.guarded("sram_slack", lambda verdict: judge(verdict, args.measurement, args.limit))


if __name__ == "__main__":
    main()
