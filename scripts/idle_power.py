#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..'))
KIT = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')
PERIOD_NS = 0.943
VT_SUFFIXES = ('R', 'L', 'SL')

# Trace depths reach the nets of the design and of its hardened instances.
LEVELS = {
    'lane': {
        'top': 'nairn_lane',
        'bench': 'nairn_lane_power_tb',
        'bench_files': ['tb/nairn_lane_tb.sv', 'tb/power/nairn_lane_power_tb.sv'],
        'bench_scope': ['nairn_lane_power_tb', 'bench', 'dut'],
        'bench_depth': 3,
        'idle_bench': 'nairn_lane_idle_tb',
        'idle_scope': ['nairn_lane_idle_tb', 'dut'],
        'idle_depth': 2,
        'sdc': 'constraints/nairn_lane/func.sdc',
    },
    'top': {
        'top': 'nairn_lce',
        'bench': 'nairn_lce_power_tb',
        'bench_files': ['tb/nairn_lce_tb.sv', 'tb/power/nairn_lce_power_tb.sv'],
        'bench_scope': ['nairn_lce_power_tb', 'bench', 'dut'],
        'bench_depth': 4,
        'idle_bench': 'nairn_lce_idle_tb',
        'idle_scope': ['nairn_lce_idle_tb', 'dut'],
        'idle_depth': 3,
        'sdc': 'constraints/nairn_lce/func.sdc',
    },
}


class Failure(Exception):
    pass


def log(text):
    print(text, flush=True)


def run(command, log_path, cwd=ROOT, env=None):
    start = time.time()
    with open(log_path, 'w') as handle:
        handle.write(' '.join(command) + '\n')
        handle.flush()
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, env=env)
    return result.returncode, time.time() - start


# CELL MODELS
# The kit ships behavioural models of its RVT cells only. The LVT and SLVT
# cells have the same functions, so the RVT modules are repeated under their
# names. Physical-only cells get empty modules.
#
# Under Verilator the output of the kit's flop UDP can change before every
# flop of the same clock edge has sampled it, so a flop behind more tree
# buffers or a clock gate takes the new value. The UDP is therefore replaced
# by a nonblocking register. Cells still built on a flop UDP after that (the
# set and reset flops) are left out, so that a netlist using one fails to build.
FLOP_UDP = re.compile(r'^(\s*)altos_dff\s*\(\s*(\w+)\s*,\s*\w+\s*,\s*(\w+)\s*,\s*(\w+)\s*,\s*\w+\s*\)\s*;', re.M)
ANY_FLOP_UDP = re.compile(r'^\s*altos_dff(_r|_s|_sr_\d)?\s*\(', re.M)
CLOCK_CHECK_UDP = re.compile(r'^\s*altos_dff_err\s*\([^;]*\);\n', re.M)


def nonblocking_flop(match):
    indent, output, clock, data = match.groups()
    return ('%sreg %s_state;\n%salways @(posedge %s) %s_state <= %s;\n%sassign %s = %s_state;'
            % (indent, output, indent, clock, output, data, indent, output, output))


# Verilator ignores the timing section of each model but for the delayed
# copies of the inputs that $setuphold drives. The section is cut and those
# copies become plain assignments, which saves about a quarter of the
# memory of the lane's build.
TIMING = re.compile(r'\n\s*// Timing\n.*?endspecify', re.S)


def without_timing(model):
    match = TIMING.search(model)
    if not match:
        return model
    delayed = sorted(set(re.findall(r'\bdelayed_(\w+)', match.group(0))))
    assigns = ''.join('\n\tassign delayed_%s = %s;' % (name, name) for name in delayed)
    return model[:match.start()] + assigns + model[match.end():]


