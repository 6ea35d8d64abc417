import math
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LANE_VIEWS = os.path.join(ROOT, "build", "flow", "nairn_lane", "views")
BANK = "fakeregfile_128x64"
LANE = "nairn_lane"

# Library file names by corner, as the ASAP7 platform lists them, for every
# threshold voltage that synthesis may use.
CORNER_VIEW = {"SS": "slow", "TT": "typical", "FF": "fast"}
VOLTAGE_CLASSES = ("RVT", "LVT", "SLVT")
LIBRARY_PATTERNS = (
    "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
)


class CheckError(Exception):
    """An input that is missing, incomplete or unreadable."""


def corner_libraries(level, corner, lane_views=LANE_VIEWS):
    if corner not in CORNER_VIEW:
        raise CheckError(f"unknown corner {corner}")
    files = [os.path.join(LIB_DIR, pattern.format(vt=vt, corner=corner))
             for vt in VOLTAGE_CLASSES for pattern in LIBRARY_PATTERNS]
    files.append(os.path.join(LIB_DIR, f"{BANK}.lib"))
    if level == "nairn_lce":
        files.append(os.path.join(lane_views, f"{LANE}_{CORNER_VIEW[corner]}.lib"))
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"no library {path}")
    return files


def run_openroad(script, variables, log, timeout):
    """One openroad session on one thread; a time-out or a non-zero exit raises."""
    environment = dict(os.environ, TMPDIR="/tmp", **variables)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    with open(log, "w") as handle:
        try:
            code = subprocess.call(command, cwd=ROOT, env=environment, stdout=handle,
                                   stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad ran over {timeout} s; see {log}")
    if code != 0:
        raise CheckError(f"openroad stopped with exit {code}; see {log}")


def read_records(path):
    """The lines of a measurement file as token lists; the file must end in 'end'."""
    if not os.path.isfile(path):
        raise CheckError(f"no measurement {path}")
    records = [line.split() for line in open(path) if line.strip()]
    if not records or records[-1] != ["end"]:
        raise CheckError(f"{path} is incomplete (no closing 'end' line)")
    return records[:-1]


def header(records, path):
    fields = {}
    for record in records:
        if record[0] in ("level", "corner", "mode", "parasitics", "clocks", "clock_path_limit"):
            fields[record[0]] = " ".join(record[1:])
    for key in ("level", "corner", "mode"):
        if key not in fields:
            raise CheckError(f"{path} names no {key}")
    return fields


def number(text, where):
    """A figure from a report; 'INF' reads as infinite, anything else unreadable raises."""
    if text in ("INF", "inf"):
        return math.inf
    if text in ("-INF", "-inf"):
        return -math.inf
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"unreadable figure {text!r} in {where}")


class Verdict:
    """Prints one line an item and closes with the count; the exit code follows it."""

    def __init__(self, check):
        self.check = check
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, figure):
        print(f"{'PASS' if ok else 'FAIL'}  {self.check}/{name}  {figure}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, text):
        print(f"note: {text}", flush=True)

    def finish(self):
        if self.passed + self.failed == 0:
            self.item(False, "items", "nothing was judged")
        print(f"{self.check}: {self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed else 0


def guarded(check, body):
    """Runs a check body; an input that can't be read fails the check."""
    verdict = Verdict(check)
    try:
        body(verdict)
    except CheckError as error:
        verdict.item(False, "input", str(error))
    sys.exit(verdict.finish())
