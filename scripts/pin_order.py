#!/usr/bin/env python3
# Pin order of a layout for chip integration, by edge, from a DEF
import argparse
import importlib.util
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("check_floorplan", os.path.join(here, "check_floorplan.py"))
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = floorplan.Def(args.def_file)
    if not layout.die or not layout.pins:
        sys.exit(f"pin_order: no die or pins in {args.def_file}")
    x0, y0, x1, y1 = layout.die
    rows = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        placed = [(layer, box) for layer, box in pin["ports"] if box]
        if not placed:
            sys.exit(f"pin_order: pin {name} is not placed")
        layer, box = placed[0]
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"north": y1 - box[3], "south": box[1] - y0, "west": box[0] - x0, "east": x1 - box[2]}
        edge = min(distances, key=distances.get)
        along = cx if edge in ("north", "south") else y1 - cy
        rows.append((edge, along, name, layer, cx, cy))

    # west to east on the north and south edges, north to south on the west and east edges
    order = {"north": 0, "west": 1, "south": 2, "east": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(args.output, "w") as handle:
        handle.write("# edge index pin layer x_um y_um\n")
        counts = {}
        for edge, _, name, layer, cx, cy in rows:
            index = counts.get(edge, 0)
            counts[edge] = index + 1
            handle.write(f"{edge} {index} {name} {layer} {cx:.3f} {cy:.3f}\n")
    print("pin_order: " + ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in order))


if __name__ == "__main__":
    main()
