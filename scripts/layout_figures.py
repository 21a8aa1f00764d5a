#!/usr/bin/env python3
"""Hold-buffer share, utilization and H-tree layers of the final partition and top databases."""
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

# H-tree
# The tree is traced from each partition's clock pin back through buffers, inverters and any other single-input
# cell to the clock port.
CLOCK_PORT = "clk"
PARTITION_CLOCK_PIN = "clk"
PARTITION_COUNT = 4
TREE_LOWEST_LAYER = "Metal5"
TRACE_DEPTH_LIMIT = 100
# A tree net leaves Metal5 only to reach a pin, through a via stack and a short jog to the pin's track, so each
# pin of the net allows 10 um below Metal5.
PIN_ACCESS_ALLOWANCE_UM = 10.0
# The pin buffer is placed 6 um outside the partition edge, but legalization can move it along the edge, so the
# stub from it to the partition pin may run 60 um below Metal5 in all.
STUB_ALLOWANCE_UM = 60.0
# The top routes signals on Metal2 to Metal5. The detailed router's range reaches TopMetal1 for the tree's
# guides, so every wire of a net that is not a clock net is read there.
SIGNAL_FORBIDDEN_LAYER = "TopMetal1"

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


def wire_by_layer(net, dbu):
    """Routed centre-line length per routing layer and via count per cut layer of one net's wire."""
    import odb

    wire = net.getWire()
    lengths = {}
    vias = {}
    if wire is None:
        return None, lengths, vias
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    cut_layers = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            if previous is not None:
                step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                lengths[layer.getName()] = lengths.get(layer.getName(), 0.0) + step / dbu
            previous = (point[0], point[1])
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if via.getName() not in cut_layers:
                cuts = {box.getTechLayer().getName() for box in via.getBoxes()
                        if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"}
                cut_layers[via.getName()] = "/".join(sorted(cuts)) or via.getName()
            cut = cut_layers[via.getName()]
            vias[cut] = vias.get(cut, 0) + 1
            layer = decoder.getLayer()
    return wire, lengths, vias


def trace_clock_tree(block, dbu):
    """Nets from each partition's clock pin back to the clock port, with their routing by layer."""
    tree = {"port": CLOCK_PORT, "errors": [], "paths": {}, "nets": [], "partitions": 0}
    port = block.findBTerm(CLOCK_PORT)
    port_net = None if port is None else port.getNet()
    if port is None:
        tree["errors"].append(f"no {CLOCK_PORT} port")
    elif port_net is None:
        tree["errors"].append(f"the {CLOCK_PORT} port has no net")

    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER),
                        key=lambda inst: inst.getName())
    tree["partitions"] = len(partitions)
    if len(partitions) != PARTITION_COUNT:
        tree["errors"].append(f"{len(partitions)} {PARTITION_MASTER} instances, expected {PARTITION_COUNT}")

    # Walk back from each partition pin
    stubs = set()
    for inst in partitions:
        pin = inst.findITerm(PARTITION_CLOCK_PIN)
        net = None if pin is None else pin.getNet()
        path = []
        reached = False
        where = f"{inst.getName()}/{PARTITION_CLOCK_PIN}"
        while True:
            if net is None:
                tree["errors"].append(f"trace from {inst.getName()}: {where} has no net")
                break
            if net.getName() in path or len(path) >= TRACE_DEPTH_LIMIT:
                tree["errors"].append(f"trace from {inst.getName()}: loop or over {TRACE_DEPTH_LIMIT} nets at "
                                      f"{net.getName()}")
                break
            path.append(net.getName())
            if port_net is not None and net.getId() == port_net.getId():
                reached = True
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                tree["errors"].append(f"trace from {inst.getName()}: {net.getName()} has {len(drivers)} "
                                      f"driving cell pins and is not on the {CLOCK_PORT} port")
                break
            cell = drivers[0].getInst()
            master = cell.getMaster().getName()
            inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
            if len(inputs) != 1:
                tree["errors"].append(f"trace from {inst.getName()}: {cell.getName()} ({master}) driving "
                                      f"{net.getName()} has {len(inputs)} inputs")
                break
            where = f"{cell.getName()}/{inputs[0].getMTerm().getName()}"
            net = inputs[0].getNet()
        if path:
            stubs.add(path[0])
        tree["paths"][inst.getName()] = {"nets": path, "reached_port": reached}

    # Port first, then down each path
    order = []
    for path in tree["paths"].values():
        for name in reversed(path["nets"]):
            if name not in order:
                order.append(name)
    for name in order:
        net = block.findNet(name)
        wire, lengths, vias = wire_by_layer(net, dbu)
        tree["nets"].append({
            "net": name,
            "pins": len(list(net.getITerms())) + len(list(net.getBTerms())),
            "stub": name in stubs,
            "has_wire": wire is not None and bool(lengths or vias),
            "length_um": lengths,
            "vias": vias,
        })
    return tree


