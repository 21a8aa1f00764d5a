#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines over long runs (the kit's TM2.bR) on a GDS."""
import argparse
import json
import os
import sys

import klayout.db as kdb

SPACE = 5.0
WIDE = 5.0
RUN = 50.0
SHOWN = 10


def topmetal2_layers(map_path):
    """Layer and datatypes of drawn and pin TopMetal2 in the platform's layer map."""
    layers = set()
    for line in open(map_path):
        words = line.split()
        if len(words) < 4 or words[0] != "TopMetal2":
            continue
        purposes = set(words[1].split(","))
        if purposes & {"NET", "SPNET", "PIN", "LEFPIN"}:
            layers.add((int(words[2]), int(words[3])))
    if not layers:
        raise RuntimeError(f"{map_path} names no TopMetal2 layer")
    return sorted(layers)


def check(gds_path, layers, cell_name, require):
    layout = kdb.Layout()
    layout.read(gds_path)
    if cell_name:
        top = layout.cell(cell_name)
        if top is None:
            raise RuntimeError(f"{gds_path} has no cell {cell_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{gds_path} has {len(tops)} top cells, name one with --cell")
        top = tops[0]
    dbu = layout.dbu

    # Merged TopMetal2 of the whole hierarchy
    metal = kdb.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(top.begin_shapes_rec(index))
    metal.merge()
    result = {"gds": gds_path, "cell": top.name, "layers": [f"{layer}/{datatype}" for layer, datatype in layers],
              "polygons": metal.count(), "wide_polygons": 0, "markers": 0, "boxes_um": []}
    if metal.is_empty():
        if require:
            raise RuntimeError(f"{gds_path} has no TopMetal2 in {top.name}, but this level's grid uses it")
        return result

    # Parts wider than 5 um: an opening by half the width removes every part of 5 um or less
    half = int(round(WIDE / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    result["wide_polygons"] = wide.count()

    # Facing edges under 5 um apart whose projection onto each other is over 50 um
    # The check runs unshielded, because a wide line's own edge in the full layer would otherwise shield it, and
    # two wide lines side by side would give no marker. Each gap is then found from both sides, so markers are
    # counted by their boxes.
    pairs = metal.separation_check(wide, int(round(SPACE / dbu)), False, kdb.Metrics.Projection, None,
                                   int(round(RUN / dbu)) + 1, None, False)
    boxes = sorted({(pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top)
                    for pair in pairs.each()})
    result["markers"] = len(boxes)
    result["boxes_um"] = [[round(value * dbu, 3) for value in box] for box in boxes[:SHOWN]]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/sg13g2.map"))
    parser.add_argument("--cell", help="cell to check (default: the only top cell)")
    parser.add_argument("--require", action="store_true", help="fail when the GDS has no TopMetal2")
    parser.add_argument("--json", help="result as JSON")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.gds):
            raise RuntimeError(f"{args.gds} is missing")
        if not os.path.isfile(args.map):
            raise RuntimeError(f"layer map {args.map} is missing")
        layers = topmetal2_layers(args.map)
        result = check(args.gds, layers, args.cell, args.require)
    except Exception as error:
        result = {"gds": args.gds, "error": str(error)}
        print(f"tm2 spacing: {error}")

    if "error" not in result:
        print(f"{result['gds']} cell {result['cell']}: TopMetal2 on {', '.join(result['layers'])}, "
              f"{result['polygons']} merged polygons, {result['wide_polygons']} wider than {WIDE:g} um")
        if result["polygons"] == 0:
            print("no TopMetal2 in this GDS")
        print(f"TM2.bR markers (space under {SPACE:g} um to a line wider than {WIDE:g} um, run over {RUN:g} um): "
              f"{result['markers']}")
        for box in result["boxes_um"]:
            print("  marker box (%.3f, %.3f) (%.3f, %.3f) um" % tuple(box))
        if result["markers"] > len(result["boxes_um"]):
            print(f"  and {result['markers'] - len(result['boxes_um'])} more")
    passed = "error" not in result and result["markers"] == 0
    result["result"] = "PASS" if passed else "FAIL"
    if args.json:
        os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
        with open(args.json, "w") as out:
            json.dump(result, out, indent=1)
    print(f"TM2 SPACING {result['result']}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
