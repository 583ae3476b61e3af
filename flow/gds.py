import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# DEF WITH ITS LEFS
# The technology's own LEF list counts from the DEF's folder, so the full
# paths are given here instead. Without them the vias are lost with only a
# warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# The LEF outlines are cleared, so that only the GDS layouts remain. The DEF's
# vias and fill stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# CELL LAYOUTS
# A cell that an earlier GDS has filled with the same shapes is cleared in the
# later ones before they are merged, so a hardened block does not add its
# standard cells a second time. A cell of the same name that draws other
# shapes is renamed in the later GDS instead: each DEF names its generated
# vias by their cut and layer alone, and in run 20 the slice's
# VIA_VIA45_1_2_58_58 was replaced by the top's, whose enclosures differ, so
# that every slice instance in the top's GDS broke M4 rules and differed from
# the slice's own GDS.
def layer_regions(cell):
    source = cell.layout()
    scale = db.ICplxTrans(source.dbu / layout.dbu)
    regions = {}
    for index in source.layer_indexes():
        info = source.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index)).transformed(scale)
        if not region.is_empty():
            regions[(info.layer, info.datatype)] = region
    return regions


def draws_same(cell, other):
    mine, theirs = layer_regions(cell), layer_regions(other)
    return mine.keys() == theirs.keys() and all((mine[key] ^ theirs[key]).is_empty() for key in mine)


for number, path in enumerate(args.gds):
    library = db.Layout()
    library.read(path)
    renamed = 0
    for cell in list(library.each_cell()):
        existing = layout.cell(cell.name)
        if existing is None or existing.is_empty():
            continue
        if draws_same(existing, cell):
            cell.clear()
        else:
            name = f"{os.path.splitext(os.path.basename(path))[0]}_{number}_{cell.name}"
            while layout.cell(name) is not None or library.cell(name) is not None:
                name += "_"
            print(f"cell {cell.name} of {path} draws other shapes than the cell of that name before it: renamed {name}")
            library.rename_cell(cell.cell_index(), name)
            renamed += 1
    merged = f"{args.output}.part{number}.gds"
    library.write(merged)
    layout.read(merged)
    os.remove(merged)

# CHECKS
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(args.top).copy_tree(top)
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"cell {cell.name} has no layout and is left empty")
        else:
            print(f"cell {cell.name} has no layout")
            errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"{errors} cells missing from {args.output}")

output.write(args.output)
print(f"wrote {args.output}: {sum(1 for _ in output.each_cell())} cells")
