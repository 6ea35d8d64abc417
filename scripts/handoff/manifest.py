#!/usr/bin/env python3
"""List every file of the hand-off with its size, SHA-256 and the run it came from."""
import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--handoff', required=True)
    parser.add_argument('--level', action='append', nargs=4, required=True,
                        metavar=('LEVEL', 'RUN', 'DATABASE', 'REPORT'),
                        help="a level, its run, its final database and its sign-off report.json")
    parser.add_argument('--read-by', action='append', nargs=2, default=[], metavar=('FILE', 'LEVEL'),
                        help="a hand-off file that the level's sign-off must have read as it is")
    parser.add_argument('--root', required=True, help='repository, for the commit')
    args = parser.parse_args()

    faults = []
    read_by = {}
    levels = {}
    for level, run, database, report in args.level:
        levels[level] = run
        try:
            with open(report) as handle:
                inputs = json.load(handle)['inputs']
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"{report}: {error}")
            continue
        for digest in inputs.values():
            read_by.setdefault(digest, []).append(level)

        # Parasitics and mode constraints come from sign-off, so sign-off must
        # have read this very database.
        if not any(path.endswith('/6_final.odb') and digest == sha256(database) for path, digest in inputs.items()):
            faults.append(f"{level}: the sign-off in {report} did not read {database} as it is now")

    commit = subprocess.run(['git', '-C', args.root, 'rev-parse', '--short', 'HEAD'],
                            capture_output=True, text=True).stdout.strip() or 'unknown'
    rows = []
    for folder, _, files in sorted(os.walk(args.handoff)):
        relative = os.path.relpath(folder, args.handoff)
        level = relative.split(os.sep)[0]
        if level not in levels:
            continue
        for name in sorted(files):
            path = os.path.join(folder, name)
            digest = sha256(path)
            rows.append([os.path.join(relative, name), str(os.path.getsize(path)), digest, levels[level],
                         ','.join(read_by.get(digest, [])) or '-'])
    if not rows:
        faults.append(f"no file in {args.handoff}")
    readers = {row[0]: row[4].split(',') for row in rows}
    for name, level in args.read_by:
        if level not in readers.get(name, []):
            faults.append(f"{name}: not as the sign-off of {level} read it")
    if faults:
        for fault in faults:
            print(f"manifest error: {fault}", file=sys.stderr)
        return 1

    with open(os.path.join(args.handoff, 'MANIFEST.tsv'), 'w') as handle:
        handle.write(f"# hand-off gathered at commit {commit} by scripts/handoff/manifest.py\n")
        handle.write('\t'.join(['file', 'bytes', 'sha256', 'run', 'read_by_signoff']) + '\n')
        for row in rows:
            handle.write('\t'.join(row) + '\n')
    print(f"manifest: {len(rows)} files, written to {os.path.join(args.handoff, 'MANIFEST.tsv')}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
