#!/usr/bin/env python3
import argparse
import re
import sys

EDGE_NAMES = {"S": "south", "N": "north", "W": "west", "E": "east"}


def read_lef(path, top):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    inside = False
    pin = None
    section = None
    layer = None
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == top
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": None, "ports": 0, "rects": []}
                if words[1] in macro["pins"]:
                    macro["pins"][words[1]]["duplicate"] = True
                else:
                    macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "PORT":
                pin["ports"] += 1
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if section == "pin":
                    pin["rects"].append((layer, box))
                elif section == "obs":
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif words[0] == "END" and len(words) > 1 and words[1] == top:
                inside = False
    if macro["size"] is None:
        raise ValueError(f"{path} has no MACRO {top} with a SIZE")
    return macro


def read_order(path):
    order = []
    edge = None
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("#"):
                edge = line[1:2]
                if edge not in EDGE_NAMES:
                    raise ValueError(f"{path}: unknown edge in '{line}'")
            elif line:
                if edge is None:
                    raise ValueError(f"{path}: {line} comes before any edge")
                order.append((line, edge))
    return order


def read_clocks(paths):
    ports = set()
    for path in paths:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                if not line.startswith("create_clock"):
                    continue
                match = re.search(r"\[get_ports \{?([^\]\}]+)\}?\]", line)
                if not match:
                    raise ValueError(f"{path}:{number}: a clock without a port source")
                ports.update(match.group(1).split())
    if not ports:
        raise ValueError(f"{', '.join(paths)}: no create_clock")
    return ports


