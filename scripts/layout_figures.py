#!/usr/bin/env python3
"""Hold-buffer share and utilization of the final partition and top databases."""
import argparse
import json
import os
import re
import subprocess
import sys

HOLD_SHARE_LIMIT = 10.0
# Utilization is taken as the partition's size is derived: cell area over the rows that are clear of macros and
# their halos. The 52% of the specification sizes the partition from its placed netlist and is held by
# check_floorplan.py at placement. The final figure adds the clock tree and the repair buffers, so it is only
# reported here, at both levels.
UTILIZATION_TARGET = {}
PARTITION_MASTER = "wfe_lane"

# repair_timing names every buffer of its hold pass hold<N>, whatever cell it picks
HOLD_NAME = re.compile(r"^hold[0-9]+$")
HOLD_MASTER = re.compile(r"^sg13g2_dlygate")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_MASTER = re.compile(r"fill|decap|tap|antenna", re.IGNORECASE)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def measure(odb_path, out_path):
    """Runs inside openroad -python: raw areas of one database."""
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)

    core = box(block.getCoreArea())
    figures = {
        "database": odb_path,
        "block": block.getName(),
        "core_um": core,
        "core_area_um2": (core[2] - core[0]) * (core[3] - core[1]),
        "cells": 0, "cell_area_um2": 0.0,
        "hold_cells": 0, "hold_area_um2": 0.0, "hold_masters": {},
        "hold_named_other": 0,
        "physical": {}, "unplaced": 0,
        "macros": [],
    }

    # Instances by kind
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            halo = inst.getHalo()
            figures["macros"].append({
                "name": inst.getName(), "master": name, "box_um": box(inst.getBBox()),
                "halo_um": None if halo is None else box(halo),
            })
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getType() in PHYSICAL_TYPES or PHYSICAL_MASTER.search(name):
            entry = figures["physical"].setdefault(name, [0, 0.0])
            entry[0] += 1
            entry[1] += area
            continue
        if not inst.isPlaced():
            figures["unplaced"] += 1
        figures["cells"] += 1
        figures["cell_area_um2"] += area
        hold_name = HOLD_NAME.match(inst.getName().split("/")[-1]) is not None
        if hold_name or HOLD_MASTER.match(name):
            figures["hold_cells"] += 1
            figures["hold_area_um2"] += area
            entry = figures["hold_masters"].setdefault(name, [0, 0.0])
            entry[0] += 1
            entry[1] += area
            if not hold_name:
                figures["hold_named_other"] += 1

    # Rows, less any macro or halo that lies over them
    row_area = 0.0
    blocked = 0.0
    for row in block.getRows():
        row_box = box(row.getBBox())
        row_area += (row_box[2] - row_box[0]) * (row_box[3] - row_box[1])
        for macro in figures["macros"]:
            keep_out = macro["box_um"]
            if macro["halo_um"] is not None:
                halo = macro["halo_um"]
                keep_out = (keep_out[0] - halo[0], keep_out[1] - halo[1], keep_out[2] + halo[2], keep_out[3] + halo[3])
            blocked += overlap(row_box, keep_out)
    figures["row_area_um2"] = row_area
    figures["row_area_under_macros_um2"] = blocked
    figures["macro_area_in_core_um2"] = sum(overlap(macro["box_um"], core) for macro in figures["macros"])

    with open(out_path, "w") as out:
        json.dump(figures, out, indent=1)


def read_level(odb_path, work, openroad):
    if not os.path.isfile(odb_path):
        raise RuntimeError(f"{odb_path} is missing")
    os.makedirs(work, exist_ok=True)
    stem = os.path.basename(os.path.dirname(os.path.abspath(odb_path))) + "_" + os.path.basename(odb_path)
    raw_path = os.path.join(work, stem + ".raw.json")
    log_path = os.path.join(work, stem + ".log")
    if os.path.exists(raw_path):
        os.remove(raw_path)
    command = [openroad, "-python", "-no_splash", "-exit", "-threads", "1", os.path.abspath(__file__),
               "--measure", odb_path, raw_path]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except FileNotFoundError:
            raise RuntimeError(f"{openroad} not found")
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"openroad timed out on {odb_path}, see {log_path}")
    if result.returncode != 0 or not os.path.isfile(raw_path):
        raise RuntimeError(f"openroad failed on {odb_path} (exit {result.returncode}), see {log_path}")
    with open(raw_path) as raw:
        return json.load(raw)


