import json

import klayout.db as db

for name in ["input", "output", "top"]:
    if name not in globals():
        raise RuntimeError(f"fill_measure: -rd {name}= is missing")

layout = db.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"fill_measure: {input} has no top cell {top}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# LAYERS
# Drawn metal is datatype 0, the fill datatype 22, as flow/fill.py draws it.
metals = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126)]
fills = {name: db.Region(top_cell.shapes(layout.layer(number, 22))) for name, number in metals}
if all(region.is_empty() for region in fills.values()):
    raise RuntimeError(f"fill_measure: {input} holds no fill on datatype 22")

# SIGNAL WIRES AND THEIR FILL
# Signal wires are the top cell's own shapes narrower than 0.6 um, so straps and pins drop out. For each
# routing layer we measure the share of wire edge with fill within 0.5, 1.0 and 2.0 um beside it, and the
# share of wire area with fill straight above or below. clear_um is the largest of 0.42, 1.0 and 3.05 um
# within which no fill lies around any drawn shape of the layer.
result = {}
for index, (name, number) in enumerate(metals):
    drawn = db.Region(top_cell.begin_shapes_rec(layout.layer(number, 0)))
    drawn.merge()
    fill = fills[name]
    row = {
        "fill_shapes": fill.count(),
        "clear_um": max([0.0] + [distance for distance in [0.42, 1.0, 3.05]
                                 if (drawn.sized(um(distance - 0.005)) & fill).is_empty()]),
    }
    if name in ["Metal1", "TopMetal1"]:
        result[name] = row
        continue

    wide = drawn.sized(-um(0.3)).sized(um(0.3))
    signal = db.Region(top_cell.shapes(layout.layer(number, 0))) - wide
    edges = signal.edges()
    edge_length = edges.length() * dbu
    area = signal.area()
    if edge_length == 0 or area == 0:
        raise RuntimeError(f"fill_measure: no signal wire on {name}")
    row["signal_edge_um"] = round(edge_length)
    for distance in [0.5, 1.0, 2.0]:
        row[f"edge_within_{distance}"] = round((edges & fill.sized(um(distance))).length() * dbu / edge_length, 4)
    row["fill_above"] = round((signal & fills[metals[index + 1][0]]).area() / area, 4)
    row["fill_below"] = round((signal & fills[metals[index - 1][0]]).area() / area, 4)
    result[name] = row
    print(name, row, flush=True)

with open(output, "w") as handle:
    json.dump(result, handle, indent=1)