def read_layer_map(path):
    drawing = {}
    pins = {}
    labels = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, number, datatype = words
            key = (int(number), int(datatype))
            if name == "NAME":
                labels[purposes.split("/")[0]] = key
            elif "PIN" in purposes.split(",") and "NET" not in purposes.split(","):
                pins[name] = key
            else:
                drawing.setdefault(name, set()).add(key)
    return drawing, pins, labels


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF against the GDS and the pin order file.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--layer-map", required=True, help="the platform's GDS layer map")
    parser.add_argument("--sdc", nargs="+", required=True, help="the views' constraints, whose clock ports are USE CLOCK")
    parser.add_argument("--edge-layer", nargs="+", required=True, help="EDGE=LAYER, for example S=Metal4")
    parser.add_argument("--free-layer", default="TopMetal2")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--routing-layers", nargs="+",
                        default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"])
    parser.add_argument("--top", default="srr_rx")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
        macro = read_lef(arguments.lef, arguments.top)
        order = read_order(arguments.pins)
        clocks = read_clocks(arguments.sdc)
        drawing, pin_layers, label_layers = read_layer_map(arguments.layer_map)
        edge_layer = dict(item.split("=", 1) for item in arguments.edge_layer)
        layout = db.Layout()
        layout.read(arguments.gds)
        top = layout.cell(arguments.top)
        if top is None:
            raise ValueError(f"{arguments.gds} has no cell {arguments.top}")
    except (ImportError, OSError, ValueError, IndexError, RuntimeError) as error:
        print(f"FAIL cannot read the views: {error}")
        return 2

    failures = []

    def result(ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures.append(name)

    # SIZE
    width, height = macro["size"]
    box = top.bbox().to_dtype(layout.dbu)
    same = abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 and abs(box.right - width) < 1e-6 and \
        abs(box.top - height) < 1e-6
    result(same, "size", f"LEF {width:.2f} x {height:.2f} um, GDS boundary ({box.left:.2f}, {box.bottom:.2f}) "
           f"to ({box.right:.2f}, {box.top:.2f})")

    # PORTS
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    listed = [name for name, _ in order]
    repeated = sorted({name for name in listed if listed.count(name) > 1})
    missing = sorted(set(listed) - set(signal))
    extra = sorted(set(signal) - set(listed))
    doubled = sorted(name for name, pin in signal.items()
                     if pin.get("duplicate") or pin["ports"] != 1 or len(pin["rects"]) != 1)
    result(not (repeated or missing or extra or doubled), "ports",
           f"{len(signal)} signal pins in the LEF, {len(listed)} in the order file"
           + (f"; listed twice {repeated}" if repeated else "")
           + (f"; not in the LEF {missing}" if missing else "")
           + (f"; not in the order file {extra}" if extra else "")
           + (f"; not one shape {doubled}" if doubled else ""))

    # EDGES AND LAYERS
    misplaced = []
    for name, edge in order:
        if name not in signal or not signal[name]["rects"]:
            continue
        layer, (x1, y1, x2, y2) = signal[name]["rects"][0]
        touches = {"S": abs(y1) < 1e-6, "N": abs(y2 - height) < 1e-6,
                   "W": abs(x1) < 1e-6, "E": abs(x2 - width) < 1e-6}[edge]
        if not touches or layer != edge_layer.get(edge):
            misplaced.append(f"{name} on {layer} at ({x1:.2f}, {y1:.2f}), expected {edge_layer.get(edge)} "
                             f"on the {EDGE_NAMES[edge]} edge")
    for item in misplaced:
        print(f"  {item}")
    counts = ", ".join(f"{sum(1 for _, edge in order if edge == key)} {EDGE_NAMES[key]} on {layer}"
                       for key, layer in sorted(edge_layer.items()))
    result(not misplaced, "edges", f"{counts}" + (f"; {len(misplaced)} misplaced" if misplaced else ""))

    # ORDER
    out_of_order = []
    for edge in EDGE_NAMES:
        names = [name for name, key in order if key == edge and name in signal and signal[name]["rects"]]
        axis = 0 if edge in "SN" else 1
        centres = [(signal[name]["rects"][0][1][axis] + signal[name]["rects"][0][1][axis + 2]) / 2 for name in names]
        for index in range(1, len(names)):
            if centres[index] <= centres[index - 1]:
                out_of_order.append(f"{names[index]} is not {'east' if axis == 0 else 'north'} of {names[index - 1]}")
    for item in out_of_order:
        print(f"  {item}")
    result(not out_of_order, "order", "south and north west to east, west and east south to north, as listed"
           + (f"; {len(out_of_order)} out of order" if out_of_order else ""))

    # CLOCK PINS
    # A clock port must say USE CLOCK, and no other signal pin may. A pin without USE is a signal to LEF.
    wrong_use = [f"{name} is USE {signal[name]['use']}" if signal[name]["use"] else f"{name} has no USE"
                 for name in sorted(clocks) if name in signal and signal[name]["use"] != "CLOCK"]
    wrong_use += [f"{name} is not a pin of the LEF" for name in sorted(clocks - set(signal))]
    wrong_use += [f"{name} is USE {pin['use']} but no clock's source" for name, pin in sorted(signal.items())
                  if name not in clocks and pin["use"] not in (None, "SIGNAL")]
    result(not wrong_use, "clock pins", f"{', '.join(sorted(clocks))} from the constraints' clocks"
           + (f"; {'; '.join(wrong_use)}" if wrong_use else ", each USE CLOCK, and no other pin USE CLOCK"))

    # SUPPLY PINS
    wrong_supply = sorted(name for name, pin in supply.items()
                          if not pin["rects"] or any(layer != arguments.supply_layer for layer, _ in pin["rects"]))
    result(len(supply) >= 2 and not wrong_supply, "supply",
           f"{', '.join(sorted(supply))} on {arguments.supply_layer}" + (f"; elsewhere {wrong_supply}" if wrong_supply else ""))

    # PINS IN THE GDS
    dbu = layout.dbu
    gds_pins = {}
    for name in set(edge_layer.values()):
        if name not in pin_layers or name not in label_layers:
            result(False, "gds pins", f"the layer map has no pin or label purpose for {name}")
            continue
        shapes = layout.find_layer(*pin_layers[name])
        texts = layout.find_layer(*label_layers[name])
        rectangles = [] if shapes is None else [shape.box.to_dtype(dbu) for shape in top.shapes(shapes).each()
                                               if shape.is_box()]
        for shape in ([] if texts is None else top.shapes(texts).each()):
            if not shape.is_text():
                continue
            point = shape.text.trans.disp.to_dtype(dbu)
            inside = [r for r in rectangles if r.left <= point.x <= r.right and r.bottom <= point.y <= r.top]
            gds_pins.setdefault(shape.text_string, []).append((name, inside[0] if inside else None))
    unmatched = []
    for name, pin in signal.items():
        if not pin["rects"]:
            continue
        layer, (x1, y1, x2, y2) = pin["rects"][0]
        found = gds_pins.get(name, [])
        if len(found) != 1 or found[0][0] != layer or found[0][1] is None or \
                max(abs(found[0][1].left - x1), abs(found[0][1].bottom - y1),
                    abs(found[0][1].right - x2), abs(found[0][1].top - y2)) > 1e-6:
            unmatched.append(f"{name}: LEF {layer} ({x1:.2f}, {y1:.2f}, {x2:.2f}, {y2:.2f}), GDS {found}")
    unlabelled = sorted(set(gds_pins) - set(signal))
    for item in unmatched[:10]:
        print(f"  {item}")
    result(not unmatched and not unlabelled, "gds pins",
           f"{len(signal) - len(unmatched)} of {len(signal)} LEF pins have the same shape and label in the GDS"
           + (f"; labels without a LEF pin {unlabelled}" if unlabelled else ""))

    # FREE LAYER
    lef_free = [name for name, pin in macro["pins"].items() if any(layer == arguments.free_layer for layer, _ in pin["rects"])]
    if arguments.free_layer in macro["obstructions"]:
        lef_free.append("OBS")
    gds_free = 0
    for key in drawing.get(arguments.free_layer, set()) | {pin_layers.get(arguments.free_layer), label_layers.get(arguments.free_layer)}:
        if key is None:
            continue
        index = layout.find_layer(*key)
        if index is not None:
            gds_free += sum(1 for _ in top.begin_shapes_rec(index))
    result(not lef_free and gds_free == 0, arguments.free_layer,
           f"LEF geometry {lef_free if lef_free else 'none'}, GDS shapes {gds_free}; "
           f"obstructions on {', '.join(sorted(macro['obstructions']))}")

    # OBSTRUCTIONS
    # Every routing layer with a shape anywhere in the GDS, the SRAMs included, must be closed over the
    # whole die by obstructions and pins together.
    die = db.Region(db.DBox(0, 0, width, height).to_itype(dbu))
    used = []
    for name in arguments.routing_layers:
        if name == arguments.free_layer:
            continue
        if name not in drawing:
            result(False, "obstructions", f"the layer map has no drawing purpose for {name}")
            continue
        indices = [layout.find_layer(*key) for key in drawing[name] | {pin_layers.get(name)} if key is not None]
        if any(not top.begin_shapes_rec(index).at_end() for index in indices if index is not None):
            used.append(name)
    uncovered = []
    for name in used:
        closed = db.Region()
        for x1, y1, x2, y2 in macro["obstructions"].get(name, []):
            closed.insert(db.DBox(x1, y1, x2, y2).to_itype(dbu))
        for pin in macro["pins"].values():
            for layer, (x1, y1, x2, y2) in pin["rects"]:
                if layer == name:
                    closed.insert(db.DBox(x1, y1, x2, y2).to_itype(dbu))
        gap = die - closed
        if not gap.is_empty():
            box = gap.bbox().to_dtype(dbu)
            uncovered.append(f"{name} uncovered over {gap.area() * dbu * dbu:.2f} um2 within "
                             f"({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})")
    result(bool(used) and not uncovered, "obstructions",
           "; ".join(uncovered) if uncovered else
           f"{', '.join(used) if used else 'no layer'} used in the GDS and closed over the die by obstructions and pins")

    print(f"LEF CHECK {'FAIL' if failures else 'PASS'}: {arguments.lef} against {arguments.gds} and {arguments.pins}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
