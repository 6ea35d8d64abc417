#!/usr/bin/env python3
"""Write the generated tables of the reports and port budget notes from the sign-off outputs."""

import argparse
import json
import math
import os
import re
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts", "checks"))
import utilization as utilization_check  # noqa: E402
import vt_share  # noqa: E402

SCRIPT = "scripts/reports/tables.py"
LANES = 4
IDLE_LIMIT_PCT = 14.0
SLVT_LIMIT_PCT = 28.0
UTILIZATION_LIMIT_PCT = 54.0
IR_TOTAL_PCT = 2.5
SRAM_LIMIT_PS = 60.0
BUDGET_SKEW_PS = 47.0
CORNERS = ("SS", "TT", "FF")
VIEW_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}
LEVELS = ("nairn_lane", "nairn_lce")
SAME_PS = 0.05

# Bank pin groups by pin name; the write masks are tied high and carry no path.
BANK_GROUPS = (("raddr_in", "address"), ("waddr_in", "address"), ("wdata_in", "data in"),
               ("wen_in", "write enable"), ("ren_in", "read enable"), ("rdata_out", "data out"))
GROUP_ORDER = ("address", "data in", "write enable", "read enable", "data out")
HELD_PINS = ("wmask_in",)

# Lane port groups by direction and name, with the part of the top on the far side.
PORT_GROUPS = (
    ("``wr_valid``, ``wr_data``, ``wr_last``, ``wr_addr``, ``wr_tag``", "input",
     r"wr_(valid|data|last|addr|tag)",
     "the lane's write queue in the strip above it: head beat select and the wire down to the lane"),
    ("``cmp_ready``, ``rd_ready``", "input", r"(cmp|rd)_ready",
     "flops of the completion merge and of the read return at the strip centre, and the wire along the strip"),
    ("``cfg_enable``, ``cfg_gate_force``", "input", r"cfg_.*",
     "setting registers at the west end of the strip"),
    ("``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_pattern``, ``bist_check``, ``bist_clear``", "input",
     r"bist_(wen|ren|addr|pattern|check|clear)",
     "bus registers of the MBIST controller at the west end"),
    ("``rst_n``", "input", r"rst_n", "the top's core reset synchronizer at the west end"),
    ("``test_mode``, ``scan_en``, ``mbist_mode``", "input", r"test_mode|scan_en|mbist_mode",
     "die pins on the west edge, held constant in func"),
    ("``scan_in``", "input", r"scan_in", "die pins on the west edge, setup cut outside shift"),
    ("``dram_rd_valid``, ``dram_rd_data``, ``dram_rd_enc``, ``dram_rd_size``, ``dram_rd_tag``, "
     "``dram_rd_last``, ``dram_wr_ready``", "input", r"dram_rd_.*|dram_wr_ready",
     "die pin on the south edge under the lane pin, with its input buffer"),
    ("``wr_ready``, ``cmp_valid``", "output", r"wr_ready|cmp_valid",
     "write queue room and the host ready at the strip centre, or the completion merge's holding registers"),
    ("``rd_valid``", "output", r"rd_valid",
     "grant logic and output stage of the read return at the strip centre"),
    ("``rd_data``, ``rd_last``, ``rd_tag``, ``rd_err``", "output", r"rd_(data|last|tag|err)",
     "assembly registers of the read return beside the merge banks (``rd_last`` is left open)"),
    ("``cmp_tag``", "output", r"cmp_tag", "holding registers of the completion merge"),
    ("``stat_busy``, ``stat_wr_done``, ``stat_wr_size``", "output", r"stat_.*",
     "wake, status and counter registers"),
    ("``bist_fail``", "output", r"bist_fail", "fail register of the MBIST controller at the west end"),
    ("``scan_out``", "output", r"scan_out", "die pins on the west edge, cut at the top outside shift"),
    ("``dram_wr_valid``, ``dram_wr_data``, ``dram_wr_enc``, ``dram_wr_size``, ``dram_wr_last``, "
     "``dram_wr_addr``, ``dram_rd_ready``", "output", r"dram_wr_.*|dram_rd_ready",
     "die pin on the south edge under the lane pin, with its output buffer"),
)


# Record kinds of the sign-off timing facts; any other kind is a line we cannot read.
TSV_KINDS = {"sdc", "call", "cell", "cell_arc", "clock", "loaded", "macro_pin", "nearest", "origin", "port",
             "reference", "register", "sink", "slack", "width", "worst"}
