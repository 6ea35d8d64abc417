#!/usr/bin/env python3
"""Judge the idle-power ratio of the standard cells from two sign-off power runs."""

import argparse
import json
import sys

LIMIT_PCT = 14.0


def cell_power(path):
    """Standard-cell power of one run: total power less the macros', in mW."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  idle_power/input  cannot read {path}: {error}")
    figures = report.get("figures", {})
    check = report.get("checks", {}).get("power")
    if check is None or check.get("status") != "pass":
        sys.exit(f"FAIL  idle_power/input  {path}: the power check did not pass")
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        sys.exit(f"FAIL  idle_power/input  {path}: no power_mw or macro_power_mw figure")
    return figures["power_mw"] - figures["macro_power_mw"], figures.get("workload_ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--load", required=True, help="report.json of the run over the sustained workload")
    parser.add_argument("--idle", required=True, help="report.json of the run over the idle window")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    load, load_ns = cell_power(args.load)
    idle, idle_ns = cell_power(args.idle)
    if load <= 0.0:
        sys.exit(f"FAIL  idle_power/{args.level}  full-load cell power {load:.3f} mW is not positive")
    ratio = 100.0 * idle / load
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  idle_power/{args.level}  {ratio:.2f}% ({idle:.3f} mW idle over {idle_ns} ns, "
          f"{load:.3f} mW at full load over {load_ns} ns, standard cells only; at most {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
