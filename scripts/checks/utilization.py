#!/usr/bin/env python3
import argparse
import re

import common

LIMIT_PCT = 54.0
FILL_NAMES = ("FILLER", "DECAP")


def halos(config):
    """The row halo that the level's flow cuts around each macro, in um."""
    found = {}
    for line in open(config):
        match = re.match(r"\s*export\s+MACRO_ROWS_HALO_([XY])\s*\??=\s*([0-9.]+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"X", "Y"}:
        raise common.CheckError(f"{config} sets no MACRO_ROWS_HALO_X and _Y")
    return found["X"], found["Y"]


def union_area(boxes):
    """Area covered by axis-aligned boxes, overlaps counted once."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def judge(verdict, path, config, limit):
    records = common.read_records(path)
    level = next((record[1] for record in records if record[0] == "level"), None)
    core = next((list(map(float, record[1:5])) for record in records if record[0] == "core"), None)
    rows = next((float(record[2]) for record in records if record[0] == "rows"), None)
    if level is None or core is None:
        raise common.CheckError(f"{path} gives no level or core")
    halo_x, halo_y = halos(config)

    # Macro boxes grow by the halo and are clipped to the core.
    blocked = []
    for record in records:
        if record[0] != "macro":
            continue
        x0, y0, x1, y1 = map(float, record[3:7])
        box = (max(x0 - halo_x, core[0]), max(y0 - halo_y, core[1]),
               min(x1 + halo_x, core[2]), min(y1 + halo_y, core[3]))
        if box[0] < box[2] and box[1] < box[3]:
            blocked.append(box)

    cells = 0.0
    for record in records:
        if record[0] == "cell" and not record[1].upper().startswith(FILL_NAMES):
            cells += int(record[3]) * float(record[4])
    if cells <= 0.0:
        raise common.CheckError(f"{path} lists no standard cell")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - union_area(blocked)
    utilization = 100.0 * cells / free
    verdict.item(utilization <= limit, level,
                 f"{utilization:.1f}% ({cells:.0f} um2 of cells in {free:.0f} um2: core {core_area:.0f} um2 "
                 f"less {len(blocked)} macros with {halo_x:g} by {halo_y:g} um halos; at most {limit:.0f}%)")
    if rows is not None:
        verdict.note(f"placement rows cover {rows:.0f} um2, {100.0 * cells / rows:.1f}% of them used")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell utilization of the core left free by the macros and their halos.")
    parser.add_argument("cells", help="cell counts and outline of the level")
    parser.add_argument("--config", required=True, help="the level's flow configuration, for the halos")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()
    common.guarded("utilization", lambda verdict: judge(verdict, args.cells, args.config, args.limit))


if __name__ == "__main__":
    main()