FLAT_WORDS = {"session", "cells", "step", "unannotated", "sdc", "setup", "hold", "boundary_loads",
              "inter_clock_uncertainty", "unclocked_registers", "mean_arrival", "reference",
              "lane_mean", "port_skew", "FAIL", "PASS"}


class InputError(Exception):
    """An input that is missing or has a line that cannot be read."""


# READERS

def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    return path


def number(text, where):
    if text in ("INF", "inf"):
        return math.inf
    if text in ("-INF", "-inf"):
        return -math.inf
    try:
        return float(text)
    except ValueError:
        raise InputError(f"cannot parse {text!r} as a number in {where}")


def read_json(path):
    try:
        with open(need(path)) as handle:
            return json.load(handle)
    except ValueError as error:
        raise InputError(f"cannot parse {path}: {error}")


def read_records(path, kinds):
    """Space-separated records closed by 'end'; every kind must be known."""
    records = []
    lines = open(need(path)).read().splitlines()
    if not lines or lines[-1].strip() != "end":
        raise InputError(f"{path} is incomplete (no closing 'end' line)")
    for count, line in enumerate(lines[:-1], 1):
        words = line.split()
        if not words:
            continue
        if words[0] not in kinds or len(words) < kinds[words[0]]:
            raise InputError(f"cannot parse line {count} of {path}: {line[:80]!r}")
        records.append(words)
    return records


def read_tsv(path):
    records = []
    lines = open(need(path)).read().splitlines()
    if not lines or lines[-1] != "end":
        raise InputError(f"{path} is incomplete (no closing 'end' line)")
    for count, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] not in TSV_KINDS:
            raise InputError(f"cannot parse line {count} of {path}: {line[:80]!r}")
        records.append(fields)
    return records


def read_flat_log(path):
    """The 'flat:' lines of a flat timing session; a session that could not run is no input."""
    found = []
    for count, line in enumerate(open(need(path)).read().splitlines(), 1):
        if not line.startswith("flat: "):
            continue
        words = line[len("flat: "):].split()
        if not words or words[0] not in FLAT_WORDS:
            raise InputError(f"cannot parse line {count} of {path}: {line[:80]!r}")
        found.append(words)
    if not found or found[-1][0] not in ("FAIL", "PASS"):
        raise InputError(f"{path} has no verdict, so the session did not finish")
    return found


def header(records, path, **wanted):
    fields = {record[0]: " ".join(record[1:]) for record in records
              if record[0] in ("level", "corner", "mode", "database", "parasitics")}
    for key, value in wanted.items():
        if fields.get(key) != value:
            raise InputError(f"{path} is {key} {fields.get(key)}, not {value}")
    return fields


def report_checks(report, path):
    checks = report.get("checks")
    if not isinstance(checks, dict):
        raise InputError(f"{path} has no checks")
    return checks


def final_database(level):
    config = os.path.join("signoff", f"{level}.toml")
    try:
        with open(config, "rb") as handle:
            return tomllib.load(handle)["files"]["odb"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{config} gives no final database: {error}")


def odb_hash(report, level, path):
    key = final_database(level)
    value = report.get("inputs", {}).get(key)
    if not value:
        raise InputError(f"{path} names no {key}")
    return value


# FORMATTING

def ps(value):
    if math.isinf(value):
        return "no path"
    return f"{value:+.1f}"


def list_table(title, head, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [head] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines)


# IDLE POWER

def cell_power(path, level):
    report = read_json(path)
    check = report_checks(report, path).get("power")
    if not check or check.get("status") != "pass":
        raise InputError(f"{path}: the power check did not pass")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path} has no {key} figure")
    window = None
    for note in check.get("notes", []):
        match = re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    if window is None:
        raise InputError(f"{path} gives no activity window")
    return figures["power_mw"] - figures["macro_power_mw"], window, odb_hash(report, level, path)