def write_cell_models(path):
    source = os.path.join(KIT, 'verilog', 'stdcell')
    primitives = {}
    modules = []
    for name in sorted(glob.glob(os.path.join(source, 'asap7sc7p5t_*_RVT_TT_*.v'))) + [os.path.join(source, 'empty.v')]:
        text = open(name).read()
        for match in re.finditer(r'^primitive\s+(\w+).*?^endprimitive', text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r'^module\b.*?^endmodule', text, re.S | re.M):
            model, flops = FLOP_UDP.subn(nonblocking_flop, match.group(0))
            if ANY_FLOP_UDP.search(model):
                continue
            if flops:
                model = CLOCK_CHECK_UDP.sub('', model)
            model = without_timing(model)
            for suffix in VT_SUFFIXES:
                modules.append(model.replace('_ASAP7_75t_R', '_ASAP7_75t_' + suffix))
    # Only the nets of the netlist are read from the value dump, so the
    # signals inside the cells, six in seven of the traced ones, are left out.
    with open(path, 'w') as handle:
        handle.write('`timescale 1ns/1ps\n/* verilator tracing_off */\n')
        handle.write('\n\n'.join(list(primitives.values()) + modules) + '\n')


# NETLIST
def unescape(name):
    return name[1:].rstrip() if name.startswith('\\') else name.rstrip()


