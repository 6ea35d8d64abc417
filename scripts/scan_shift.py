#!/usr/bin/env python3
"""Scan shift and capture simulation of a level's netlist against its chain list."""

import argparse
import collections
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan" / "scan_shift_tb.sv"
BANK_MODEL = ROOT / "tb" / "models" / "fakeregfile_128x64.sv"
THRESHOLDS = ("R", "L", "SL")
MARGIN = 100                   # bits checked on the longest chain after it fills
BENCH_PORTS = ("clk", "aclk", "test_mode", "scan_en", "mbist_mode", "scan_in", "scan_out")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, type=Path, help="chain list of the level")
    parser.add_argument("--netlist", required=True, type=Path, help="netlist of the level")
    parser.add_argument("--macro-netlist", action="append", default=[], type=Path,
                        help="netlist of a hard macro that the level instantiates")
    parser.add_argument("--work", required=True, type=Path, help="build folder for this run")
    parser.add_argument("--cells", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


# CHAIN LIST
def read_chain_list(path):
    lines = path.read_text().splitlines()
    match = re.match(r"# (\S+) scan chains from", lines[0]) if lines else None
    if not match:
        sys.exit(f"{path}: first line does not name the level")
    chains = {}
    for line in lines:
        header = re.match(r"chain (\d+) clock (\S+) length (\d+)$", line)
        if header:
            chains[int(header.group(1))] = (header.group(2), int(header.group(3)))
    return match.group(1), chains


# CELL MODELS
# The kit ships RVT models only, so each cell module is repeated under its
# LVT and SLVT names. Primitives are shared and kept once. The cells have no
# delays here, so each model's timing part (specify block and the gates that
# form its check conditions) is cut, and the delayed copies of the inputs
# that the timing checks would drive are tied to the inputs. The condition
# gates would otherwise take most of the run time.
def strip_timing(text):
    start = text.find("// Timing")
    end = text.find("endspecify")
    if start < 0 or end < 0:
        return text
    inputs = [name.strip() for line in re.findall(r"^\s*input\s+([^;]*);", text[:start], re.M) for name in line.split(",")]
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in inputs if f"delayed_{name}" in text[:start])
    return text[:start] + ties + text[end + len("endspecify"):]


# Flop outputs change 50 ps after the clock edge. Without it, a flop whose
# clock passes more buffers than its neighbour's (the top's balancing chains
# add up to 20) sees the neighbour's new value within the same time step,
# and a shift skips a bit (48 bits of one top chain in run top-18).
FLOP_OUTPUT = re.compile(r"^(\s*)(buf|not)\s*\((Q|QN),", re.M)


def delay_flop_outputs(name, text):
    if not re.match(r"(DFF|SDF)", name):
        return text
    return FLOP_OUTPUT.sub(r"\1\2 #0.05 (\3,", text)


