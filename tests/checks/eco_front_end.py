# usage: $PYTHON_EXE eco_front_end.py BASE_GDS ECO_GDS TOP_CELL
import os
import sys

import klayout.db as db

check = "eco_front_end"


def fail(message):
    print(f"CHECK FAIL {check}: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("expected BASE_GDS ECO_GDS TOP_CELL")
base_path, eco_path, top_name = sys.argv[1:]
kit_path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
for path in (base_path, eco_path, kit_path):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# BACK-END LAYERS
# Metal1 to TopMetal2 and their vias, every datatype. All other layers are
# the front end's and are compared.
back_end = {8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    return layout, top


base, base_top = load(base_path)
eco, eco_top = load(eco_path)
kit = db.Layout()
kit.read(kit_path)
kit_cells = {cell.name for cell in kit.each_cell()}
if not kit_cells:
    fail(f"no cells in {kit_path}")


def front_end_layers(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos() if info.layer not in back_end}


layers = sorted(front_end_layers(base) | front_end_layers(eco))
if (1, 0) not in layers or (31, 0) not in layers:
    fail("Activ or NWell is missing from the layouts")

# TOP CELL SHAPES
# The top cell's own front-end shapes, such as its boundary, are the same in
# both layouts.
for number, datatype in layers:
    own = []
    for layout, top in ((base, base_top), (eco, eco_top)):
        index = layout.find_layer(number, datatype)
        own.append(db.Region() if index is None else db.Region(top.shapes(index)))
    if not (own[0] ^ own[1]).is_empty():
        fail(f"the top cell's own shapes on layer {number}/{datatype} differ")

# INSTANCES
# An instance that is not in both layouts with the same cell and placement
# is a change: added, removed, resized or moved. Vias, which the GDS holds as
# cells, have no front-end shapes and are not counted.


def instances(layout, top):
    front_end = [layout.find_layer(number, datatype) for number, datatype in layers]
    front_end = [index for index in front_end if index is not None]
    placed = {}
    for instance in top.each_inst():
        if all(instance.cell.bbox_per_layer(index).empty() for index in front_end):
            continue
        key = (instance.cell.name, str(instance.cplx_trans))
        placed[key] = placed.get(key, 0) + 1
    return placed


def boxes(layout, top, keys):
    region = db.Region()
    for instance in top.each_inst():
        if (instance.cell.name, str(instance.cplx_trans)) in keys:
            region.insert(instance.bbox())
    return region


base_placed = instances(base, base_top)
eco_placed = instances(eco, eco_top)
if not base_placed or not eco_placed:
    fail("a top cell holds no instances")
removed = {key for key in base_placed if base_placed[key] > eco_placed.get(key, 0)}
added = {key for key in eco_placed if eco_placed[key] > base_placed.get(key, 0)}
foreign = sorted({name for name, _ in added | removed if name not in kit_cells})
if foreign:
    fail(f"changed instances of cells that are not the kit's standard cells: {' '.join(foreign[:10])}")
changed = boxes(base, base_top, removed) + boxes(eco, eco_top, added)
changed.merge()

# FRONT-END DIFFERENCES
# Each layer's flat shapes are compared. A difference outside the changed
# instances fails.
outside_total = 0
inside_total = 0
for number, datatype in layers:
    shapes = []
    for layout, top in ((base, base_top), (eco, eco_top)):
        index = layout.find_layer(number, datatype)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        shapes.append(region)
    difference = shapes[0] ^ shapes[1]
    outside = difference - changed
    inside_total += difference.area()
    if not outside.is_empty():
        box = outside.bbox()
        print(f"layer {number}/{datatype}: {outside.count()} differences outside changed instances, "
              f"first near ({box.left / 1000:.2f}, {box.bottom / 1000:.2f}) um")
        outside_total += outside.count()

names = " ".join(f"{number}/{datatype}" for number, datatype in layers)
print(f"front-end layers: {names}")
print(f"{sum(eco_placed.values())} cell instances in the ECO layout, "
      f"{sum(base_placed[key] - eco_placed.get(key, 0) for key in removed)} left and "
      f"{sum(eco_placed[key] - base_placed.get(key, 0) for key in added)} new placements, "
      f"all of the kit's standard cells")
print(f"front-end difference inside changed instances: {inside_total / 1e6:.1f} um2")
if outside_total:
    fail(f"{outside_total} front-end differences outside the changed instances")
print(f"CHECK PASS {check}")