def read_netlist(paths, top):
    """Ports, and each net's cell pins, of every module in the files."""
    modules = {}
    token = r'(\\\S+\s|[A-Za-z_][\w$]*)'
    port_re = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?' + token + r'\s*;')
    inst_re = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+' + token + r'\s*\(')
    bus_re = re.compile(r'\.([A-Za-z_][\w$]*)\s*\(\{([^}]*)\}\s*\)')
    pin_re = re.compile(r'\.([A-Za-z_][\w$]*)\s*\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)?\s*\)')
    for path in paths:
        module = None
        statement = ''
        for line in open(path):
            if module is None:
                match = re.match(r'^\s*module\s+(\S+)', line)
                if match:
                    module = {'ports': [], 'cells': []}
                    modules[match.group(1)] = module
                    statement = ''
                continue
            if line.strip().startswith('endmodule'):
                module = None
                continue
            statement += line
            if ';' not in line:
                continue
            text = statement
            statement = ''
            match = port_re.match(text)
            if match:
                direction, high, low, name = match.groups()
                name = unescape(name)
                if high is None:
                    module['ports'].append((name, direction))
                else:
                    step = -1 if int(high) >= int(low) else 1
                    for bit in range(int(high), int(low) + step, step):
                        module['ports'].append(('%s[%d]' % (name, bit), direction))
                continue
            match = inst_re.match(text)
            if match and match.group(1) not in ('wire', 'assign', 'input', 'output', 'inout'):
                pins = [(pin, unescape(net)) for pin, net in pin_re.findall(text) if net]
                for pin, items in bus_re.findall(text):
                    bits = [unescape(item.strip()) for item in items.split(',')]
                    for bit, net in zip(range(len(bits) - 1, -1, -1), bits):
                        if not net.startswith("1'b"):
                            pins.append(('%s[%d]' % (pin, bit), net))
                module['cells'].append((match.group(1), unescape(match.group(2)), pins))
    if top not in modules:
        raise Failure('module %s is not in %s' % (top, ' '.join(paths)))
    return modules


def collect_pins(modules, name, path, pins):
    """Fills pins: net path -> cell pin paths, down through own modules."""
    module = modules[name]
    for cell_type, instance, connections in module['cells']:
        if cell_type in modules:
            collect_pins(modules, cell_type, path + [instance], pins)
        else:
            for pin, net in connections:
                pins.setdefault(tuple(path) + (net,), []).append(tuple(path) + (instance, pin))


# VALUE DUMP
def clock_activity(rise, period, start, stop):
    """Edges and high time in [start, stop) of a clock rising at rise + k * period and falling on whole periods."""
    toggles = 0
    high = 0
    edge = rise + ((start - rise) // period) * period
    while edge < stop:
        fall = edge - rise + period
        toggles += (start <= edge) + (start <= fall < stop)
        high += max(0, min(fall, stop) - max(edge, start))
        edge += period
    return toggles, high


def read_windows(vcd_path, scope, windows, period):
    """Toggles and high time of every bit under scope in each window (ps)."""
    codes = {}
    names = []
    stack = []
    handle = open(vcd_path)
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == '$scope':
            stack.append(fields[2])
        elif fields[0] == '$upscope':
            stack.pop()
        elif fields[0] == '$var':
            if tuple(stack[:len(scope)]) != tuple(scope) or fields[1] == 'real':
                continue
            width = int(fields[2])
            code = fields[3]
            local = tuple(stack[len(scope):])
            if width == 1:
                bits = [local + (fields[4],)]
            else:
                high, low = [int(x) for x in fields[5].strip('[]').split(':')]
                step = -1 if high >= low else 1
                bits = [local + ('%s[%d]' % (fields[4], bit),) for bit in range(high, low + step, step)]
            ids = []
            for bit_name in bits:
                ids.append(len(names))
                names.append(bit_name)
            codes.setdefault(code, []).append(ids)
        elif fields[0] == '$enddefinitions':
            break
    count = len(names)
    value = bytearray(count)
    last = [0] * count
    high = [0] * count
    toggles = [0] * count
    # Aliased nets share a code, so a code can stand for several bits each.
    scalars = {code: [ids[0] for ids in groups] for code, groups in codes.items() if len(groups[0]) == 1}
    clock_code = next((code for code, groups in codes.items() if any(names[ids[0]] == ('clk',) for ids in groups)), None)
    clock_rise = None
    vectors = {code: groups for code, groups in codes.items() if len(groups[0]) > 1}
    bounds = sorted(set(t for window in windows for t in window))
    snapshots = {}
    pending = list(bounds)
    now = 0
    end_time = 0

    def snapshot(at):
        return ([toggles[i] for i in range(count)],
                [high[i] + (at - last[i] if value[i] else 0) for i in range(count)])

    for line in handle:
        first = line[0]
        if first == '#':
            now = int(line[1:])
            end_time = now
            while pending and now >= pending[0]:
                snapshots[pending[0]] = snapshot(pending[0])
                pending.pop(0)
            continue
        if first in '01xz':
            code = line[1:].strip()
            targets = scalars.get(code)
            if targets is None:
                continue
            new = 1 if first == '1' else 0
            if code == clock_code and new and clock_rise is None:
                clock_rise = now
            for index in targets:
                if new != value[index]:
                    if value[index]:
                        high[index] += now - last[index]
                    last[index] = now
                    value[index] = new
                    toggles[index] += 1
        elif first == 'b':
            bits, code = line[1:].split()
            groups = vectors.get(code)
            if groups is None:
                continue
            bits = bits.rjust(len(groups[0]), '0')[-len(groups[0]):]
            for ids in groups:
                for index, bit in zip(ids, bits):
                    new = 1 if bit == '1' else 0
                    if new != value[index]:
                        if value[index]:
                            high[index] += now - last[index]
                        last[index] = now
                        value[index] = new
                        toggles[index] += 1
    for bound in pending:
        if bound <= end_time:
            snapshots[bound] = snapshot(bound)
    results = []
    for start, stop in windows:
        if start not in snapshots or stop not in snapshots:
            raise Failure('%s ends at %d ps, before the window %d to %d ps' % (vcd_path, end_time, start, stop))
        first_toggles, first_high = snapshots[start]
        last_toggles, last_high = snapshots[stop]
        activity = {}
        for i, name in enumerate(names):
            activity[name] = (last_toggles[i] - first_toggles[i], last_high[i] - first_high[i])
        # The simulator in use records the testbench clock, and every clock
        # net it merges with it, at the first rising edge only: the trace is
        # not told of the falling assignment. Those nets are given the
        # activity of the ideal clock when fewer than half its edges were seen.
        if clock_code is None or clock_rise is None:
            raise Failure('no clk port with a rising edge in %s' % vcd_path)
        ideal = clock_activity(clock_rise % period, period, start, stop)
        if activity[('clk',)][0] < ideal[0] // 2:
            for ids in codes[clock_code]:
                activity[names[ids[0]]] = ideal
            activity['clock nets rebuilt'] = len(codes[clock_code])
        else:
            activity['clock nets rebuilt'] = 0
        # aclk toggles at every rising edge of clk and is only checked.
        if ('aclk',) in activity and activity[('aclk',)][0] < ideal[0] // 4:
            raise Failure('aclk shows %d edges in a window of %d clk edges' % (activity[('aclk',)][0], ideal[0]))
        results.append(activity)
    return results


# SAIF
# The reader takes brackets, dots and dollars as they are, so only the
# divider, parentheses, spaces and backslashes are escaped.
def saif_name(text):
    return re.sub(r'([/()\s\\])', r'\\\1', text)


def write_saif(path, scope, duration, activity, pins, ports):
    """Writes each cell pin and port with the activity of its net."""
    tree = {}
    annotated = 0
    missing = []

    def add(pin_path, counts):
        node = tree
        for part in pin_path[:-1]:
            node = node.setdefault(part, {})
        node.setdefault(None, []).append((pin_path[-1], counts))

    for net_path, pin_list in pins.items():
        counts = activity.get(net_path)
        if counts is None:
            missing.append('/'.join(net_path))
            continue
        for pin_path in pin_list:
            add(pin_path, counts)
            annotated += 1
    for port in ports:
        counts = activity.get((port,))
        if counts is not None:
            add((port,), counts)

    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )',
             '(PROGRAM_NAME "idle_power.py")', '(DIVIDER / )', '(TIMESCALE 1 ps)',
             '(DURATION %d)' % duration]

    def emit(name, node, depth):
        lines.append('  ' * depth + '(INSTANCE ' + saif_name(name))
        entries = node.get(None, [])
        if entries:
            lines.append('  ' * depth + ' (NET')
            for pin, (toggle_count, high_time) in entries:
                lines.append('  ' * depth + '  (%s (T0 %d) (T1 %d) (TX 0) (TC %d) (IG 0))'
                             % (saif_name(pin), duration - high_time, high_time, toggle_count))
            lines.append('  ' * depth + ' )')
        for child, sub in node.items():
            if child is not None:
                emit(child, sub, depth + 1)
        lines.append('  ' * depth + ')')

    node = tree
    for part in reversed(scope):
        node = {part: node}
    for name, sub in node.items():
        emit(name, sub, 0)
    lines.append(')')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return annotated, missing