def idle_power_table(args):
    rows = []
    levels = {}
    for level, run in (("nairn_lane", args.lane_run), ("nairn_lce", args.top_run)):
        main = os.path.join(args.signoff, level, "report.json")
        expected = odb_hash(read_json(main), level, main)
        load, load_window, load_hash = cell_power(os.path.join(args.signoff, f"{level}_load", "report.json"), level)
        idle, idle_window, idle_hash = cell_power(os.path.join(args.signoff, f"{level}_idle", "report.json"), level)
        if load_hash != expected or idle_hash != expected:
            raise InputError(f"the power windows of {level} are not of the layout of its sign-off run")
        if load <= 0.0:
            raise InputError(f"{level}: full-load cell power {load:.3f} mW is not positive")
        levels[level] = (idle, load)
        rows.append([f"``{level}``", f"{load_window[0]:.0f} to {load_window[1]:.0f}",
                     f"{idle_window[0]:.0f} to {idle_window[1]:.0f}", f"{load:.2f}", f"{idle:.2f}",
                     f"{100.0 * idle / load:.2f}%", run])
    idle = LANES * levels["nairn_lane"][0] + levels["nairn_lce"][0]
    load = LANES * levels["nairn_lane"][1] + levels["nairn_lce"][1]
    rows.append(["chip (four lanes and the top)", "", "", f"{load:.2f}", f"{idle:.2f}",
                 f"{100.0 * idle / load:.2f}%", f"{args.lane_run}, {args.top_run}"])
    return list_table("Standard-cell power at TT, sustained workload and idle stretch (generated)",
                      ["level", "load window (ns)", "idle window (ns)", "full load (mW)", "idle (mW)",
                       f"idle share (at most {IDLE_LIMIT_PCT:.0f}%)", "run"], rows)


# BANK PINS

BANK_KINDS = {"level": 2, "corner": 2, "mode": 2, "database": 2, "parasitics": 2, "worst": 3,
              "bank_pin": 6, "port": 5}


def bank_group(pin, path):
    name = re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[1])
    for prefix, group in BANK_GROUPS:
        if name == prefix:
            return group
    if name in HELD_PINS:
        return None
    raise InputError(f"{path}: bank pin {pin} belongs to no pin group")


def measured_level(args, level, corner):
    path = os.path.join(args.measure, f"{level}_{corner}_func.txt")
    records = read_records(path, BANK_KINDS)
    header(records, path, level=level, corner=corner, mode="func")
    banks = {}
    ports = {}
    for record in records:
        if record[0] == "bank_pin":
            _, pin, direction, setup, hold, held = record[:6]
            setup, hold = number(setup, path), number(hold, path)
            group = bank_group(pin, path)
            if group is None:
                if held not in ("0", "1"):
                    raise InputError(f"{path}: {pin} is not held by case analysis")
                continue
            macro = pin.rsplit("/", 1)[0]
            entry = banks.setdefault(macro, {}).setdefault(group, [math.inf, math.inf])
            entry[0] = min(entry[0], setup)
            entry[1] = min(entry[1], hold)
            banks[macro].setdefault("pins", {})[pin] = (setup, hold)
        elif record[0] == "port":
            _, name, direction, setup, hold = record[:5]
            ports[name] = (direction, number(setup, path), number(hold, path))
    if not banks:
        raise InputError(f"{path} lists no bank pin")
    return banks, ports


def same(first, second):
    return (math.isinf(first) and math.isinf(second)) or abs(first - second) <= SAME_PS


def signoff_facts(args, level, corner, mode="func"):
    """Endpoint slacks (ps) and port budgets (minimum and maximum, ps) of a sign-off timing session."""
    path = os.path.join(args.signoff, level, "timing", mode, corner, "sta.tsv")
    endpoints = {}
    budgets = {}
    clock = {}
    held = set()
    for fields in read_tsv(path):
        if fields[0] == "slack":
            if len(fields) < 7:
                raise InputError(f"cannot parse a slack line of {path}")
            side = "setup" if fields[1] == "max" else "hold"
            endpoints[(fields[5], side)] = 1000.0 * number(fields[4], path)
        elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            side = 1 if "-max" in fields else 0 if "-min" in fields else None
            if side is None:
                raise InputError(f"{path}: a port delay without -min or -max")
            budgets.setdefault(fields[-1].split(":", 1)[1], [None, None])[side] = 1000.0 * number(fields[2], path)
        elif fields[0] == "sdc" and fields[1] == "set_case_analysis":
            held.update(name.split(":", 1)[1] for name in fields[3:] if name.startswith("ports:"))
        elif fields[0] == "sdc" and fields[1] == "create_clock":
            clock["period"] = 1000.0 * number(fields[fields.index("-period") + 1], path)
        elif fields[0] == "sdc" and fields[1] == "set_clock_uncertainty" and fields[2] == "-setup":
            clock["setup_uncertainty"] = 1000.0 * number(fields[3], path)
    return endpoints, budgets, clock, held, path


