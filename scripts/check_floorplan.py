#!/usr/bin/env python3
"""Hold a placed partition (DEF) and its flow settings to the floorplan and scan targets."""
import argparse
import re
import sys

UTILIZATION_TOLERANCE = 3.0
# The top's placement grid: a mirrored copy sits on it only if the die is a whole number of steps
TOP_GRID = (0.48, 0.42)
GRID_LAYERS = ["Metal5", "TopMetal1"]
CORNERS = ["slow", "fast", "typ"]
PIN_GROUPS = [
    # ports, edge, corner the group must lie next to, layer
    (r"lane_in_.*|lane_out_.*|lane_id.*|clk|rst_n|scan_.*|test_mode", "south", "east", "Metal4"),
    (r"chain_in_.*|chain_out_.*", "north", "east", "Metal4"),
]
CORNER_SHARE = 0.4
SCAN_PORTS = ["scan_en", "test_mode"] + [f"scan_{kind}[{bit}]" for kind in ("in", "out") for bit in range(4)]
FLOP = re.compile(r"sg13g2_s?df")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FLOORPLAN FAIL: {message}")


def read_settings(path):
    settings = {}
    for line in open(path):
        included = re.match(r"\s*-?include\s+(\S+)", line)
        if included:
            settings.update(read_settings(included.group(1)))
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Macro sizes, classes and the edges that their signal pins sit on."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                name = None
                site = words[1]
            elif words[0] == "SIZE" and name is None and site is not None:
                macros.setdefault("__sites__", {})[site] = (float(words[1]), float(words[3]))
                site = None
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None, "pin_y": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL"}
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "RECT" and pin is not None and pin["use"] == "SIGNAL":
                macros[name]["pin_y"].append((float(words[2]), float(words[4])))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "END" and pin is not None and len(words) > 1:
                pin = None
    return macros


def read_def(path, sites):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    text = open(path).read().replace("\\", "")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        site = sites[row.group(1)]
        x, y, count, step = (int(value) for value in row.groups()[1:])
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale, y / scale + site[1]))
    sections = {}
    design["special"] = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in special.group(1).split(";") if special else []:
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            design["special"][match.group(1)] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise ValueError(f"no {name} section")
        sections[name] = [entry.strip() for entry in match.group(1).split(";") if entry.strip()]
    for entry in sections["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            match = re.match(r"- (\S+) (\S+)", entry)
            design["components"][match.group(1)] = {"master": match.group(2), "placed": False}
            continue
        name, master, status, x, y, orient = match.groups()
        design["components"][name] = {"master": master, "placed": True, "status": status,
                                      "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
    for entry in sections["PINS"]:
        name = re.match(r"- (\S+)", entry).group(1)
        use = re.search(r"\+ USE (\S+)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers,
                                "places": [(int(x) / scale, int(y) / scale) for x, y in places]}
    for entry in sections["NETS"]:
        match = re.match(r"- (\S+)", entry)
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        design["nets"][match.group(1)] = connections
    return design


def check_utilization(design, lefs, settings):
    rows = design["rows"]
    if not rows:
        fail("no rows in the DEF")
        return None
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    area = 0.0
    for name, component in design["components"].items():
        master = lefs.get(component["master"])
        if master is None or master["size"] is None:
            fail(f"component {name} has master {component['master']}, which no LEF defines")
            continue
        if not component["placed"]:
            fail(f"component {name} is not placed")
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    target = float(settings.get("LANE_UTILIZATION", "nan"))
    print(f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, utilization {utilization:.1f}% (target {target:g}%)")
    if not abs(utilization - target) <= UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.1f}% is outside {target:g} +/- {UTILIZATION_TOLERANCE:g}%")
    width, height = core[2] - core[0], core[3] - core[1]
    if not 0.9 <= width / height <= 1.1:
        fail(f"core {width:.1f} x {height:.1f} um is not near-square")
    return core


def on_grid(length, step):
    return abs(length / step - round(length / step)) < 1e-6


def check_die(design):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"die {width:.3f} x {height:.3f} um")
    if not (on_grid(width, TOP_GRID[0]) and on_grid(height, TOP_GRID[1])):
        fail(f"die {width:.3f} x {height:.3f} um is not a multiple of the top's {TOP_GRID[0]} x {TOP_GRID[1]} um grid")


def check_power_grid(design):
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, set())
        for layer in GRID_LAYERS:
            if layer not in layers:
                fail(f"supply net {net} has no {layer} stripes")