# POWER
def typical_libs():
    lib = os.path.join(KIT, 'lib', 'NLDM')
    files = []
    for vt in ('RVT', 'LVT', 'SLVT'):
        for pattern in ('AO_%s_TT_nldm_211120.lib.gz', 'INVBUF_%s_TT_nldm_220122.lib.gz',
                        'OA_%s_TT_nldm_211120.lib.gz', 'SEQ_%s_TT_nldm_220123.lib',
                        'SIMPLE_%s_TT_nldm_211120.lib.gz'):
            files.append(os.path.join(lib, 'asap7sc7p5t_' + pattern % vt))
    files.append(os.path.join(lib, 'fakeregfile_128x64.lib'))
    return files


def kit_lefs():
    lef = os.path.join(KIT, 'lef')
    return [os.path.join(lef, name) for name in
            ('asap7_tech_1x_201209.lef', 'asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
             'asap7sc7p5t_28_SL_1x_220121a.lef', 'fakeregfile_128x64.lef')]


def parse_power(text):
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total'):
            try:
                groups[fields[0]] = float(fields[4])
            except ValueError:
                pass
    match = re.search(r'^macro instances (\d+)$', text, re.M)
    if not match:
        raise Failure('no macro count in the tool log')
    macro = 0.0
    rows = 0
    for line in text[match.end():].splitlines():
        fields = line.split()
        if len(fields) == 5 and re.match(r'^[-+\d.e]+$', fields[3]):
            macro += float(fields[3])
            rows += 1
    if rows != int(match.group(1)):
        raise Failure('%d macro rows in the tool log, %s expected' % (rows, match.group(1)))
    match = re.search(r'^saif\s+(\d+)', text, re.M)
    annotated = int(match.group(1)) if match else 0
    match = re.search(r'^unannotated\s+(\d+)', text, re.M)
    unannotated = int(match.group(1)) if match else 0
    if 'Total' not in groups:
        raise Failure('no power report in the tool log')
    return groups, macro, annotated, unannotated