def cross_check_banks(args, level, banks):
    """The measurement must agree with sign-off and with the own check at every bank pin."""
    endpoints, _, _, _, path = signoff_facts(args, level, "SS")
    compared = 0
    for macro, groups in banks.items():
        for pin, (setup, hold) in groups["pins"].items():
            for side, value in (("setup", setup), ("hold", hold)):
                if (pin, side) in endpoints:
                    compared += 1
                    if not same(endpoints[(pin, side)], value):
                        raise InputError(f"{pin} {side} is {value:.3f} ps in the measurement and "
                                         f"{endpoints[(pin, side)]:.3f} ps in {path}; measure again")
    if not compared:
        raise InputError(f"{path} shares no bank pin with the measurement")
    own = os.path.join(args.checks, level, "SS_func.txt")
    checked = 0
    for record in read_records(own, {"level": 2, "corner": 2, "mode": 2, "parasitics": 2, "clocks": 2,
                                     "clock_path_limit": 2, "slew": 4, "slew_pins": 2, "arrival": 5,
                                     "bank_pin": 5}):
        if record[0] != "bank_pin":
            continue
        macro = record[1].rsplit("/", 1)[0]
        if record[1] in banks.get(macro, {}).get("pins", {}):
            checked += 1
            if not same(banks[macro]["pins"][record[1]][0], number(record[3], own)):
                raise InputError(f"{record[1]} setup differs between the measurement and {own}")
    if not checked:
        raise InputError(f"{own} shares no bank pin with the measurement")
    return compared + checked


def chip_macros(args):
    """(instance, MBIST_FAIL bit, groups, source) for all 24 macros."""
    lane, _ = measured_level(args, "nairn_lane", "SS")
    top, _ = measured_level(args, "nairn_lce", "SS")
    cross_check_banks(args, "nairn_lane", lane)
    cross_check_banks(args, "nairn_lce", top)
    macros = []
    for k in range(LANES):
        for j in range(4):
            name = f"u_line_buffer.u_bank{j}.u_macro"
            if name not in lane:
                raise InputError(f"the lane measurement has no {name}")
            macros.append((f"``u_lane{k}/u_line_buffer/u_bank{j}``", 4 * k + j, lane[name], args.lane_run))
    for j in range(8):
        name = f"u_merge_buffer.u_bank{j}.u_macro"
        if name not in top:
            raise InputError(f"the top measurement has no {name}")
        macros.append((f"``u_merge_buffer/u_bank{j}``", 16 + j, top[name], args.top_run))
    if len(lane) != 4 or len(top) != 8:
        raise InputError(f"expected 4 lane and 8 top banks, found {len(lane)} and {len(top)}")
    return macros


def bank_table(args, side):
    index = 0 if side == "setup" else 1
    rows = []
    for name, bit, groups, run in chip_macros(args):
        missing = [group for group in GROUP_ORDER if group not in groups]
        if missing:
            raise InputError(f"{name} has no timed pin in {', '.join(missing)}")
        rows.append([name, str(bit)] + [ps(groups[group][index]) for group in GROUP_ORDER] + [run])
    target = f", target at least {SRAM_LIMIT_PS:.0f}" if side == "setup" else ""
    return list_table(f"{side.capitalize()} slack at SS in ps{target}, func mode, worst pin of each group "
                      "(estimates, generated)",
                      ["macro", "``MBIST_FAIL`` bit"] + list(GROUP_ORDER) + ["run"], rows)


def bank_hold_ff_table(args):
    rows = []
    for level, run in (("nairn_lane", args.lane_run), ("nairn_lce", args.top_run)):
        banks, _ = measured_level(args, level, "FF")
        worst = {}
        for groups in banks.values():
            for group in GROUP_ORDER:
                if group in groups:
                    worst[group] = min(worst.get(group, math.inf), groups[group][1])
        rows.append([f"``{level}`` ({len(banks)} banks)"] + [ps(worst.get(group, math.inf)) for group in GROUP_ORDER]
                    + [run])
    return list_table("Worst hold slack at FF in ps, func mode (estimates, generated)",
                      ["level"] + list(GROUP_ORDER) + ["run"], rows)


# STATIC IR DROP

def ir_table(args):
    drops = {}
    for level in LEVELS:
        path = os.path.join(args.signoff, level, "report.json")
        check = report_checks(read_json(path), path).get("ir")
        if not check:
            raise InputError(f"{path} has no ir check")
        for item in check.get("items", []):
            if not item.get("name", "").startswith("drop/"):
                continue
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item.get("text", ""))
            if not match:
                raise InputError(f"cannot parse the {item['name']} item of {path}: {item.get('text')!r}")
            rail = item["name"].split("/", 1)[1]
            drops[(level, rail)] = (float(match.group(1)), float(match.group(2)), float(match.group(3)),
                                    match.group(4))
    rows = []
    for rail in ("VDD", "VSS"):
        for level in LEVELS:
            if (level, rail) not in drops:
                raise InputError(f"no {rail} drop for {level}")
        lane, top = drops[("nairn_lane", rail)], drops[("nairn_lce", rail)]
        total = lane[0] + top[0]
        rows.append([rail, f"{lane[0]:.2f}% ({lane[2]:.1f} mV, limit {lane[1]:g}%)",
                     f"{top[0]:.2f}% ({top[2]:.1f} mV, limit {top[1]:g}%) at ``{top[3]}``",
                     f"{total:.2f}%", f"{IR_TOTAL_PCT - total:+.2f}%"])
    return list_table(f"Static IR drop, runs {args.lane_run} and {args.top_run} (estimates, generated)",
                      ["rail", "lane", "top", "sum", f"against {IR_TOTAL_PCT}%"], rows)


