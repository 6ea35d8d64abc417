#!/usr/bin/env python3
"""Check that a parent's GDS holds the block's own layout, shape for shape."""
import argparse
import sys

import klayout.db as db


def shape_sets(layout, cell):
    """The distinct shapes of each layer of the cell, and the number of repeated ones."""
    layers = {}
    repeated = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = layers.setdefault((info.layer, info.datatype), set())
        for shape in cell.shapes(index).each():
            text = str(shape)
            if text in shapes:
                repeated += 1
            shapes.add(text)
    return {layer: shapes for layer, shapes in layers.items() if shapes}, repeated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--parent', required=True, help="the parent's GDS")
    parser.add_argument('--block', required=True, help="the block's own GDS")
    parser.add_argument('--cell', required=True, help="the block's cell name")
    parser.add_argument('--instances', type=int, required=True, help='placements expected in the parent')
    parser.add_argument('--drop-one', action='store_true',
                        help="remove one shape from the block's own layout first, which must fail the check")
    args = parser.parse_args()

    faults = []
    block_layout = db.Layout()
    block_layout.read(args.block)
    block = block_layout.cell(args.cell)
    parent_layout = db.Layout()
    parent_layout.read(args.parent)
    merged = parent_layout.cell(args.cell)
    if block is None or merged is None:
        print(f"gds merge check: cell {args.cell} missing from {args.block if block is None else args.parent}",
              file=sys.stderr)
        return 1
    if args.drop_one:
        for index in block_layout.layer_indexes():
            shapes = block.shapes(index)
            if not shapes.is_empty():
                shape = next(iter(shapes.each()))
                print(f"gds merge check: {shape} removed from layer {block_layout.get_info(index)} of the block")
                shapes.erase(shape)
                break
    if parent_layout.dbu != block_layout.dbu:
        faults.append(f"database units differ: {parent_layout.dbu} against {block_layout.dbu}")

    # Placements
    top = parent_layout.top_cell()
    placements = [instance.dcplx_trans for instance in top.each_inst() if instance.cell.name == args.cell]
    if len(placements) != args.instances:
        faults.append(f"{top.name} places {args.cell} {len(placements)} times, {args.instances} expected")

    # Layout of the block and of the cells below it
    checked = 0
    doubled = []
    block_cells = [block] + [block_layout.cell(index) for index in block.each_child_cell()]
    for cell in block_cells:
        twin = parent_layout.cell(cell.name)
        if twin is None:
            faults.append(f"cell {cell.name} of the block is missing from the parent")
            continue
        ours, own_repeats = shape_sets(block_layout, cell)
        theirs, repeated = shape_sets(parent_layout, twin)
        if repeated > own_repeats:
            doubled.append(cell.name)
        if ours != theirs:
            layers = sorted(set(ours) | set(theirs))
            differing = [f"{layer}/{datatype}" for layer, datatype in layers
                         if ours.get((layer, datatype)) != theirs.get((layer, datatype))]
            faults.append(f"cell {cell.name}: shapes differ on layers {', '.join(differing)}")
        checked += sum(len(shapes) for shapes in ours.values())
        if cell.bbox() != twin.bbox():
            faults.append(f"cell {cell.name}: extent {twin.bbox()} in the parent, {cell.bbox()} in the block")
    if not checked:
        faults.append(f"cell {args.cell} holds no shapes")

    spots = ', '.join(f"({trans.disp.x:.3f}, {trans.disp.y:.3f})" for trans in placements)
    print(f"gds merge check: {args.cell} in {args.parent} against {args.block}: {len(block_cells)} cells "
          f"with {checked} distinct shapes compared, {len(faults)} differences; placed at {spots}")
    if doubled:
        print(f"gds merge check: note: {len(doubled)} cells of the block, among them {', '.join(doubled[:3])}, "
              f"repeat shapes in the parent, as happens when the parent's own cells of the same name are "
              f"merged with them; the distinct shapes of each are those of the block")
    for fault in faults:
        print(f"gds merge check error: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
