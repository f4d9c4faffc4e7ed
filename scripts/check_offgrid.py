# Drawing grid outside the kit's SRAM
import argparse
import os
import sys

import klayout.db as kdb

GRID_NM = 5

parser = argparse.ArgumentParser(prog="python3 scripts/check_offgrid.py")
parser.add_argument("--gds", default="build/gourami_sbr/final.gds")
parser.add_argument("--black-box", default="RM_IHPSG13_1P_512x64_c2_bm_bist",
                    help="cell whose layout is left out, with every cell under it")
args = parser.parse_args()

print(f"check_offgrid: {args.gds}, {GRID_NM} nm grid, {args.black_box or 'no cell'} left out", flush=True)
if not os.path.isfile(args.gds):
    print(f"check_offgrid: cannot read {args.gds}")
    print("OFFGRID FAIL")
    sys.exit(1)
layout = kdb.Layout()
layout.read(args.gds)
grid = round(GRID_NM * 1e-3 / layout.dbu)

# find the cells to leave out
skipped = set()
black_box = layout.cell(args.black_box) if args.black_box else None
if args.black_box and black_box is None:
    print(f"check_offgrid: {args.gds} has no cell {args.black_box}")
    print("OFFGRID FAIL")
    sys.exit(1)
if black_box is not None:
    skipped.add(black_box.cell_index())
    skipped.update(black_box.called_cells())


def off(point):
    return point.x % grid or point.y % grid


# Check each cell's own shapes and each placement once, because a cell placed on the grid in a grid orientation
# keeps its vertices on the grid.
misses = []
vertices = 0
for cell in layout.each_cell():
    if cell.cell_index() in skipped:
        continue
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
                continue
            for point in shape.polygon.each_point_hull():
                vertices += 1
                if off(point):
                    misses.append(f"{cell.name} {info.layer}/{info.datatype} at "
                                  f"({point.x * layout.dbu:.3f}, {point.y * layout.dbu:.3f})")
    for instance in cell.each_inst():
        trans = instance.cplx_trans
        if trans.disp.x % grid or trans.disp.y % grid or trans.is_mag() or trans.angle % 90:
            misses.append(f"{cell.name} places {instance.cell.name} off the grid at {trans}")

print(f"check_offgrid: {vertices} vertices in {layout.cells() - len(skipped)} cells, {len(misses)} off the grid",
      flush=True)
for line in misses[:20]:
    print(f"  {line}")
print("OFFGRID FAIL" if misses else "OFFGRID PASS")
sys.exit(1 if misses else 0)