# CELLS AND AREA

CELL_KINDS = {"level": 2, "core": 5, "rows": 3, "macro": 8, "cell": 5}


def cells_path(args, level):
    """The own check's cell count of a level, read once strictly before the check's own reader."""
    path = os.path.join(args.checks, level, "cells.txt")
    for record in read_records(path, CELL_KINDS):
        if record[0] == "cell":
            number(record[3], path)
            number(record[4], path)
    return path


def vt_table(args):
    rows = []
    chip = {"SLVT": 0, "LVT": 0, "RVT": 0, "SRAM": 0}
    for level, run in (("nairn_lane", args.lane_run), ("nairn_lce", args.top_run)):
        try:
            found, totals, _ = vt_share.count(cells_path(args, level))
        except vt_share.common.CheckError as error:
            raise InputError(str(error))
        if found != level:
            raise InputError(f"the cell count of {level} names {found}")
        copies = LANES if level == "nairn_lane" else 1
        for name in chip:
            chip[name] += copies * totals[name]
        rows.append([f"``{level}``", f"{totals['SLVT']:,}", f"{totals['LVT']:,}", f"{totals['RVT']:,}",
                     f"{vt_share.share(totals):.1f}%", run])
    rows.append(["chip (four lanes and the top)", f"{chip['SLVT']:,}", f"{chip['LVT']:,}", f"{chip['RVT']:,}",
                 f"{vt_share.share(chip):.1f}%", f"{args.lane_run}, {args.top_run}"])
    return list_table("Standard cells by threshold voltage, final layouts (generated)",
                      ["level", "SLVT", "LVT", "RVT", f"SLVT share (at most {SLVT_LIMIT_PCT:.0f}%)", "run"], rows)


def utilization_table(args):
    rows = []
    for level, run in (("nairn_lane", args.lane_run), ("nairn_lce", args.top_run)):
        path = cells_path(args, level)
        try:
            records = vt_share.common.read_records(path)
            halo_x, halo_y = utilization_check.halos(os.path.join(ROOT, "flow", level, "config.mk"))
        except vt_share.common.CheckError as error:
            raise InputError(str(error))
        core = next((record[1:5] for record in records if record[0] == "core"), None)
        if core is None:
            raise InputError(f"{path} gives no core")
        core = [number(value, path) for value in core]
        blocked = []
        cells = 0.0
        macros = 0
        for record in records:
            if record[0] == "macro":
                x0, y0, x1, y1 = (number(value, path) for value in record[3:7])
                box = (max(x0 - halo_x, core[0]), max(y0 - halo_y, core[1]),
                       min(x1 + halo_x, core[2]), min(y1 + halo_y, core[3]))
                if box[0] < box[2] and box[1] < box[3]:
                    blocked.append(box)
                    macros += 1
            elif record[0] == "cell" and not record[1].upper().startswith(utilization_check.FILL_NAMES):
                cells += int(number(record[3], path)) * number(record[4], path)
        free = (core[2] - core[0]) * (core[3] - core[1]) - utilization_check.union_area(blocked)
        report_path = os.path.join(args.signoff, level, "report.json")
        signoff = read_json(report_path).get("figures", {}).get("utilisation_pct")
        if not isinstance(signoff, (int, float)):
            raise InputError(f"{report_path} has no utilisation_pct figure")
        rows.append([f"``{level}``", f"{cells:,.0f}", f"{free:,.0f}", str(macros),
                     f"{100.0 * cells / free:.1f}%", f"{signoff:.1f}%", run])
    return list_table("Utilization of each partition, final layouts (generated)",
                      ["level", "cell area (um2)", "free core area (um2)", "macros cut out",
                       f"utilization (at most {UTILIZATION_LIMIT_PCT:.0f}%)", "sign-off placement figure", "run"],
                      rows)


# CLOCK TREES

