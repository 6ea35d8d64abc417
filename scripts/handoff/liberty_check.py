#!/usr/bin/env python3
"""Compare a block's Liberty view with the port timing of its final layout."""
import argparse
import math
import os
import re
import sys


# LIBERTY READER
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty text at offset {position}")
            return
        position = match.end()
        if match.group(1):
            continue
        word = match.group(2) or match.group(3) or match.group(4)
        if word is None:
            return
        yield word.replace('\\\n', '')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    stream = list(tokens(text))
    root = Group('root', [])
    stack = [root]
    index = 0
    while index < len(stream):
        word = stream[index]
        if word == '}':
            stack.pop()
            index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else ''
        if following == ':':
            end = stream.index(';', index)
            stack[-1].attributes[word] = ' '.join(unquote(item) for item in stream[index + 2:end])
            index = end + 1
        elif following == '(':
            end = stream.index(')', index)
            args = [unquote(item) for item in stream[index + 2:end] if item != ',']
            after = stream[end + 1] if end + 1 < len(stream) else ';'
            if after == '{':
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[word] = args
                index = end + 2 if after == ';' else end + 1
        else:
            raise ValueError(f"unexpected Liberty token {word!r} near token {index}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces in the Liberty file")
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.split(',') if value.strip()]


def read_liberty(path, cell_name):
    with open(path) as handle:
        root = parse(handle.read())
    cells = [cell for library in root.find('library') for cell in library.find('cell')
             if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {cell_name}")
    pins = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins.append(group)
        elif group.kind == 'bus':
            pins.extend(group.find('pin'))
    arcs = {}
    directions = {}
    capacitances = {}
    transitions = {}
    for pin in pins:
        name = pin.args[0]
        directions[name] = pin.attributes.get('direction', '')
        capacitances[name] = float(pin.attributes.get('capacitance', 0.0))
        if 'max_transition' in pin.attributes:
            transitions[name] = float(pin.attributes['max_transition'])
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type', '')
            related = timing.attributes.get('related_pin', '')
            tables = {}
            for table in timing.groups:
                values = numbers(table.attributes.get('values', []))
                index = numbers(table.attributes.get('index_1', []))
                tables[table.kind] = (index, values)
            arcs[(name, kind, related)] = tables
    return directions, capacitances, transitions, arcs


# The timer's lookup in a table of one index: linear between the two nearest
# points, and along the end segment outside the index.
def lookup(index, values, load):
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)


# PORT TIMING
def read_timing(paths):
    inputs = {}
    outputs = {}
    for path in paths:
        read_timing_file(path, inputs, outputs)
    if not inputs or not outputs:
        raise ValueError(f"{', '.join(paths)}: no input or no output timing")
    return inputs, outputs


# Every session writes the same input margins, which must agree.
def read_timing_file(path, inputs, outputs):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            if fields[0] == 'input' and len(fields) == 7 and fields[2] in ('setup', 'hold') \
                    and fields[3] in ('rise', 'fall'):
                key = (fields[1], fields[2], fields[3], float(fields[4]))
                value = (float(fields[5]), float(fields[6]))
                if inputs.setdefault(key, value) != value:
                    raise ValueError(f"{path}:{number}: {' '.join(key)} differs from another session")
            elif fields[0] == 'output' and len(fields) == 6 and fields[2] == 'clock_to_output' \
                    and fields[3] in ('rise', 'fall'):
                outputs[(fields[1], fields[3], float(fields[4]))] = float(fields[5])
            else:
                raise ValueError(f"{path}:{number}: unread line: {line.strip()}")