def check_abstract(folder):
    """The views that the top reads: a LEF on the top's grid and one Liberty file per corner."""
    lef_file = f"{folder}/wfe_lane.lef"
    try:
        size = read_lefs([lef_file]).get("wfe_lane", {}).get("size")
    except OSError as error:
        fail(f"cannot read {lef_file}: {error}")
        return
    if size is None:
        fail(f"{lef_file} has no MACRO wfe_lane with a SIZE")
    elif not (on_grid(size[0], TOP_GRID[0]) and on_grid(size[1], TOP_GRID[1])):
        fail(f"{lef_file} is {size[0]:.3f} x {size[1]:.3f} um, not a multiple of the top's grid")
    else:
        print(f"abstract {size[0]:.3f} x {size[1]:.3f} um")
    for corner in CORNERS:
        lib_file = f"{folder}/wfe_lane_{corner}.lib"
        try:
            text = open(lib_file).read()
        except OSError as error:
            fail(f"cannot read {lib_file}: {error}")
            continue
        if not re.search(rf"library \(wfe_lane_{corner}\)", text) or not re.search(r"cell \(\"?wfe_lane\"?\)", text):
            fail(f"{lib_file} is not the {corner} view of wfe_lane")


def check_macro(design, lefs, settings, core):
    macros = [(name, c) for name, c in design["components"].items() if lefs.get(c["master"], {}).get("class") == "BLOCK"]
    if len(macros) != 1:
        fail(f"expected one macro, the LUT SRAM, and found {len(macros)}")
        return
    name, macro = macros[0]
    if not macro["placed"]:
        fail(f"macro {name} is not placed")
        return
    width, height = lefs[macro["master"]]["size"]
    if macro["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    if box[0] - core[0] > halo_x or box[1] - core[1] > halo_y:
        fail(f"macro {name} at ({box[0]:.1f}, {box[1]:.1f}) is not in the south-west corner of the core")
    # Pin edge of the macro after its orientation: only a flip about the x axis turns a south pin edge north
    pin_y = lefs[macro["master"]]["pin_y"]
    lef_edge = "south" if pin_y and max(y for _, y in pin_y) < 1.0 else "north" if pin_y else None
    turned = {"N": lef_edge, "S": {"south": "north", "north": "south"}.get(lef_edge),
              "FS": {"south": "north", "north": "south"}.get(lef_edge), "FN": lef_edge}.get(macro["orient"])
    if turned != "north":
        fail(f"macro {name} in orientation {macro['orient']} has its pin edge facing {turned}, not the core")
    keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
    for row in design["rows"]:
        if row[0] < keep_out[2] - 1e-3 and row[2] > keep_out[0] + 1e-3 and row[1] < keep_out[3] - 1e-3 and row[3] > keep_out[1] + 1e-3:
            fail(f"a row at y {row[1]:.2f} enters the {halo_x:g} x {halo_y:g} um keep-out halo of {name}")
            break
    print(f"macro {name} {macro['orient']} at ({box[0]:.1f}, {box[1]:.1f}), pin edge {turned}")


def check_pins(design, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    top_layer = settings.get("MAX_ROUTING_LAYER")
    if top_layer != "Metal4":
        fail(f"MAX_ROUTING_LAYER is {top_layer}, not Metal4")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {"TopMetal1"}:
                fail(f"supply pin {name} is on {sorted(set(pin['layers']))}, not TopMetal1")
            continue
        group = next((g for g in PIN_GROUPS if re.fullmatch(g[0], name)), None)
        if group is None:
            fail(f"pin {name} belongs to no pin group")
            continue
        _, edge, corner, layer = group
        if not pin["places"] or len(pin["layers"]) != 1:
            fail(f"pin {name} is not placed on one layer")
            continue
        x, y = pin["places"][0]
        side = {"south": y - die[1] < 1.0, "north": die[3] - y < 1.0}[edge]
        near = {"east": die[2] - x <= CORNER_SHARE * width, "north": die[3] - y <= CORNER_SHARE * height}[corner]
        if not side:
            fail(f"pin {name} at ({x:.1f}, {y:.1f}) is not on the {edge} edge")
        elif not near:
            fail(f"pin {name} at ({x:.1f}, {y:.1f}) is not next to the {corner} corner")
        if pin["layers"][0] != layer:
            fail(f"pin {name} is on {pin['layers'][0]}, not {layer}")
        if LAYERS.index(pin["layers"][0]) > LAYERS.index("Metal4"):
            fail(f"signal pin {name} is above Metal4")
    for port in ("VDD", "VSS"):
        if port not in design["pins"]:
            fail(f"supply pin {port} is missing")


def check_scan(design):
    for port in SCAN_PORTS:
        if port not in design["pins"]:
            fail(f"scan port {port} is missing")
    flops = {name for name, c in design["components"].items() if FLOP.match(c["master"])}
    plain = sorted(name for name in flops if not SCAN_FLOP.match(design["components"][name]["master"]))
    for name in plain[:10]:
        fail(f"flop {name} ({design['components'][name]['master']}) is not a scan flop")
    if len(plain) > 10:
        fail(f"{len(plain) - 10} more flops are not scan flops")

    # Follow each chain from scan_in to scan_out, through port buffers
    loads = {}
    driven = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
            if instance != "PIN" and pin in ("Q", "X"):
                driven[(instance, pin)] = net
    port_net = {pin: net for net, conns in design["nets"].items() for instance, pin in conns if instance == "PIN"}
    chained = set()

    def buffers(net):
        return [i for i, p in loads.get(net, []) if p == "A" and design["components"][i]["master"].startswith("sg13g2_buf")]

    for chain in range(4):
        end_pin = ("PIN", f"scan_out[{chain}]")
        net = port_net.get(f"scan_in[{chain}]")
        if net is not None and not [p for _, p in loads.get(net, []) if p == "SCD"] and len(buffers(net)) == 1:
            net = driven.get((buffers(net)[0], "X"))
        length = 0
        reached = False
        while net is not None:
            if end_pin in loads.get(net, []) or any(end_pin in loads.get(driven.get((b, "X")), []) for b in buffers(net)):
                reached = True
                break
            following = [i for i, p in loads.get(net, []) if p == "SCD"]
            if len(following) != 1 or following[0] in chained:
                break
            chained.add(following[0])
            length += 1
            net = driven.get((following[0], "Q"))
        if not reached:
            fail(f"chain {chain} breaks after {length} flops before scan_out[{chain}]")
        print(f"chain {chain}: {length} flops")
    missing = flops - chained
    if missing:
        fail(f"{len(missing)} flops are on no chain, for example {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--abstract", help="folder of the abstract views, checked instead of a DEF")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    if args.abstract:
        check_abstract(args.abstract)
        if failures:
            print(f"ABSTRACT FAILED: {len(failures)} problems in {args.abstract}")
            return 1
        print(f"ABSTRACT PASSED: {args.abstract}")
        return 0
    if not args.def_file:
        parser.error("give --def or --abstract")
    try:
        settings = read_settings(args.config)
        lefs = read_lefs(args.lef)
        design = read_def(args.def_file, lefs.pop("__sites__"))
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"FLOORPLAN FAIL: cannot read the inputs: {error}")
        return 1
    for key in ("LANE_UTILIZATION", "MACRO_PLACE_HALO", "MAX_ROUTING_LAYER"):
        if key not in settings:
            fail(f"{args.config} does not set {key}")
    if failures:
        return 1
    check_die(design)
    check_power_grid(design)
    core = check_utilization(design, lefs, settings)
    if core:
        check_macro(design, lefs, settings, core)
    check_pins(design, settings)
    check_scan(design)
    if failures:
        print(f"FLOORPLAN FAILED: {len(failures)} problems in {args.def_file}")
        return 1
    print(f"FLOORPLAN PASSED: {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
