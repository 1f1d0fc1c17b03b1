#!/usr/bin/env python3
# TopMetal2 wide-line spacing (TM2.bR) and TopMetal2 use in a GDS
import argparse
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

# TopMetal2 of the kit's layer map: drawing, pin and fill
layer = 134
datatypes = {0: "drawing", 2: "pin", 22: "fill"}

# TM2.bR
wide_um = 5.0
space_um = 5.0
run_um = 50.0

parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines")
parser.add_argument("--gds", default="build/trk_engine/final.gds")
parser.add_argument("--top", help="top cell, where the GDS has several")
parser.add_argument("--none-allowed", action="store_true",
                    help="fail on any TopMetal2 shape, as the specification allows none in the block")
parser.add_argument("--report", help="KLayout marker database of the violations")
args = parser.parse_args()
started = time.time()


def stop(message):
    print(f"FAIL tm2 {message}")
    print("TM2 SPACING FAIL")
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(args.gds)
except Exception as error:
    stop(f"cannot read {args.gds}: {error}")
if args.top:
    top = layout.cell(args.top)
    if top is None:
        stop(f"no cell {args.top} in {args.gds}")
else:
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        stop(f"{args.gds} has {len(tops)} top cells, name one with --top")
    top = layout.cell(tops[0])
dbu = layout.dbu

# TopMetal2 use
metal = db.Region()
shapes = 0
for datatype, kind in datatypes.items():
    index = layout.find_layer(layer, datatype)
    region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    count = region.count()
    shapes += count
    area = region.merged().area() * dbu * dbu
    print(f"TopMetal2 {kind} ({layer}/{datatype}): {count} shapes, {area:.1f} um2")
    metal += region
metal.merge()
other = sorted({(info.layer, info.datatype) for info in layout.layer_infos()
                if info.layer == layer and info.datatype not in datatypes})
if other:
    print(f"TopMetal2 datatypes not checked: {other}")

# Wide lines and their neighbours
# Shrinking and regrowing by half the width keeps only the parts wider than 5 um,
# and a neighbour counts where its projection on the wide edge is over 50 um.
# Shielding is off because every wide part also lies in the metal it is checked
# against, and with shielding on that copy hides every neighbour.
half = round(wide_um / 2 / dbu)
wide = metal.sized(-half).sized(half)
violations = metal.separation_check(wide, round(space_um / dbu), False, db.Metrics.Euclidian, None,
                                    round(run_um / dbu) + 1, None, False)
# A gap between two wide lines is found from both sides, so places are counted once.
places = sorted({pair.bbox() for pair in violations.each()}, key=lambda box: (box.left, box.bottom))
print(f"{wide.count()} TopMetal2 parts wider than {wide_um} um, {len(places)} places too close")
for box in places[:20]:
    print(f"  gap at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
          f" to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
if args.report:
    database = rdb.ReportDatabase("TM2.bR")
    category = database.create_category("TM2.bR")
    item_cell = database.create_cell(top.name)
    database.create_items(item_cell.rdb_id(), category.rdb_id(), db.CplxTrans(dbu), violations)
    database.save(args.report)

failed = False
if places:
    print(f"FAIL TM2.bR {len(places)} places where TopMetal2 beside a line wider than {wide_um} um "
          f"runs over {run_um} um closer than {space_um} um")
    failed = True
else:
    print("PASS TM2.bR")
if args.none_allowed:
    if shapes:
        print(f"FAIL topmetal2_unused {shapes} TopMetal2 shapes in {top.name}")
        failed = True
    else:
        print("PASS topmetal2_unused")
print(f"{args.gds} ({top.name}): {time.time() - started:.1f} s")
print("TM2 SPACING FAIL" if failed else "TM2 SPACING PASS")
sys.exit(1 if failed else 0)
