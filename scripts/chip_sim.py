#!/usr/bin/env python3
"""Whole-chip simulations of the top's netlist with its four lanes: MBIST over AXI4-Lite and scan capture."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402
import xcheck      # noqa: E402

CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
PACKAGE = ROOT / "rtl" / "nairn_pkg.sv"
BANK_MODEL = ROOT / "tb" / "models" / "fakeregfile_128x64.sv"
MBIST_BENCH = ROOT / "tb" / "chip" / "chip_mbist_tb.sv"
SHIFT_BENCH = ROOT / "tb" / "scan" / "scan_shift_tb.sv"
STATE_BENCH = ROOT / "tb" / "chip" / "chip_state_tb.sv"
TOP = "nairn_lce"
ID_VALUE = 0x4E4C4345
MARCH_CYCLES = 2 * 10 * 128     # March C- over two backgrounds, one bus operation a cycle
CYCLE_LIMIT = 10000
SCAN_PORTS = ("clk", "aclk", "test_mode", "scan_en", "mbist_mode", "scan_in", "scan_out")

# Registered reset copies are loaded released, so that the capture sees the
# core and the AXI slave out of reset. Values are those of the RTL register;
# the flop's QN pin carries the inverse.
RESET_FLOPS = (
    (re.compile(r"(^|[./])(core_reset|axi_reset|port_reset|reset|port_hold)\$"), 0),
    (re.compile(r"(^|[./])reset_n_(meta|sync)\$"), 1),
)


class Failure(Exception):
    pass


def run(command, log_path, timeout=None):
    """Runs a command with its output in log_path; returns the exit code, None on a time-out, and the seconds."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.monotonic() - start


def compile_image(command, work):
    code, seconds = run(command, work / "compile.log")
    text = (work / "compile.log").read_text()
    errors = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.I)]
    if code != 0 or errors:
        print("\n".join(errors[:20]))
        raise Failure(f"iverilog failed (exit {code}), log in {work / 'compile.log'}")
    return seconds


# MBIST
def rtl_revision(revision, work):
    """The top's RTL files as committed in a revision, to stand in for the working tree's."""
    if not revision:
        return {}
    def show(name):
        return subprocess.run(["git", "-C", str(ROOT), "show", f"{revision}:{name}"],
                              capture_output=True, text=True, check=True).stdout

    files = {}
    for name in json.loads(show("design.json"))["files"]:
        path = work / "rtl" / revision / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(show(name))
        files[name] = str(path)
    print(f"RTL of {revision}: {len(files)} files")
    return files


def mbist(args):
    args.work.mkdir(parents=True, exist_ok=True)
    cells = args.work / "asap7_cells.v"
    scan_shift.build_cell_library(CELLS, cells)
    if args.design == "rtl":
        sources = [Path(path) for path in xcheck.rtl_files("top", rtl_revision(args.rtl_revision, args.work),
                                                           str(args.work))]
    else:
        sources = [PACKAGE, args.lane_netlist, args.top_netlist]
    image = args.work / "mbist.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "chip_mbist_tb",
               f"-Pchip_mbist_tb.NETLIST={int(args.design == 'netlist')}",
               f"-Pchip_mbist_tb.STUCK={int(args.stuck)}",
               str(cells), str(BANK_MODEL)] + [str(source) for source in sources] + [str(MBIST_BENCH)]
    compile_seconds = compile_image(command, args.work)

    log = args.work / "mbist.log"
    code, seconds = run(["vvp", "-n", str(image)], log, timeout=args.timeout)
    with log.open("a") as handle:
        handle.write(f"vvp exit {'time-out' if code is None else code} after {seconds:.0f} s\n")
    print(f"mbist {args.design}{' with stuck bits' if args.stuck else ''}: iverilog {compile_seconds:.0f} s, "
          f"vvp {seconds:.0f} s, log {log}")
    return 0


