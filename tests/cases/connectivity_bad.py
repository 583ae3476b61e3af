import sys

import klayout.db as db

# A spoiled copy of a level's GDS: one V1 via of a signal net is deleted, and
# the open that the connectivity check must then report is written out.
source, spoiled, expected, top_name = sys.argv[1:5]

layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{source} has no cell {top_name}")
m2 = layout.find_layer(20, 0)
if m2 is None:
    sys.exit(f"{source} has no M2 layer (20/0)")


def net_of(shape):
    return dict(layout.properties(shape.prop_id)).get(1) if shape.prop_id else None


# The first V1 via, in placement order, whose M2 touches wires of one net
# named by the flow (netN), so that the case is the same on every run.
for inst in top.each_inst():
    if inst.cell.name != "VIA_VIA12":
        continue
    nets = {net_of(shape) for shape in top.shapes(m2).each_touching(inst.bbox())}
    if len(nets) == 1:
        net = nets.pop()
        if net and net.startswith("net"):
            break
else:
    sys.exit("no V1 via of a single signal net found")

position = inst.dtrans.disp
inst.delete()
layout.write(spoiled)
with open(expected, "w") as stream:
    stream.write(f"{net} (signal): 2 pieces\n")
print(f"deleted the V1 via of {net} at ({position.x:.3f}, {position.y:.3f})")