ARRIVAL_KINDS = {"level": 2, "corner": 2, "mode": 2, "parasitics": 2, "clocks": 2, "clock_path_limit": 2,
                 "slew": 4, "slew_pins": 2, "arrival": 5, "bank_pin": 5}


def clock_table(args):
    rows = []
    for level, run in (("nairn_lane", args.lane_run), ("nairn_lce", args.top_run)):
        for corner in CORNERS:
            path = os.path.join(args.checks, level, f"{corner}_func.txt")
            records = read_records(path, ARRIVAL_KINDS)
            header(records, path, level=level, corner=corner, mode="func")
            if not any(record[:2] == ["clocks", "propagated"] for record in records):
                raise InputError(f"{path} was not timed with propagated clocks")
            times = []
            for record in records:
                if record[0] == "arrival" and record[1] == "register":
                    early, late = number(record[3], path), number(record[4], path)
                    if math.isinf(early) or math.isinf(late):
                        raise InputError(f"{path}: {record[2]} has no clock arrival")
                    times.append((early + late) / 2)
            if not times:
                raise InputError(f"{path} lists no register arrival")
            view = os.path.join(args.views, level, "views", f"{level}_{VIEW_NAMES[corner]}.latency")
            view_mean = number(open(need(view)).read().strip(), view)
            rows.append([f"``{level}``", corner, f"{len(times):,}", f"{min(times):.1f}",
                         f"{sum(times) / len(times):.1f}", f"{max(times):.1f}", f"{max(times) - min(times):.1f}",
                         f"{view_mean:.1f}", run])
    return list_table("Clock arrival at the register clock pins from each level's clock pin, func mode, "
                      "in ps (generated)",
                      ["level", "corner", "registers", "earliest", "mean (insertion)", "latest", "skew",
                       "mean in the timing view", "run"], rows)


def flat_lane_table(args):
    rows = []
    for corner in ("SS", "FF"):
        path = os.path.join(args.flat, corner, "func.log")
        words = read_flat_log(path)
        means = {line[1]: number(line[2], path) for line in words if line[0] == "lane_mean"}
        chip = next((line for line in words if line[0] == "mean_arrival"), None)
        skew = next((line for line in words if line[0] == "port_skew"), None)
        if chip is None or skew is None or len(means) != LANES:
            raise InputError(f"{path} lacks the mean arrival, the lane means or the port skew")
        rows.append([corner, f"{number(chip[2], path):.1f}"]
                    + [f"{means[f'u_lane{k}']:+.1f}" for k in range(LANES)]
                    + [f"{number(skew[2], path):+.1f} at ``{skew[4]}``"])
    return list_table(f"Flat timing of both levels, func mode, runs {args.top_run} and {args.lane_run} "
                      "(generated)",
                      ["corner", "mean register arrival (ps)"]
                      + [f"``u_lane{k}`` mean against the top's (ps)" for k in range(LANES)]
                      + [f"worst port register against the mean (limit {BUDGET_SKEW_PS:.0f} ps)"], rows)


# PORT BUDGETS

FLAT_KINDS = {"level": 2, "corner": 2, "mode": 2, "session_exit": 2, "lane_mean": 4, "lane_pin": 10}


def port_group(name, direction):
    base = re.sub(r"\[\d+\]$", "", name)
    for index, (_, group_direction, pattern, _) in enumerate(PORT_GROUPS):
        if group_direction == direction and re.fullmatch(pattern, base):
            return index
    return None


def flat_pins(args, corner):
    path = os.path.join(args.measure, f"flat_{corner}_func.txt")
    records = read_records(path, FLAT_KINDS)
    header(records, path, level="flat", corner=corner, mode="func")
    means = {}
    pins = []
    for record in records:
        if record[0] == "lane_mean":
            means[record[1]] = number(record[2], path)
        elif record[0] == "lane_pin":
            _, lane, name, direction, count, setup, hold, arrival, required, early = record[:10]
            count = int(number(count, path))

            # A pin with loads but no figure has only untimed paths.
            missing = math.inf if count else math.nan
            values = [missing if value == "none" else number(value, path)
                      for value in (setup, hold, arrival, required, early)]
            pins.append((lane, name, direction, count, *values))
    if len(means) != LANES or not pins:
        raise InputError(f"{path} lacks the lane means or the lane pins")
    return means, pins


def worst(values):
    values = [value for value in values if not math.isnan(value)]
    return min(values) if values else math.nan


def shown(value, text=None):
    if math.isnan(value):
        return "no load"
    if math.isinf(value):
        return "no path"
    return text or f"{value:+.1f}"