def judge_mbist_log(path, expected_fail):
    """Problems found in one MBIST log, and its cycle count."""
    if not path.exists():
        return [f"{path} is missing"], None
    text = path.read_text()
    problems = []

    def field(pattern, name):
        match = re.search(pattern, text, re.M)
        if not match:
            problems.append(f"no {name} line")
        return match

    exit_line = field(r"^vvp exit (\S+)", "simulator exit")
    if exit_line and exit_line.group(1) != "0":
        problems.append(f"the simulator ended with {exit_line.group(1)}")
    field(r"^chip_mbist_tb finished", "finish")
    for line in re.findall(r"^(?:ERROR|.*\b(?:error|FATAL)\b).*$", text, re.M):
        problems.append(line.strip())
    ident = field(r"^ID ([0-9a-fxz]{8})$", "ID")
    if ident and ident.group(1) != f"{ID_VALUE:08x}":
        problems.append(f"ID reads {ident.group(1)}")
    field(r"^MBIST done after", "MBIST done")
    flags = field(r"^MBIST_FAIL ([0-9a-fxz]{6})$", "MBIST_FAIL")
    if flags:
        seen = flags.group(1)
        if not re.fullmatch(r"[0-9a-f]{6}", seen):
            problems.append(f"MBIST_FAIL reads {seen}")
        elif int(seen, 16) != expected_fail:
            wrong = int(seen, 16) ^ expected_fail
            bits = [bit for bit in range(24) if wrong >> bit & 1]
            problems.append(f"MBIST_FAIL {seen} against {expected_fail:06x} expected (bits {bits} differ)")
    cycles = field(r"^MBIST_CYCLES (\d+), limit (\d+)$", "MBIST_CYCLES")
    count = None
    if cycles:
        count = int(cycles.group(1))
        if not MARCH_CYCLES <= count <= CYCLE_LIMIT:
            problems.append(f"MBIST_CYCLES {count} outside {MARCH_CYCLES} to {CYCLE_LIMIT}")
    return problems, count


def mbist_judge(args):
    expected = int(args.expect_fail, 16)
    failed = False
    rows = []
    for item in args.log:
        name, _, path = item.partition("=")
        problems, count = judge_mbist_log(Path(path), expected)
        rows.append((name, count))
        for problem in problems:
            print(f"{name}: {problem}")
        print(f"{name}: MBIST_FAIL expected {expected:06x}, MBIST_CYCLES {count} of {CYCLE_LIMIT}: "
              f"{'FAIL' if problems else 'PASS'}")
        failed |= bool(problems)
    if len(rows) > 1:
        print("MBIST_CYCLES side by side: " + ", ".join(f"{name} {count}" for name, count in rows))
    return 1 if failed else 0


# SCAN CAPTURE
def read_chains(path):
    """Chains of a chain list: port bit -> (clock, flop names from scan_in to scan_out)."""
    chains = {}
    flops = None
    for line in path.read_text().splitlines():
        header = re.match(r"chain (\d+) clock (\S+) length (\d+)$", line)
        if header:
            flops = []
            chains[int(header.group(1))] = (header.group(2), flops, int(header.group(3)))
        elif flops is not None and line and not line.startswith("#"):
            flops.append(line)
    for bit, (clock, flops, length) in chains.items():
        if len(flops) != length:
            raise Failure(f"{path}: chain {bit} lists {len(flops)} flops against a length of {length}")
    return {bit: (clock, flops) for bit, (clock, flops, _) in chains.items()}


def instance_names(netlist, cell):
    pattern = re.compile(rf"^\s*{cell}\s+(\\\S+|\w+)\s*\(", re.M)
    return [name.lstrip("\\") for name in pattern.findall(netlist.read_text())]


def escaped_path(flop):
    """Hierarchical path of a chain-list flop below the top instance."""
    parts = flop.split("/")
    return ".".join(f"\\{part} " for part in parts)