def measure(args, level, name, saif, scope, out):
    env = dict(os.environ)
    env['POWER_LIBS'] = ' '.join(typical_libs())
    env['POWER_SDC'] = level['sdc']
    env['POWER_SAIF'] = saif
    env['POWER_SCOPE'] = '/'.join(scope)
    env['PLATFORM_DIR'] = KIT
    if args.odb:
        env['POWER_ODB'] = args.odb
    else:
        env['POWER_TOP'] = level['top']
        env['POWER_NETLISTS'] = ' '.join(args.netlist)
        env['POWER_LEFS'] = ' '.join(kit_lefs())
        env['POWER_SPEF'] = ' '.join(item.replace('=', ' ', 1) for item in args.spef)
    log_path = os.path.join(out, name + '_power.log')
    code, seconds = run(['openroad', '-no_init', '-no_splash', '-exit', '-threads', str(args.threads),
                         os.path.join(ROOT, 'flow', 'power', 'power.tcl')], log_path, env=env)
    text = open(log_path).read()
    if code != 0:
        raise Failure('openroad failed on the %s window, see %s' % (name, log_path))
    groups, macro, annotated, unannotated = parse_power(text)
    standard = groups['Total'] - macro
    return {'groups_w': groups, 'macro_w': macro, 'standard_w': standard, 'pins_annotated': annotated,
            'pins_unannotated': unannotated, 'seconds': round(seconds, 1)}


# SIMULATION
def build(args, bench, depth, files, obj, out):
    stamp = hashlib.sha256()
    for name in files:
        stamp.update(name.encode())
        stamp.update(open(os.path.join(ROOT, name) if not os.path.isabs(name) else name, 'rb').read())
    stamp.update(str(depth).encode())
    digest = stamp.hexdigest()
    stamp_path = os.path.join(obj, 'inputs.sha256')
    binary = os.path.join(obj, 'sim')
    if os.path.exists(binary) and os.path.exists(stamp_path) and open(stamp_path).read() == digest:
        log('%s: build is up to date' % bench)
        return binary
    os.makedirs(obj, exist_ok=True)
    if os.path.exists(binary):
        os.remove(binary)

    # Verilator holds its memory until a --build has compiled, so the C++
    # is compiled in a second step.
    command = ['verilator', '--cc', '--exe', '--main', '--timing', '--timescale', '1ns/1ps', '-Wno-fatal',
               '-Wno-lint', '-Wno-style', '-Wno-UNOPTFLAT', '-Wno-MULTITOP', '-Wno-MODDUP', '-Wno-TIMESCALEMOD',
               '--trace', '--trace-underscore', '--trace-depth', str(depth), '--top-module', bench,
               '--threads', '1', '--output-split-cfuncs', '1000', '--Mdir', obj, '-o', 'sim'] + files
    build_log = os.path.join(out, bench + '_build.log')
    code, seconds = run(command, build_log)
    if code == 0:
        command = ['make', '-C', obj, '-f', 'V%s.mk' % bench, '-j', str(args.build_threads)]
        code, compile_seconds = run(command, os.path.join(out, bench + '_compile.log'))
        seconds += compile_seconds
        build_log = os.path.join(out, bench + '_compile.log')
    if code != 0 or not os.path.exists(binary):
        raise Failure('%s did not build, see %s' % (bench, build_log))
    with open(stamp_path, 'w') as handle:
        handle.write(digest)
    log('%s: built in %.0f s' % (bench, seconds))
    return binary


def simulate(binary, plusargs, vcd, log_path):
    code, seconds = run([binary] + plusargs + ['+vcd=' + vcd], log_path)
    text = open(log_path).read()
    figures = {m.group(1): float(m.group(2)) for m in re.finditer(r'^FIGURE (\w+) ([-\d.]+)', text, re.M)}
    if not os.path.isfile(vcd):
        raise Failure('%s wrote no value dump, see %s' % (os.path.basename(binary), log_path))
    ended = 'Verilog $finish' in text and re.search(r'^BENCH (PASS|FAIL)', text, re.M) and 'watchdog' not in text
    if code != 0 or not ended:
        raise Failure('%s did not reach its end (exit %d), see %s' % (os.path.basename(binary), code, log_path))
    passed = re.search(r'^BENCH PASS', text, re.M) is not None
    return figures, passed, seconds