def budget_table(args):
    setup_ports = measured_level(args, "nairn_lane", "SS")[1]
    hold_ports = measured_level(args, "nairn_lane", "FF")[1]
    ss_endpoints, budgets, clock, held, ss_path = signoff_facts(args, "nairn_lane", "SS")
    ff_endpoints, _, _, _, ff_path = signoff_facts(args, "nairn_lane", "FF")
    if set(clock) != {"period", "setup_uncertainty"}:
        raise InputError(f"{ss_path} gives no clock period or setup uncertainty")

    # Output ports are sign-off endpoints, so the measurement must agree there.
    for ports, endpoints, side, index, path in ((setup_ports, ss_endpoints, "setup", 1, ss_path),
                                                (hold_ports, ff_endpoints, "hold", 2, ff_path)):
        compared = 0
        for name, values in ports.items():
            if (name, side) in endpoints:
                compared += 1
                if not same(values[index], endpoints[(name, side)]):
                    raise InputError(f"port {name} {side} is {values[index]:.3f} ps in the measurement "
                                     f"and {endpoints[(name, side)]:.3f} ps in {path}; measure again")
        if not compared:
            raise InputError(f"{path} shares no port with the measurement")

    means, ss_pins = flat_pins(args, "SS")
    ff_means, ff_pins = flat_pins(args, "FF")
    ff_hold = {(lane, name): hold for lane, name, _, _, _, hold, _, _, _ in ff_pins}
    ff_early = {(lane, name): early for lane, name, _, _, _, _, _, _, early in ff_pins}
    # Ports that case analysis holds carry no path, and the timer's slack on
    # them means nothing, so only their budget is taken.
    groups = [{"budget": set(), "lane_setup": [], "lane_hold": [], "flat_setup": [], "flat_hold": [],
               "outside": [], "early": [], "held": 0, "ports": 0} for _ in PORT_GROUPS]
    for name, (direction, setup, _) in setup_ports.items():
        if name == "clk" or direction in ("power", "ground"):
            continue
        index = port_group(name, direction)
        if index is None:
            raise InputError(f"lane port {name} ({direction}) belongs to no port group")
        if name not in budgets or None in budgets[name]:
            raise InputError(f"{ss_path} sets no minimum and maximum budget on {name}")
        groups[index]["budget"].add(tuple(round(value, 1) for value in budgets[name]))
        groups[index]["ports"] += 1
        if name in held:
            groups[index]["held"] += 1
            continue
        groups[index]["lane_setup"].append(setup)
        groups[index]["lane_hold"].append(hold_ports[name][2])
    for lane, name, direction, count, setup, _, arrival, required, _ in ss_pins:
        index = port_group(name, direction)
        if index is None:
            raise InputError(f"flat pin {lane}/{name} belongs to no port group")
        if name in held:
            continue
        groups[index]["flat_setup"].append(setup)
        groups[index]["flat_hold"].append(ff_hold.get((lane, name), math.nan))
        if direction == "input" and not math.isnan(arrival) and not math.isinf(arrival):
            groups[index]["outside"].append((arrival - means[lane], lane))
        if direction == "output" and not math.isnan(required) and not math.isinf(required):
            outside = clock["period"] - clock["setup_uncertainty"] + means[lane] - required
            groups[index]["outside"].append((outside, lane))
        early = ff_early.get((lane, name), math.nan)
        if direction == "input" and not math.isnan(early) and not math.isinf(early):
            groups[index]["early"].append((early - ff_means[lane], lane))

    rows = []
    for (ports, direction, _, top_side), group in zip(PORT_GROUPS, groups):
        if len(group["budget"]) != 1:
            raise InputError(f"the ports {ports} carry budgets {sorted(group['budget'])}, not one")
        low, budget = group["budget"].pop()
        budget_text = f"{low:.0f} / {budget:.0f}"
        if group["held"] == group["ports"]:
            rows.append([ports, direction, top_side, budget_text, "constant in func", "", "", "", "", "", ""])
            continue
        if group["held"]:
            raise InputError(f"the ports {ports} are held by case analysis only in part")
        if group["outside"]:
            outside, lane = max(group["outside"])
            outside_text = f"{outside:.0f} (``{lane}``)"
            margin = f"{budget - outside:+.0f}"
        else:
            outside_text = "no timed path"
            margin = ""
        early_text = ""
        if group["early"]:
            early, lane = min(group["early"])
            early_text = f"{early:.0f} (``{lane}``)"
        rows.append([ports, direction, top_side, budget_text, outside_text, margin, early_text,
                     shown(worst(group["lane_setup"])), shown(worst(group["lane_hold"])),
                     shown(worst(group["flat_setup"])), shown(worst(group["flat_hold"]))])
    return list_table(f"Lane port budgets in func and mbist, in ps, runs {args.lane_run} and {args.top_run} "
                      "(generated)",
                      ["ports", "dir", "top side of the path", "budget (min / max delay)",
                       "outside time in flat timing at SS (worst lane)", "max budget less outside time",
                       "earliest outside time in flat timing at FF (inputs, worst lane)",
                       "lane sign-off setup at SS", "lane sign-off hold at FF",
                       "flat setup at SS", "flat hold at FF"], rows)