def build_cell_library(cells, output):
    modules = []
    primitives = {}
    pattern = re.compile(r"^(module|primitive)\s+(\w+).*?^(endmodule|endprimitive)\b", re.S | re.M)
    for path in sorted(cells.glob("*.v")):
        if path.name == "dff.v":
            continue
        for match in pattern.finditer(path.read_text()):
            kind, name, text = match.group(1), match.group(2), strip_timing(match.group(0))
            text = delay_flop_outputs(name, text)
            if kind == "primitive":
                primitives.setdefault(name, text)
                continue
            if not name.endswith("_ASAP7_75t_R"):
                modules.append(text)
                continue
            base = name[: -len("R")]
            for threshold in THRESHOLDS:
                modules.append(re.sub(rf"\b{name}\b", base + threshold, text, count=1))
    with output.open("w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for text in list(primitives.values()) + modules:
            handle.write("`celldefine\n" + text + "\n`endcelldefine\n\n")


# NETLIST PORTS
def read_ports(netlist, level):
    ports = {}
    in_module = False
    with netlist.open() as handle:
        for line in handle:
            if not in_module:
                in_module = re.match(rf"\s*module\s+{level}\b", line) is not None
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", line)
            if declaration:
                direction, msb, lsb, name = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                ports[name.lstrip("\\")] = (direction, width)
            elif re.match(r"\s*(wire|endmodule|\w+\s+\\?\S+\s*\()", line) and ports:
                break
    if not ports:
        sys.exit(f"{netlist}: module {level} not found")
    return ports


def write_wrapper(path, level, ports, chains):
    lines = [
        "module scan_dut (",
        "  input  clk,",
        "  input  aclk,",
        "  input  test_mode,",
        "  input  scan_en,",
        "  input  mbist_mode,",
        f"  input  [{chains - 1}:0] scan_in,",
        f"  output [{chains - 1}:0] scan_out",
        ");",
        f"  {level} level (",
    ]
    connections = []
    for name, (direction, width) in ports.items():
        if name in BENCH_PORTS:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'b0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    path.write_text("\n".join(lines))


# TEST CYCLES
# Each chain is modelled by the bits that entered it at scan_in, newest
# first. Flop j holds that bit inverted j + 1 times, so scan_out of a chain of
# length L shows the bit that entered L shifts earlier, inverted when L is odd.
# None marks a bit that a capture made unknown.
class Plan:
    def __init__(self, chains, width, clocks, seed):
        self.chains = chains
        self.width = width
        self.clocks = clocks
        self.random = random.Random(seed)
        self.rows = []
        self.expected = []
        self.phases = []
        self.phase_start = {}
        self.state = {bit: collections.deque([None] * length, maxlen=length)
                      for bit, (_, length) in chains.items()}

    def _row(self, pulses, scan_en, scan_in, phase):
        self.phase_start.setdefault(phase, len(self.rows))
        self.rows.append(("1" if "clk" in pulses else "0") + ("1" if "aclk" in pulses else "0")
                         + ("1" if scan_en else "0")
                         + "".join(str(scan_in.get(bit, 0)) for bit in reversed(range(self.width))))
        expected = {}
        for bit, (_, length) in self.chains.items():
            value = self.state[bit][-1]
            expected[bit] = None if value is None else value ^ (length & 1)
        self.expected.append(expected)
        self.phases.append(phase)

    def shift(self, count, phase):
        for _ in range(count):
            scan_in = {bit: self.random.getrandbits(1) for bit in self.chains}
            for bit, value in scan_in.items():
                self.state[bit].appendleft(value)
            self._row(self.clocks, True, scan_in, phase)

    def capture(self, clock, phase):
        for bit, (chain_clock, length) in self.chains.items():
            if chain_clock == clock:
                self.state[bit].extend([None] * length)
        self._row((clock,), False, {}, phase)

    def write(self, path):
        path.write_text("\n".join(self.rows) + "\n")


def build_plan(chains, width, port_names, seed):
    clocks = sorted({clock for clock, _ in chains.values()})
    for clock in clocks:
        if clock not in ("clk", "aclk") or clock not in port_names:
            sys.exit(f"chain clock {clock} is not a clock that the bench drives")
    longest = max(length for _, length in chains.values())
    plan = Plan(chains, width, [clock for clock in ("clk", "aclk") if clock in port_names], seed)

    # Shift through every chain at once.
    plan.shift(longest + MARGIN, "shift")

    # One clock captures and the other domains must keep what was loaded. The
    # capture whose kept chains are shortest goes last, so that only those
    # chains are unloaded after it; every earlier unload also reloads all.
    if len(clocks) > 1:
        kept_longest = {clock: max(length for chain_clock, length in chains.values() if chain_clock != clock)
                        for clock in clocks}
        order = sorted(clocks, key=lambda clock: -kept_longest[clock])
        for clock in order:
            plan.capture(clock, f"capture {clock}")
            plan.shift(kept_longest[clock] if clock == order[-1] else longest, f"capture {clock}")
    return plan


# COMPARISON
def compare(plan, response_path, chains, width):
    lines = response_path.read_text().split()
    if len(lines) != len(plan.rows):
        sys.exit(f"{response_path}: {len(lines)} cycles recorded, {len(plan.rows)} applied")
    stats = collections.OrderedDict()
    failures = collections.OrderedDict()
    for cycle, (line, expected, phase) in enumerate(zip(lines, plan.expected, plan.phases)):
        phase_stats = stats.setdefault(phase, {"checked": 0, "kept": 0, "wrong": 0})
        capture_clock = phase.split()[1] if phase.startswith("capture") else None
        for bit, value in expected.items():
            if value is None:
                continue
            seen = line[width - 1 - bit]
            phase_stats["checked"] += 1
            # The first L bits out of a chain that did not capture are the ones it held.
            kept = cycle - plan.phase_start[phase] < chains[bit][1]
            if capture_clock and chains[bit][0] != capture_clock and kept:
                phase_stats["kept"] += 1
            if seen != str(value):
                phase_stats["wrong"] += 1
                failures.setdefault((phase, bit), (cycle, value, seen, 0))
                first = failures[(phase, bit)]
                failures[(phase, bit)] = (first[0], first[1], first[2], first[3] + 1)
    return stats, failures


def main():
    args = parse_args()
    level, chains = read_chain_list(args.chains)
    ports = read_ports(args.netlist, level)
    if "scan_out" not in ports:
        sys.exit(f"{args.netlist}: {level} has no scan_out port")
    width = ports["scan_out"][1]
    missing = sorted(set(range(width)) - set(chains))
    if missing:
        sys.exit(f"{args.chains}: no chain for scan_out bits {missing}")

    args.work.mkdir(parents=True, exist_ok=True)
    cells_file = args.work / "asap7_cells.v"
    wrapper_file = args.work / "scan_dut.v"
    cycle_file = args.work / "cycles.txt"
    response_file = args.work / "response.txt"
    image_file = args.work / "scan_shift.vvp"
    build_cell_library(args.cells, cells_file)
    write_wrapper(wrapper_file, level, ports, width)
    plan = build_plan(chains, width, ports, args.seed)
    plan.write(cycle_file)
    print(f"{level}: {len(chains)} chains, longest {max(length for _, length in chains.values())}, "
          f"{len(plan.rows)} test cycles, netlist {args.netlist}")

    # COMPILE AND RUN
    sources = [cells_file, BANK_MODEL] + args.macro_netlist + [args.netlist, wrapper_file, BENCH]
    compile_command = ["iverilog", "-g2012", "-o", str(image_file), "-s", "scan_shift_tb",
                       f"-Pscan_shift_tb.CHAINS={width}", f"-Pscan_shift_tb.CYCLES={len(plan.rows)}"]
    compile_command += [str(source) for source in sources]
    start = time.monotonic()
    with (args.work / "compile.log").open("w") as log:
        result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT)
    compile_seconds = time.monotonic() - start
    if result.returncode:
        errors = [line for line in (args.work / "compile.log").read_text().splitlines() if "sorry: ifnone" not in line]
        print("\n".join(errors[:40]))
        sys.exit(f"iverilog failed, log in {args.work / 'compile.log'}")

    if response_file.exists():
        response_file.unlink()
    start = time.monotonic()
    with (args.work / "simulate.log").open("w") as log:
        result = subprocess.run(["vvp", "-n", str(image_file), f"+cycles={cycle_file}", f"+response={response_file}"],
                                stdout=log, stderr=subprocess.STDOUT)
    run_seconds = time.monotonic() - start
    if result.returncode or not response_file.exists():
        sys.exit(f"vvp failed, log in {args.work / 'simulate.log'}")
    print(f"iverilog {compile_seconds:.0f} s, vvp {run_seconds:.0f} s")

    stats, failures = compare(plan, response_file, chains, width)
    for phase, phase_stats in stats.items():
        kept = f", {phase_stats['kept']} of them from chains that did not capture" if phase.startswith("capture") else ""
        print(f"{phase}: {phase_stats['checked']} bits checked{kept}, {phase_stats['wrong']} wrong")
    for (phase, bit), (cycle, value, seen, count) in list(failures.items())[:30]:
        clock, length = chains[bit]
        print(f"  {phase}: scan_out[{bit}] ({clock}, length {length}) {count} wrong, "
              f"first at cycle {cycle}: expected {value}, seen {seen}")
    wrong = sum(phase_stats["wrong"] for phase_stats in stats.values())
    print(f"scan_shift: {len(chains)} chains, {wrong} wrong bits: {'FAIL' if wrong else 'PASS'}")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