def write_capture_wrapper(path, ports, chain_count, macros, seed):
    """The bench's scan_dut around the top: resets released, other inputs at fixed random values, bank outputs held."""
    draw = random.Random(seed)
    lines = [
        "module scan_dut (",
        "  input  clk,",
        "  input  aclk,",
        "  input  test_mode,",
        "  input  scan_en,",
        "  input  mbist_mode,",
        f"  input  [{chain_count - 1}:0] scan_in,",
        f"  output [{chain_count - 1}:0] scan_out",
        ");",
        f"  {TOP} level (",
    ]
    connections = []
    for name, (direction, width) in ports.items():
        if name in SCAN_PORTS:
            connections.append(f"    .{name}({name})")
        elif name in ("rst_n", "aresetn"):
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}({width}'h{draw.getrandbits(width):x})")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // The banks hold no scan state, so their read data is fixed in both simulations.")
    lines.append("  initial begin")
    for macro in macros:
        lines.append(f"    force level.{escaped_path(macro)}.rdata_out = 64'h{draw.getrandbits(64):016x};")
    lines += ["  end", "endmodule", ""]
    path.write_text("\n".join(lines))


def load_state(chains, seed):
    """QN value of every flop after the load, keyed by (chain bit, position from scan_in)."""
    draw = random.Random(seed)
    state = {}
    for bit, (_, flops) in sorted(chains.items()):
        for position, flop in enumerate(flops):
            value = draw.getrandbits(1)
            for pattern, register in RESET_FLOPS:
                if pattern.search(flop.split("/")[-1]):
                    value = 1 - register
            state[(bit, position)] = value
    return state


def write_cycles(path, chains, width, state, clock, seed):
    """Load rows, the capture row and the unload rows, as the shift bench reads them."""
    draw = random.Random(seed + 1)
    longest = max(len(flops) for _, flops in chains.values())
    rows = []
    # After the load, flop j of a chain holds the bit applied at shift longest - 1 - j,
    # inverted j + 1 times.
    for shift in range(longest):
        bits = {}
        for bit, (_, flops) in chains.items():
            position = longest - 1 - shift
            if position < len(flops):
                bits[bit] = state[(bit, position)] ^ ((position + 1) & 1)
            else:
                bits[bit] = draw.getrandbits(1)
        rows.append("111" + "".join(str(bits[bit]) for bit in reversed(range(width))))
    rows.append(("10" if clock == "clk" else "01") + "0" + "0" * width)
    for _ in range(longest - 1):
        rows.append("111" + "".join(str(draw.getrandbits(1)) for _ in range(width)))
    path.write_text("\n".join(rows) + "\n")
    return longest, len(rows)


def write_state_tasks(path, chains, state, top_netlist):
    """Tasks for the state bench: force each flop's QN to its loaded value, then print each D."""
    order = [(bit, position, flop) for bit, (_, flops) in sorted(chains.items()) for position, flop in enumerate(flops)]
    with path.open("w") as handle:
        handle.write(f"// Generated by scripts/chip_sim.py from {top_netlist}.\n")
        handle.write(f"localparam int FLOPS = {len(order)};\n\n")
        handle.write("task automatic deposit_state();\n")
        for bit, position, flop in order:
            handle.write(f"  force dut.level.{escaped_path(flop)}.QN = 1'b{state[(bit, position)]};\n")
        handle.write("endtask\n\ntask automatic print_inputs(int file);\n")
        for bit, position, flop in order:
            handle.write(f"  $fdisplay(file, \"%b\", dut.level.{escaped_path(flop)}.D);\n")
        handle.write("endtask\n")
    return order


def capture(args):
    args.work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    ports = scan_shift.read_ports(args.top_netlist, TOP)
    width = ports["scan_out"][1]
    if sorted(chains) != list(range(width)):
        raise Failure(f"{args.chains}: chains do not cover scan_out[{width - 1}:0]")
    lanes = instance_names(args.top_netlist, "nairn_lane")
    lane_macros = instance_names(args.lane_netlist, "fakeregfile_128x64")
    macros = instance_names(args.top_netlist, "fakeregfile_128x64")
    macros += [f"{lane}/{macro}" for lane in lanes for macro in lane_macros]

    cells = args.work / "asap7_cells.v"
    wrapper = args.work / "scan_dut.v"
    cycles = args.work / "cycles.txt"
    response = args.work / "response.txt"
    tasks = args.work / "chip_state_tasks.svh"
    inputs = args.work / "flop_inputs.txt"
    scan_shift.build_cell_library(CELLS, cells)
    write_capture_wrapper(wrapper, ports, width, macros, args.seed)
    state = load_state(chains, args.seed)
    longest, rows = write_cycles(cycles, chains, width, state, args.clock, args.seed)
    order = write_state_tasks(tasks, chains, state, args.top_netlist)
    (args.work / "state.txt").write_text("".join(f"{bit} {position} {state[(bit, position)]}\n"
                                                 for bit, position, _ in order))
    print(f"capture {args.clock}: {len(chains)} chains, {len(order)} flops, {len(macros)} banks held, "
          f"{rows} test cycles, netlists {args.top_netlist} and {args.lane_netlist}")
    netlists = [str(BANK_MODEL), str(args.lane_netlist), str(args.top_netlist), str(wrapper)]

    # The loaded state forced onto the flops, and every D read with the clocks low.
    state_work = args.work / "state"
    state_work.mkdir(exist_ok=True)
    image = state_work / "state.vvp"
    if inputs.exists():
        inputs.unlink()
    seconds = compile_image(["iverilog", "-g2012", "-o", str(image), "-s", "chip_state_tb", "-I", str(args.work),
                             str(cells)] + netlists + [str(STATE_BENCH)], state_work)
    code, run_seconds = run(["vvp", "-n", str(image), f"+inputs={inputs}"], state_work / "simulate.log",
                            timeout=args.timeout)
    print(f"state simulation: iverilog {seconds:.0f} s, vvp {run_seconds:.0f} s, exit {code}")
    if code != 0 or not inputs.exists():
        raise Failure(f"the state simulation did not finish, log in {state_work / 'simulate.log'}")

    # Scan load, one capture pulse and unload through the chains.
    shift_work = args.work / "scan"
    shift_work.mkdir(exist_ok=True)
    image = shift_work / "capture.vvp"
    seconds = compile_image(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
                             f"-Pscan_shift_tb.CHAINS={width}", f"-Pscan_shift_tb.CYCLES={rows}",
                             str(cells)] + netlists + [str(SHIFT_BENCH)], shift_work)
    if response.exists():
        response.unlink()
    code, run_seconds = run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+response={response}"],
                            shift_work / "simulate.log", timeout=args.timeout)
    print(f"scan simulation: iverilog {seconds:.0f} s, vvp {run_seconds:.0f} s, exit {code}")
    if code != 0 or not response.exists():
        raise Failure(f"the scan simulation did not finish, log in {shift_work / 'simulate.log'}")

    (args.work / "run.txt").write_text(f"clock {args.clock}\nlongest {longest}\nwidth {width}\n")
    return capture_judge(argparse.Namespace(work=args.work, chains=args.chains, flip=0))


