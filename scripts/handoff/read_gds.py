"""GDS read back in KLayout"""

import argparse
import fnmatch
import sys

import klayout.db as db


def progress(design, text):
    print(f"read-back {design} gds: {text}", flush=True)


def fingerprint(layout, cell):
    """Own shapes per layer, child instances and outline of one cell."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    box = cell.dbbox()
    return shapes, cell.child_instances(), (round(box.width(), 3), round(box.height(), 3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--size", nargs=2, type=float, required=True, help="outline from the abstract, in um")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a block placed inside")
    parser.add_argument("--empty", action="append", default=[], help="pattern of cells that may be empty")
    options = parser.parse_args()
    design = options.design
    failures = []

    # read the layout
    layout = db.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    progress(design, f"read {options.gds}: {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
                     f"top cells {', '.join(tops)}")
    if tops != [design]:
        progress(design, f"FAIL the top cell must be {design} alone")
        return 1
    top = layout.top_cell()

    # compare the outline with the abstract
    box = top.dbbox()
    progress(design, f"outline {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um, "
                     f"abstract {options.size[0]:.3f} by {options.size[1]:.3f} um")
    if abs(box.width() - options.size[0]) > 0.01 or abs(box.height() - options.size[1]) > 0.01:
        failures.append("the layout's outline differs from the abstract's size")

    # find cells without layout
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in options.empty)]
    progress(design, f"{len(empty)} cells without shapes: {', '.join(sorted(empty)) or 'none'}")
    if len(allowed) < len(empty):
        failures.append(f"cells without layout: {', '.join(sorted(set(empty) - set(allowed)))}")

    # compare each placed block with its own hand-off layout
    for item in options.block:
        name, path = item.split("=", 1)
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        placed = sum(1 for _ in top.each_inst() if _.cell.name == name)
        block_layout = db.Layout()
        block_layout.read(path)
        own = block_layout.cell(name)
        if own is None:
            failures.append(f"no cell {name} in {path}")
            continue
        inside, alone = fingerprint(layout, cell), fingerprint(block_layout, own)
        progress(design, f"{name} placed {placed} times, {sum(inside[0].values())} shapes of its own in this layout, "
                         f"{sum(alone[0].values())} in {path}")
        if inside != alone:
            failures.append(f"the {name} inside differs from {path}")

    for failure in failures:
        progress(design, f"FAIL {failure}")
    if not failures:
        progress(design, "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