def window(figures, start, stop, log_path):
    for name in (start, stop):
        if name not in figures:
            raise Failure('FIGURE %s missing from %s' % (name, log_path))
    return int(round(figures[start] * 1000)), int(round(figures[stop] * 1000))


def main():
    parser = argparse.ArgumentParser(description='Idle to full-load standard-cell power from gate-level runs.')
    parser.add_argument('--level', choices=sorted(LEVELS), required=True)
    parser.add_argument('--netlist', action='append', required=True, help='top netlist first')
    parser.add_argument('--spef', action='append', default=[], help='PATH=FILE, PATH "." for the top')
    parser.add_argument('--odb', help='placed database instead of netlist and SPEF, with estimated wires')
    parser.add_argument('--out', required=True)
    parser.add_argument('--idle-plusarg', action='append', default=[])
    parser.add_argument('--limit-pct', type=float, default=14.0)
    parser.add_argument('--min-annotated-pct', type=float, default=95.0)
    parser.add_argument('--threads', type=int, default=1, help='OpenROAD threads')
    parser.add_argument('--build-threads', type=int, default=2, help='compile jobs of a Verilator build')
    parser.add_argument('--development', action='store_true',
                        help='older netlist: figures are marked, bench errors are reported but not fatal')
    args = parser.parse_args()
    level = LEVELS[args.level]
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    result = {'level': args.level, 'development': args.development, 'netlist': args.netlist,
              'parasitics': args.odb and 'estimated from ' + args.odb or args.spef,
              'corner': 'typical (TT libraries)', 'limit_pct': args.limit_pct}
    try:
        # INPUTS
        inputs = list(args.netlist) + [item.split('=', 1)[-1] for item in args.spef]
        inputs += [args.odb] if args.odb else []
        inputs += typical_libs()
        for name in inputs:
            if not os.path.isfile(os.path.join(ROOT, name)):
                raise Failure('missing input: %s' % name)
        if not args.odb and not args.spef:
            raise Failure('missing input: no SPEF given')

        # BUILD
        sim_dir = os.path.join(os.path.dirname(out), 'sim_' + args.level)
        os.makedirs(sim_dir, exist_ok=True)
        cells = os.path.join(sim_dir, 'cells.v')
        write_cell_models(cells)
        common = ['rtl/nairn_pkg.sv', cells, 'tb/models/fakeregfile_128x64.sv'] + list(args.netlist)
        load_binary = build(args, level['bench'], level['bench_depth'], common + level['bench_files'],
                            os.path.join(sim_dir, 'workload'), out)
        idle_binary = build(args, level['idle_bench'], level['idle_depth'],
                            common + ['tb/power/%s.sv' % level['idle_bench']],
                            os.path.join(sim_dir, 'idle'), out)

        # RUNS
        load_vcd = os.path.join(out, 'workload.vcd')
        load_log = os.path.join(out, 'workload_sim.log')
        figures, load_pass, seconds = simulate(load_binary, ['+test=workload', '+period_ns=%.3f' % PERIOD_NS],
                                               load_vcd, load_log)
        log('workload run: %.0f s, bench %s' % (seconds, 'PASS' if load_pass else 'FAIL'))
        load_window = window(figures, 'load_start_ns', 'load_end_ns', load_log)
        quiet_window = window(figures, 'idle_start_ns', 'idle_end_ns', load_log)

        idle_vcd = os.path.join(out, 'idle.vcd')
        idle_log = os.path.join(out, 'idle_sim.log')
        idle_figures, idle_pass, seconds = simulate(idle_binary, ['+period_ns=%.3f' % PERIOD_NS] + args.idle_plusarg,
                                                    idle_vcd, idle_log)
        log('idle run: %.0f s, bench %s' % (seconds, 'PASS' if idle_pass else 'FAIL'))
        idle_window = window(idle_figures, 'idle_start_ns', 'idle_end_ns', idle_log)
        result['bench_pass'] = {'workload': load_pass, 'idle': idle_pass}
        if not (load_pass and idle_pass) and not args.development:
            raise Failure('a bench failed on this netlist, see %s and %s' % (load_log, idle_log))

        # ACTIVITY
        modules = read_netlist([os.path.join(ROOT, n) for n in args.netlist], level['top'])
        pins = {}
        collect_pins(modules, level['top'], [], pins)
        ports = [name for name, _ in modules[level['top']]['ports']]
        windows = {}
        period = int(round(PERIOD_NS * 1000))
        load_activity, quiet_activity = read_windows(load_vcd, level['bench_scope'], [load_window, quiet_window],
                                                     period)
        idle_activity, = read_windows(idle_vcd, level['idle_scope'], [idle_window], period)
        for name, scope, span, activity in (('load', level['bench_scope'], load_window, load_activity),
                                            ('workload_idle', level['bench_scope'], quiet_window, quiet_activity),
                                            ('idle', level['idle_scope'], idle_window, idle_activity)):
            saif = os.path.join(out, name + '.saif')
            annotated, missing = write_saif(saif, scope, span[1] - span[0], activity, pins, ports)
            if missing:
                with open(os.path.join(out, name + '_nets_not_dumped.txt'), 'w') as handle:
                    handle.write('\n'.join(sorted(missing)) + '\n')
            windows[name] = {'from_ns': span[0] / 1000.0, 'to_ns': span[1] / 1000.0, 'saif': saif,
                             'nets_not_dumped': len(missing), 'scope': scope,
                             'clock_nets_rebuilt': activity.pop('clock nets rebuilt')}

        # POWER
        for name, entry in windows.items():
            entry.update(measure(args, level, name, entry['saif'], entry['scope'], out))
            share = 100.0 * entry['pins_annotated'] / max(1, entry['pins_annotated'] + entry['pins_unannotated'])
            entry['annotated_pct'] = round(share, 2)
            log('%-14s %8.3f to %8.3f ns  standard cells %.4f mW (clock group %.4f mW)  macros %.4f mW  '
                'annotated %.2f%% of %d pins'
                % (name, entry['from_ns'], entry['to_ns'], entry['standard_w'] * 1e3,
                   entry['groups_w'].get('Clock', 0.0) * 1e3, entry['macro_w'] * 1e3, share,
                   entry['pins_annotated'] + entry['pins_unannotated']))
        result['windows'] = windows
        ratio = 100.0 * windows['idle']['standard_w'] / windows['load']['standard_w']
        result['idle_ratio_pct'] = round(ratio, 2)
        result['workload_idle_ratio_pct'] = round(
            100.0 * windows['workload_idle']['standard_w'] / windows['load']['standard_w'], 2)
        mark = ' (development figure)' if args.development else ''
        log('FIGURE idle_ratio_pct %.2f%s' % (ratio, mark))
        log('FIGURE workload_idle_ratio_pct %.2f%s' % (result['workload_idle_ratio_pct'], mark))
        problems = []
        for name, entry in windows.items():
            if entry['annotated_pct'] < args.min_annotated_pct:
                problems.append('%s window: activity on %.2f%% of pins, under %.0f%%'
                                % (name, entry['annotated_pct'], args.min_annotated_pct))
        if ratio > args.limit_pct:
            problems.append('idle standard-cell power is %.2f%% of full load, over %.0f%%' % (ratio, args.limit_pct))
        if problems:
            raise Failure('; '.join(problems))
        result['verdict'] = 'PASS'
        status = 0
    except Failure as error:
        result['verdict'] = 'FAIL'
        result['reason'] = str(error)
        log('IDLE POWER FAIL: %s' % error)
        status = 1
    with open(os.path.join(out, 'result.json'), 'w') as handle:
        json.dump(result, handle, indent=2)
    if status == 0:
        log('IDLE POWER PASS')
    return status


if __name__ == '__main__':
    sys.exit(main())
