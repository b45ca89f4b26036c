# Mask layers that differ between two GDS files
#
# Run as: klayout -b -r flow/mask_diff.py -rd base=BASE.gds -rd changed=ECO.gds -rd report=FILE
# Each mask is the merged drawing of its layer, fill included, over the
# whole hierarchy. The report lists each mask with the area of the XOR.
import sys

import klayout.db as db

MASKS = [
    ("NWell", [(31, 0)]),
    ("Activ", [(1, 0), (1, 22)]),
    ("GatPoly", [(5, 0), (5, 22)]),
    ("nSD", [(7, 0)]),
    ("pSD", [(14, 0)]),
    ("Cont", [(6, 0)]),
    ("Metal1", [(8, 0), (8, 22)]),
    ("Via1", [(19, 0)]),
    ("Metal2", [(10, 0), (10, 22)]),
    ("Via2", [(29, 0)]),
    ("Metal3", [(30, 0), (30, 22)]),
    ("Via3", [(49, 0)]),
    ("Metal4", [(50, 0), (50, 22)]),
    ("Via4", [(66, 0)]),
    ("Metal5", [(67, 0), (67, 22)]),
    ("TopVia1", [(125, 0)]),
    ("TopMetal1", [(126, 0), (126, 22)]),
    ("TopVia2", [(133, 0)]),
    ("TopMetal2", [(134, 0), (134, 22)]),
]


def load(base_path, changed_path):
    layout = db.Layout()
    layout.read(base_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_diff: FAIL, {base_path} has {len(tops)} top cells")
    base_top = tops[0]
    base_top.name = "mask_diff_base"
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    layout.read(changed_path, options)
    tops = [cell for cell in layout.top_cells() if cell.cell_index() != base_top.cell_index()]
    if len(tops) != 1:
        sys.exit(f"mask_diff: FAIL, {changed_path} has {len(tops)} top cells")
    return layout, base_top, tops[0]


def mask(layout, top, store, layers):
    region = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), store)
    return region


def main():
    for name in ("base", "changed", "report"):
        if name not in globals():
            sys.exit(f"mask_diff: FAIL, -rd {name}=... is missing")
    print(f"mask_diff: reading {base} and {changed}")
    layout, base_top, changed_top = load(base, changed)
    store = db.DeepShapeStore()
    lines = []
    differing = []
    for name, layers in MASKS:
        before = mask(layout, base_top, store, layers)
        after = mask(layout, changed_top, store, layers)
        if before.is_empty() and after.is_empty():
            line = f"{name:<10} absent"
            print(f"mask_diff: {line}")
            lines.append(line)
            continue
        difference = before ^ after
        area = difference.area() / 1e6
        state = "changed" if not difference.is_empty() else "same"
        if state == "changed":
            differing.append(name)
        line = f"{name:<10} {state:<8} {difference.count():>8} polygons {area:>12.3f} um2"
        print(f"mask_diff: {line}")
        lines.append(line)
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write(f"changed: {' '.join(differing) if differing else 'none'}\n")
    print(f"mask_diff: {len(differing)} of {len(MASKS)} masks changed: {' '.join(differing) if differing else 'none'}")


main()