def measure(odb_path, out_path):
    """Runs inside openroad -python: raw areas and H-tree routing of one database."""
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

    # Routing layers and the H-tree
    layers = [layer for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    layers.sort(key=lambda layer: layer.getRoutingLevel())
    figures["routing_layers"] = [layer.getName() for layer in layers]
    figures["clock_tree"] = trace_clock_tree(block, dbu)

    # Signal wires on the clock tree's top layer, which only the tree may use
    figures["signal_wires_above"] = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        wire, lengths, vias = wire_by_layer(net, dbu)
        if lengths.get(SIGNAL_FORBIDDEN_LAYER):
            figures["signal_wires_above"][net.getName()] = lengths[SIGNAL_FORBIDDEN_LAYER]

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


def check_clock_tree(level):
    """Rows of the H-tree table, each net's length below Metal5 against its allowance, and the trace's errors."""
    tree = level.get("clock_tree")
    if tree is None:
        return [], [f"{level['database']}: no H-tree figures in the measurement"]
    errors = list(tree["errors"])
    for partition, path in sorted(tree["paths"].items()):
        if not path["reached_port"] and not any(error.startswith(f"trace from {partition}:") for error in errors):
            errors.append(f"trace from {partition}: did not reach the {tree['port']} port")
    if not tree["nets"]:
        errors.append("no H-tree net found")

    layers = level["routing_layers"]
    if TREE_LOWEST_LAYER not in layers:
        return [], errors + [f"no {TREE_LOWEST_LAYER} among the routing layers {', '.join(layers)}"]
    low_layers = layers[:layers.index(TREE_LOWEST_LAYER)]
    rows = []
    for net in tree["nets"]:
        below = sum(net["length_um"].get(layer, 0.0) for layer in low_layers)
        allowance = STUB_ALLOWANCE_UM if net["stub"] else PIN_ACCESS_ALLOWANCE_UM * net["pins"]
        if not net["has_wire"]:
            status, reason = "FAIL", "no routed wire"
        elif below > allowance:
            status, reason = "FAIL", f"{below - allowance:.1f} um over"
        else:
            status, reason = "PASS", ""
        rows.append(dict(net, below_um=below, allowance_um=allowance, status=status, reason=reason))
    return rows, errors


def print_clock_tree(rows, errors, layers):
    print(f"H-tree nets from the {CLOCK_PORT} port to the {PARTITION_MASTER} clock pins, routed um by layer "
          f"(allowed below {TREE_LOWEST_LAYER}: {PIN_ACCESS_ALLOWANCE_UM:g} um a pin, "
          f"{STUB_ALLOWANCE_UM:g} um on a pin stub)")
    width = max([len(row["net"]) + 7 for row in rows] + [12])
    print(f"{'net':{width}s} {'pins':>4s} " + " ".join(f"{layer:>9s}" for layer in layers)
          + f" {'below':>7s} {'allowed':>7s}  status")
    for row in rows:
        name = row["net"] + (" (stub)" if row["stub"] else "")
        print(f"{name:{width}s} {row['pins']:4d} "
              + " ".join(f"{row['length_um'].get(layer, 0.0):9.1f}" for layer in layers)
              + f" {row['below_um']:7.1f} {row['allowance_um']:7.1f}  {row['status']} {row['reason']}".rstrip())
    for message in errors:
        print(f"H-tree trace: {message}")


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

        # H-tree layers, at the top only
        if role == "wfe":
            rows, tree_errors = check_clock_tree(level)
            report["clock_tree"] = {"rows": rows, "errors": tree_errors, "lowest_layer": TREE_LOWEST_LAYER,
                                    "pin_allowance_um": PIN_ACCESS_ALLOWANCE_UM,
                                    "stub_allowance_um": STUB_ALLOWANCE_UM}
            print_clock_tree(rows, tree_errors, level["routing_layers"])
            failed = [row["net"] for row in rows if row["status"] == "FAIL"]
            status = "PASS" if not failed and not tree_errors else "FAIL"
            detail = f"{len(rows)} tree nets, {len(failed)} over their allowance or unrouted"
            if tree_errors:
                detail += f", {len(tree_errors)} trace errors"
            results.append({"figure": "wfe H-tree layers", "value": len(failed), "limit": "0 nets",
                            "status": status, "detail": detail})
            print(f"{'wfe H-tree layers':32s} {len(failed):8d}    limit {'0 nets':18s} {status:8s} {detail}")

            above = level.get("signal_wires_above")
            if above is None:
                error("no signal wire count on " + SIGNAL_FORBIDDEN_LAYER)
            else:
                worst = sorted(above.items(), key=lambda item: -item[1])[:3]
                detail = ", ".join(f"{name} {length:.1f} um" for name, length in worst) or "none"
                status = "PASS" if not above else "FAIL"
                results.append({"figure": f"wfe signal nets on {SIGNAL_FORBIDDEN_LAYER}", "value": len(above),
                                "limit": "0 nets", "status": status, "detail": detail})
                print(f"{'wfe signal nets on ' + SIGNAL_FORBIDDEN_LAYER:32s} {len(above):8d}    limit "
                      f"{'0 nets':18s} {status:8s} {detail}")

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