def utilization(level):
    """Cell area over the rows' area, less macros and halos over rows."""
    placeable = level["row_area_um2"] - level["row_area_under_macros_um2"]
    if placeable <= 0:
        raise RuntimeError(f"{level['database']} has no row area outside its macros")
    bare = level["core_area_um2"] - level["macro_area_in_core_um2"]
    return 100.0 * level["cell_area_um2"] / placeable, 100.0 * level["cell_area_um2"] / bare


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", help="final database of the partition")
    parser.add_argument("--top", help="final database of the top")
    parser.add_argument("--json", required=True, help="figures as JSON")
    parser.add_argument("--work", help="folder for the openroad logs (default: beside the JSON)")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()
    if not args.lane and not args.top:
        parser.error("give --lane, --top or both")
    work = args.work or os.path.join(os.path.dirname(os.path.abspath(args.json)), "layout_figures")

    results = []
    report = {"levels": {}, "figures": results}

    def figure(name, value, limit, passed, detail):
        status = "PASS" if passed else "FAIL"
        if passed is None:
            status = "REPORTED"
        results.append({"figure": name, "value": value, "limit": limit, "status": status, "detail": detail})
        print(f"{name:32s} {value:8.2f}%   limit {limit:18s} {status:8s} {detail}")

    def error(message):
        print(f"layout figures: {message}")
        report.setdefault("errors", []).append(message)
        results.append({"figure": "run", "status": "FAIL", "detail": message})

    # Each level on its own, so that one missing database leaves the other's figures in the report
    levels = {}
    for role, path in (("wfe_lane", args.lane), ("wfe", args.top)):
        if not path:
            continue
        try:
            level = read_level(path, work, args.openroad)
            if level["cells"] == 0:
                raise RuntimeError(f"{path} holds no standard cells")
            if level["unplaced"]:
                raise RuntimeError(f"{path} has {level['unplaced']} unplaced standard cells")
            if role == "wfe" and PARTITION_MASTER not in [macro["master"] for macro in level["macros"]]:
                raise RuntimeError(f"{path} holds no {PARTITION_MASTER} instance")
            over_rows, over_core = utilization(level)
        except (RuntimeError, KeyError, ValueError, OSError) as failure:
            error(str(failure))
            continue
        levels[role] = level
        report["levels"][role] = level

        masters = ", ".join(f"{count} {name}" for name, (count, _) in sorted(level["hold_masters"].items()))
        print(f"{role}: {level['cells']} standard cells, {level['cell_area_um2']:.0f} um2; "
              f"hold buffers {masters or 'none'} ({level['hold_named_other']} not named hold*); "
              f"left out: {sum(count for count, _ in level['physical'].values())} fill, tap, decap and antenna "
              f"cells, {len(level['macros'])} macros")
        share = 100.0 * level["hold_area_um2"] / level["cell_area_um2"]
        figure(f"{role} hold-buffer share", share, f"< {HOLD_SHARE_LIMIT:g}%", share < HOLD_SHARE_LIMIT,
               f"{level['hold_area_um2']:.0f} of {level['cell_area_um2']:.0f} um2")

        placeable = level["row_area_um2"] - level["row_area_under_macros_um2"]
        detail = f"cells over {placeable:.0f} um2 of rows clear of macros (core less bare macros: {over_core:.1f}%)"
        if role in UTILIZATION_TARGET:
            target, tolerance = UTILIZATION_TARGET[role]
            passed = abs(over_rows - target) <= tolerance
            figure(f"{role} utilization", over_rows, f"{target:g} +/- {tolerance:g}%", passed, detail)
        else:
            figure(f"{role} utilization", over_rows, "none", None, detail)

    # Both levels, with each partition copy counted
    if "wfe_lane" in levels and "wfe" in levels:
        lane, top = levels["wfe_lane"], levels["wfe"]
        copies = sum(1 for macro in top["macros"] if macro["master"] == PARTITION_MASTER)
        hold = top["hold_area_um2"] + copies * lane["hold_area_um2"]
        cells = top["cell_area_um2"] + copies * lane["cell_area_um2"]
        share = 100.0 * hold / cells
        figure("both levels hold-buffer share", share, f"< {HOLD_SHARE_LIMIT:g}%", share < HOLD_SHARE_LIMIT,
               f"{hold:.0f} of {cells:.0f} um2, top and {copies} partition copies")
    elif args.lane and args.top:
        error("both levels' share needs both databases")

    passed = all(result["status"] != "FAIL" for result in results) and bool(results)
    report["result"] = "PASS" if passed else "FAIL"
    os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
    with open(args.json, "w") as out:
        json.dump(report, out, indent=1)
    print(f"LAYOUT FIGURES {report['result']}")
    return 0 if passed else 1


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--measure":
        measure(sys.argv[2], sys.argv[3])
    else:
        sys.exit(main())
