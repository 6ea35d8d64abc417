#!/usr/bin/env python3
"""One line for each scan chain of a chain list: ports, clock, length, level, first and last flop."""
import argparse
import re
import sys


def read_chains(path):
    level = None
    lane_level = None
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if line.startswith('#'):
                match = re.match(r'# (\S+) scan chains from (\S+)', line)
                if match and level is None:
                    level = match.group(1)
                match = re.search(r'\((\S+) scan chains from', line)
                if line.startswith('# lane chains') and match:
                    lane_level = match.group(1)
                continue
            match = re.fullmatch(r'chain (\d+) clock (\S+) length (\d+)', line)
            if match:
                chains.append({'bit': int(match.group(1)), 'clock': match.group(2),
                               'length': int(match.group(3)), 'flops': []})
            elif chains and line and ' ' not in line:
                chains[-1]['flops'].append(line)
            else:
                raise ValueError(f"{path}:{number}: unread line: {line}")
    if level is None or not chains:
        raise ValueError(f"{path}: no level line or no chain")
    return level, lane_level, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--chains', required=True, help='list of flow/scan_chain_list.tcl')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        level, lane_level, chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"scan summary: {error}", file=sys.stderr)
        return 1

    faults = []
    bits = [chain['bit'] for chain in chains]
    if sorted(bits) != list(range(len(chains))):
        faults.append(f"chain bits are not 0 to {len(chains) - 1}")
    rows = []
    for chain in chains:
        flops = chain['flops']
        if len(flops) != chain['length'] or not flops:
            faults.append(f"chain {chain['bit']}: {len(flops)} flops listed against a length of {chain['length']}")
            continue
        instance = '-'
        chain_level = level
        match = re.match(r'([^/]+)/', flops[0])
        if match:
            instance = match.group(1)
            chain_level = lane_level
            if chain_level is None or any(not flop.startswith(instance + '/') for flop in flops):
                faults.append(f"chain {chain['bit']}: flops of a block without the block's list, or of two blocks")
                continue
        rows.append([str(chain['bit']), f"scan_in[{chain['bit']}]", f"scan_out[{chain['bit']}]", chain['clock'],
                     str(chain['length']), chain_level, instance, flops[0], flops[-1]])
    if faults:
        for fault in faults:
            print(f"scan summary error: {fault}", file=sys.stderr)
        return 1

    with open(args.out, 'w') as handle:
        handle.write(f"# {level} scan chains, summarized from {args.chains} by scripts/handoff/scan_summary.py\n")
        handle.write('\t'.join(['chain', 'scan_in', 'scan_out', 'clock', 'length', 'level', 'instance',
                                'first_flop', 'last_flop']) + '\n')
        for row in rows:
            handle.write('\t'.join(row) + '\n')
    lengths = [int(row[4]) for row in rows]
    print(f"scan summary: {level}: {len(rows)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} flops, written to {args.out}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
