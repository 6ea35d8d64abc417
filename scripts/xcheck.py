#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

LEVELS = {
    "lane": {"design": "designs/nairn_lane.json", "bench": "tb/lane_tb_xcheck.sv", "top": "lane_tb_xcheck"},
    "top": {"design": "design.json", "bench": "tb/lce_tb_xcheck.sv", "top": "lce_tb_xcheck"},
}
BANK_MODEL = "tb/models/fakeregfile_128x64.sv"
PASS_LINE = "XCHECK PASS"
RUN_SECONDS = 600

# Icarus 13 cannot elaborate a select inside an element of a two-dimensional packed
# array when the element index is a loop variable. Those lines are simulated from
# copies with an equivalent select, and each rewrite must match exactly once.
ICARUS_REWRITES = {
    "rtl/lane/lane_enc_bdi.sv": [
        ("column[i] = chosen[i][b];", "column[i] = first_base[i] & line[i*ELEMENT_BITS + b];"),
    ],
    "rtl/top/lce_read_return.sv": [
        ("(lane_entry[k][LOW +: WIDTH] & {WIDTH{grant_copy[k]}})",
         "(WIDTH'(lane_entry[k] >> LOW) & {WIDTH{grant_copy[k]}})"),
    ],
}


def cell_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    if not os.path.exists(path):
        sys.exit(f"xcheck: ASAP7 sequential cell models not found at {path}")
    return path


def rtl_files(level, replace, work):
    with open(os.path.join(ROOT, LEVELS[level]["design"])) as handle:
        files = json.load(handle)["files"]
    for original in replace:
        if original not in files:
            sys.exit(f"xcheck: {original} is not a source of the {level} level")

    sources = []
    for name in files:
        path = replace.get(name, os.path.join(ROOT, name))
        if name in ICARUS_REWRITES:
            with open(path) as handle:
                text = handle.read()
            for old, new in ICARUS_REWRITES[name]:
                if text.count(old) != 1:
                    sys.exit(f"xcheck: the Icarus rewrite of {name} no longer matches; check the file by hand")
                text = text.replace(old, new)
            path = os.path.join(work, "icarus_" + os.path.basename(name))
            with open(path, "w") as handle:
                handle.write(text)
        sources.append(path)
    return sources


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            code = None
    with open(log) as handle:
        return code, handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    parser.add_argument("--out", help="work folder (default build/verif/xcheck/LEVEL)")
    args = parser.parse_args()

    replace = {}
    for item in args.replace:
        original, _, copy = item.partition("=")
        if not copy or not os.path.exists(copy):
            sys.exit(f"xcheck: bad --replace {item}")
        replace[original] = os.path.abspath(copy)

    level = LEVELS[args.level]
    work = os.path.abspath(args.out or os.path.join(ROOT, "build", "verif", "xcheck", args.level))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # COMPILE
    image = os.path.join(work, "sim.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", level["top"], "-l", cell_models()]
    command += rtl_files(args.level, replace, work)
    command += [os.path.join(ROOT, BANK_MODEL), os.path.join(ROOT, level["bench"])]
    code, text = run(command, os.path.join(work, "compile.log"))
    errors = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.IGNORECASE)]
    if code != 0 or errors or not os.path.exists(image):
        print("\n".join(errors[:20]))
        print(f"XCHECK FAIL {args.level}: Icarus did not compile the design (exit {code}), see {work}/compile.log")
        return 1

    # RUN
    code, text = run(["vvp", "-n", image], os.path.join(work, "run.log"), timeout=RUN_SECONDS)
    lines = [line.strip() for line in text.splitlines()[1:] if line.strip()]
    failures = [line for line in lines if re.search(r"\b(ERROR|FAIL|FATAL)\b", line) or "Error" in line]
    for line in failures[:20]:
        print(line)
    if code is None:
        reason = f"the simulation ran past {RUN_SECONDS} s"
    elif code != 0:
        reason = f"the simulation exited with {code}"
    elif failures:
        reason = f"{len(failures)} error lines"
    elif PASS_LINE not in lines:
        reason = f"no '{PASS_LINE}' line"
    else:
        summary = [line for line in lines if "cycles checked" in line or "edges checked" in line]
        print(summary[-1] if summary else "")
        print(f"XCHECK PASS {args.level}: every control output known after reset ({work}/run.log)")
        return 0
    print(f"XCHECK FAIL {args.level}: {reason}, see {work}/run.log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
