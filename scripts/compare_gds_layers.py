import hashlib
import re
import sys

import pya

# klayout -zz -rd before=GDS -rd after=GDS -rd report=TXT -rd allowed="M1 V1 ..." [-rd tech_file=LYT] -r scripts/compare_gds_layers.py

# Compares two GDS files of one block mask by mask. The top cells' own shapes
# are compared as regions on each layer; instances of cells are compared by
# cell and placement, and a cell that differs, or an instance that is added
# or removed, counts against every layer that the cell draws on. The masks
# are named by the platform's layer map; a layer with no name is given as
# layer/datatype.

names = {}
if "tech_file" in globals() and tech_file:
    with open(tech_file) as stream:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", stream.read()):
            names[(int(layer), int(datatype))] = name


def mask(info):
    name = names.get((info.layer, info.datatype))
    if name is None:
        return f"{info.layer}/{info.datatype}"
    return name.split(".")[0]


def load(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"Error: {path} has {len(tops)} top cells")
    return layout, tops[0]


def cell_digest(layout, cell):
    digest = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        items = sorted(str(shape) for shape in shapes.each())
        digest[mask(layout.get_info(index))] = hashlib.sha256("\n".join(items).encode()).hexdigest()
    for instance in cell.each_inst():
        digest.setdefault("instances", [])
        digest["instances"].append(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans}")
    if "instances" in digest:
        digest["instances"] = hashlib.sha256("\n".join(sorted(digest["instances"])).encode()).hexdigest()
    return digest


def drawn_masks(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            found.add(mask(layout.get_info(index)))
    return found


old_layout, old_top = load(before)
new_layout, new_top = load(after)
differ = {}

# the top cells' own shapes, layer by layer
infos = {}
for layout in (old_layout, new_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        infos[(info.layer, info.datatype)] = info
for key, info in sorted(infos.items()):
    old_index = old_layout.find_layer(info)
    new_index = new_layout.find_layer(info)
    old_region = pya.Region(old_top.shapes(old_index)) if old_index is not None else pya.Region()
    new_region = pya.Region(new_top.shapes(new_index)) if new_index is not None else pya.Region()
    old_texts = sorted(str(s) for s in old_top.shapes(old_index).each() if s.is_text()) if old_index is not None else []
    new_texts = sorted(str(s) for s in new_top.shapes(new_index).each() if s.is_text()) if new_index is not None else []
    changed = (old_region ^ new_region).area()
    if changed or old_texts != new_texts:
        differ.setdefault(mask(info), []).append(f"top-level shapes on {key[0]}/{key[1]}: {changed} dbu2 changed")

# cells placed in the top cell
def placements(layout, top):
    found = {}
    for instance in top.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.na, instance.nb)
        found[key] = found.get(key, 0) + 1
    return found


old_places = placements(old_layout, old_top)
new_places = placements(new_layout, new_top)
for key in set(old_places) | set(new_places):
    if old_places.get(key, 0) != new_places.get(key, 0):
        layout = new_layout if key in new_places else old_layout
        for name in drawn_masks(layout, layout.cell(key[0])):
            differ.setdefault(name, []).append(f"placement of {key[0]} at {key[1]}")

# definitions of the cells that both files hold
for cell in new_layout.each_cell():
    if cell.cell_index() == new_top.cell_index():
        continue
    old_cell = old_layout.cell(cell.name)
    if old_cell is None:
        continue
    old_digest = cell_digest(old_layout, old_cell)
    new_digest = cell_digest(new_layout, cell)
    for name in set(old_digest) | set(new_digest):
        if old_digest.get(name) != new_digest.get(name):
            differ.setdefault(name, []).append(f"cell {cell.name}")

all_masks = sorted({mask(info) for info in infos.values()})
allowed_masks = set(allowed.split()) if "allowed" in globals() else set()
lines = [f"# masks of {after} against {before}, by scripts/compare_gds_layers.py"]
for name in all_masks:
    if name in differ:
        lines.append(f"{name:10s} differs ({len(differ[name])} items, first: {differ[name][0]})")
    else:
        lines.append(f"{name:10s} equal")
outside = sorted(name for name in differ if name not in allowed_masks)
lines.append(f"differ: {' '.join(sorted(differ)) or 'none'}")
if outside:
    lines.append(f"FAIL: masks outside {' '.join(sorted(allowed_masks))} differ: {' '.join(outside)}")
else:
    lines.append(f"PASS: only masks among {' '.join(sorted(allowed_masks))} differ")
with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
if outside:
    sys.exit(1)