def capture_judge(args):
    """Compares every unloaded bit with the loaded state and the D values of the state simulation."""
    chains = read_chains(args.chains)
    settings = dict(line.split() for line in (args.work / "run.txt").read_text().splitlines())
    clock = settings["clock"]
    longest = int(settings["longest"])
    width = int(settings["width"])
    state = {}
    for line in (args.work / "state.txt").read_text().splitlines():
        bit, position, value = line.split()
        state[(int(bit), int(position))] = value
    inputs = (args.work / "flop_inputs.txt").read_text().split()
    if len(inputs) != len(state):
        raise Failure(f"{len(inputs)} flop inputs read back, {len(state)} flops loaded")
    responses = (args.work / "response.txt").read_text().split()
    if len(responses) != 2 * longest:
        raise Failure(f"{len(responses)} cycles recorded, {2 * longest} applied")

    # Expected QN after the capture: the inverse of D where the clock pulsed, else the loaded value.
    after = {}
    unknown = 0
    for index, (bit, position) in enumerate(sorted(state)):
        if chains[bit][0] == clock:
            value = inputs[index]
            if value not in "01":
                unknown += 1
            after[(bit, position)] = {"0": "1", "1": "0"}.get(value, "x")
        else:
            after[(bit, position)] = state[(bit, position)]
    changed = sum(after[key] != state[key] for key in after if chains[key[0]][0] == clock)
    if args.flip:
        first = min(key for key in after if chains[key[0]][0] == clock)
        after[first] = {"0": "1", "1": "0"}.get(after[first], "x")
        print(f"expected value of chain {first[0]} flop {first[1]} flipped")

    # Unload row u shows flop L - 1 - u of each chain, inverted u times.
    counts = {"captured": [0, 0], "kept": [0, 0]}
    misses = []
    for bit, (chain_clock, flops) in sorted(chains.items()):
        kind = "captured" if chain_clock == clock else "kept"
        for unload in range(len(flops)):
            position = len(flops) - 1 - unload
            expected = after[(bit, position)]
            if expected in "01" and unload & 1:
                expected = "1" if expected == "0" else "0"
            seen = responses[longest + unload][width - 1 - bit]
            counts[kind][0] += 1
            if seen != expected:
                counts[kind][1] += 1
                misses.append((bit, position, flops[position], expected, seen))
    for kind, (checked, wrong) in counts.items():
        domain = clock if kind == "captured" else ("aclk" if clock == "clk" else "clk")
        print(f"{kind} ({domain} flops): {checked} bits checked, {wrong} wrong")
    print(f"{changed} of the {clock} flops take a value other than the one loaded")
    for bit, position, flop, expected, seen in misses[:20]:
        print(f"  scan_out[{bit}] flop {position} {flop}: expected {expected}, seen {seen}")
    if unknown:
        print(f"{unknown} flop inputs unknown in the state simulation")
    checked = sum(count[0] for count in counts.values())
    wrong = sum(count[1] for count in counts.values())
    failed = wrong or unknown or not counts["captured"][0] or not counts["kept"][0]
    print(f"capture {clock}: {checked} bits checked, {wrong} wrong: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


# BAD INPUT
def swap_scan_ports(args):
    """Copy of the top's netlist with the loads of two scan_in ports exchanged."""
    first, second = args.ports
    text = args.netlist.read_text()
    pattern = re.compile(rf"\(scan_in\[({first}|{second})\]\)")
    found = pattern.findall(text)
    if sorted(found) != sorted([str(first), str(second)]):
        raise Failure(f"{args.netlist}: scan_in[{first}] and scan_in[{second}] should each drive one pin, found {found}")
    swap = {str(first): str(second), str(second): str(first)}
    args.out.write_text(pattern.sub(lambda match: f"(scan_in[{swap[match.group(1)]}])", text))
    print(f"scan_in[{first}] and scan_in[{second}] swapped in {args.out}")
    return 0


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("mbist", help="build and run the MBIST bench")
    command.add_argument("--design", choices=("rtl", "netlist"), required=True)
    command.add_argument("--top-netlist", type=Path)
    command.add_argument("--lane-netlist", type=Path)
    command.add_argument("--stuck", action="store_true", help="stuck bits in u_lane2 bank 1 and merge bank 5")
    command.add_argument("--rtl-revision", help="take the RTL as committed in this revision")
    command.add_argument("--work", type=Path, required=True)
    command.add_argument("--timeout", type=int, default=7200)

    command = commands.add_parser("mbist-judge", help="judge MBIST logs")
    command.add_argument("--log", action="append", required=True, metavar="NAME=LOG")
    command.add_argument("--expect-fail", required=True, help="MBIST_FAIL expected, in hexadecimal")

    command = commands.add_parser("capture", help="scan capture with one clock pulse, judged against a state simulation")
    command.add_argument("--clock", choices=("clk", "aclk"), required=True)
    command.add_argument("--chains", type=Path, required=True)
    command.add_argument("--top-netlist", type=Path, required=True)
    command.add_argument("--lane-netlist", type=Path, required=True)
    command.add_argument("--work", type=Path, required=True)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--timeout", type=int, default=7200)

    command = commands.add_parser("capture-judge", help="judge a capture run again")
    command.add_argument("--chains", type=Path, required=True)
    command.add_argument("--work", type=Path, required=True)
    command.add_argument("--flip", action="store_true", help="flip one expected captured bit")

    command = commands.add_parser("swap-scan-ports", help="netlist copy with two scan_in ports swapped")
    command.add_argument("--netlist", type=Path, required=True)
    command.add_argument("--ports", type=int, nargs=2, required=True)
    command.add_argument("--out", type=Path, required=True)

    args = parser.parse_args()
    if args.command == "mbist" and args.design == "netlist" and not (args.top_netlist and args.lane_netlist):
        parser.error("the netlist design needs --top-netlist and --lane-netlist")
    handler = {"mbist": mbist, "mbist-judge": mbist_judge, "capture": capture, "capture-judge": capture_judge,
               "swap-scan-ports": swap_scan_ports}
    try:
        return handler[args.command](args)
    except Failure as failure:
        print(f"chip_sim {args.command}: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