def flat_boundary_table(args):
    rows = []
    for corner in ("SS", "FF"):
        for mode in ("func", "mbist", "shift"):
            path = os.path.join(args.flat, corner, f"{mode}.log")
            words = read_flat_log(path)
            found = {}
            for line in words:
                if line[0] in ("setup", "hold") and line[1] in ("into_lanes", "out_of_lanes"):
                    found[(line[0], line[1])] = number(line[2], path)
            if len(found) != 4:
                raise InputError(f"{path} lacks a boundary figure")
            rows.append([corner, mode] + [f"{found[key]:+.1f}" for key in
                                          (("setup", "into_lanes"), ("hold", "into_lanes"),
                                           ("setup", "out_of_lanes"), ("hold", "out_of_lanes"))])
    return list_table(f"Worst slack across the lane pins in flat timing, in ps, runs {args.top_run} and "
                      f"{args.lane_run} (generated)",
                      ["corner", "mode", "setup into the lanes", "hold into the lanes",
                       "setup out of the lanes", "hold out of the lanes"], rows)


# DOCUMENTS

TABLES = {
    "doc/reports.rst": {
        "idle_power": (idle_power_table, "build/signoff/nairn_{lane,lce}_{load,idle}/report.json"),
        "bank_setup": (lambda args: bank_table(args, "setup"),
                       "the bank pin measurement at SS, checked against sign-off and the own checks"),
        "bank_hold": (lambda args: bank_table(args, "hold"),
                      "the bank pin measurement at SS, checked against sign-off"),
        "bank_hold_ff": (bank_hold_ff_table, "the bank pin measurement at FF"),
        "ir": (ir_table, "the ir check of build/signoff/nairn_{lane,lce}/report.json"),
        "vt_share": (vt_table, "build/checks/nairn_{lane,lce}/cells.txt"),
        "utilization": (utilization_table, "build/checks/nairn_{lane,lce}/cells.txt and sign-off figures"),
        "clock_trees": (clock_table, "build/checks/nairn_{lane,lce}/{SS,TT,FF}_func.txt and the level views"),
        "flat_clock": (flat_lane_table, "build/flat/{SS,FF}/func.log"),
    },
    "doc/port_budgets.rst": {
        "lane_budgets": (budget_table, "the lane sign-off timing, the port measurement and the flat pin measurement"),
        "flat_boundary": (flat_boundary_table, "build/flat/{SS,FF}/{func,mbist,shift}.log"),
    },
}


def rewrite(text, name, table, source, path):
    start = f".. generated table {name}:"
    end = f".. end of generated table {name}"
    pattern = re.compile(rf"^{re.escape(start)}.*?^{re.escape(end)}$", re.M | re.S)
    if len(pattern.findall(text)) != 1:
        raise InputError(f"{path} needs exactly one region from '{start}' to '{end}'")
    block = f"{start} written by {SCRIPT} (make reports) from {source}\n\n{table}\n\n{end}"
    return pattern.sub(lambda match: block, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--checks", default="build/checks")
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--measure", default="build/reports/measure")
    parser.add_argument("--views", default="build/flow", help="folder holding LEVEL/views/*.latency")
    parser.add_argument("--lane-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--out", help="write the documents here instead of over doc/")
    args = parser.parse_args()
    for key in ("signoff", "checks", "flat", "measure", "views"):
        setattr(args, key, os.path.join(ROOT, getattr(args, key)))

    try:
        written = {}
        for document, tables in TABLES.items():
            path = os.path.join(ROOT, document)
            text = open(need(path)).read()
            for name, (build, source) in tables.items():
                text = rewrite(text, name, build(args), source, document)
                print(f"table {name}: written")
            written[document] = text
    except InputError as error:
        print(f"FAIL  reports  {error}")
        return 1

    # Nothing is written unless every table could be made.
    for document, text in written.items():
        target = os.path.join(args.out, os.path.basename(document)) if args.out else os.path.join(ROOT, document)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)
        print(f"wrote {os.path.relpath(target, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