def reached(value):
    return math.isfinite(value) and abs(value) < 1e6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--timing', required=True, nargs='+', help='tables of flow/handoff/port_timing.tcl')
    parser.add_argument('--cell', required=True)
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--tolerance', type=float, required=True, help='ps')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    try:
        directions, capacitances, transitions, arcs = read_liberty(args.liberty, args.cell)
        inputs, outputs = read_timing(args.timing)
    except (OSError, ValueError) as error:
        print(f"liberty check: {error}", file=sys.stderr)
        return 1

    faults = []
    rows = []

    def compare(what, view, layout):
        difference = view - layout
        rows.append((abs(difference), what, view, layout))
        if abs(difference) > args.tolerance:
            faults.append(f"{what}: view {view:.2f} ps, layout {layout:.2f} ps, off by {difference:+.2f} ps")

    # Setup and hold
    # The parent derates no timing check of the view, so the arcs must hold
    # the margins with the derates, at each input transition of the tables.
    # No input may take a slower edge than its table reaches.
    kinds = {'setup': 'setup_rising', 'hold': 'hold_rising'}
    sides = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}
    timed_inputs = {name for name, _, _, _ in inputs}
    ocv = {'setup': 0.0, 'hold': 0.0}
    for (name, check, edge, transition), (nominal, derated) in sorted(inputs.items()):
        tables = arcs.get((name, kinds[check], args.clock))
        if not reached(derated):
            if tables:
                faults.append(f"{name} {check}: arc in the view, but no path from the port in the layout")
            continue
        ocv[check] = max(ocv[check], abs(derated - nominal))
        table = (tables or {}).get(sides[edge])
        if table is None or not table[0] or len(table[1]) != len(table[0]) or transition not in table[0]:
            faults.append(f"{name} {check} {edge}: no table over input transition at {transition:g} ps in the view")
            continue
        limit = transitions.get(name)
        if limit is None or limit > table[0][-1]:
            faults.append(f"{name}: max_transition {limit} beyond the table's last transition {table[0][-1]:g} ps")
            continue
        compare(f"{name} {check} {edge} at {transition:g} ps", lookup(*table, transition), derated)

    # Clock to output
    # The parent derates these arcs itself, so they are compared without
    # derates. The parent adds the output pin's capacitance to its own load
    # and reads the table there.
    timed_outputs = {name for name, _, _ in outputs}
    tables_by_edge = {'rise': 'cell_rise', 'fall': 'cell_fall'}
    for (name, edge, load), delay in sorted(outputs.items()):
        tables = arcs.get((name, 'rising_edge', args.clock))
        if not reached(delay):
            if tables:
                faults.append(f"{name}: clock to output arc in the view, but no path in the layout")
            continue
        table = (tables or {}).get(tables_by_edge[edge])
        if table is None:
            faults.append(f"{name} clock to output {edge}: no arc in the view")
            continue
        index, values = table
        if not index or len(values) != len(index) or index != sorted(set(index)):
            faults.append(f"{name} clock to output {edge}: table is not a load index with its values")
            continue
        compare(f"{name} clock to output {edge} at {load:g} fF",
                lookup(index, values, load + capacitances.get(name, 0.0)), delay)

    # Ports on one side only
    for name, direction in sorted(directions.items()):
        if direction == 'input' and name not in timed_inputs and any(
                key[0] == name and key[1] in kinds.values() for key in arcs):
            faults.append(f"{name}: setup or hold arc in the view, but the port is not in the layout timing")
        if direction == 'output' and name not in timed_outputs:
            faults.append(f"{name}: output in the view, but not in the layout timing")
    for name in sorted(timed_inputs | timed_outputs):
        if name not in directions:
            faults.append(f"{name}: port of the layout missing from the view")

    rows.sort(reverse=True)
    with open(args.report, 'w') as report:
        report.write(f"# {args.liberty} against {' '.join(args.timing)}, tolerance {args.tolerance} ps\n")
        for fault in faults:
            report.write(f"mismatch: {fault}\n")
        report.write("# difference  arc  view  layout (ps)\n")
        for difference, what, view, layout in rows:
            report.write(f"{difference:8.3f}  {what}  {view:.3f}  {layout:.3f}\n")
    for label, selected in (('setup and hold', [row for row in rows if ' clock to output ' not in row[1]]),
                            ('clock to output', [row for row in rows if ' clock to output ' in row[1]])):
        over = sum(1 for row in selected if row[0] > args.tolerance)
        worst = f"worst {selected[0][0]:.2f} ps at {selected[0][1]}" if selected else "nothing compared"
        print(f"liberty check: {os.path.basename(args.liberty)}: {label}: {len(selected)} values, {worst}, "
              f"{over} over {args.tolerance} ps")
    print(f"liberty check: OCV derates in the layout margins: up to {ocv['setup']:.1f} ps of setup "
          f"and {ocv['hold']:.1f} ps of hold")
    pin_load = max([capacitances.get(name, 0.0) for name in timed_outputs] or [0.0])
    print(f"liberty check: output pin capacitance up to {pin_load:.2f} fF, added to each load")
    if not rows:
        faults.append("nothing compared")
    for fault in faults[:40]:
        print(f"liberty check error: {fault}", file=sys.stderr)
    if faults:
        print(f"liberty check: {len(faults)} mismatches in {args.liberty}", file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
