#!/usr/bin/env python3
"""Flat timing of wfe and its four wfe_lane partitions in OpenSTA, for every mode and corner."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
PARTITIONS = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
CLASSES = ["partition_to_partition", "partition_to_top", "top_to_partition",
           "partition_to_itself", "top_through_partition"]
CHECKS = ["setup", "hold", "recovery", "removal"]
PORT_GROUPS = ["lane_in", "lane_out", "chain_in", "chain_out", "scan_in", "scan_out", "reset"]
HOP_GROUPS = ["lane_in", "lane_out", "chain_in", "chain_out", "scan_in", "scan_out"]
INTERFACES = ["south", "north", "west", "phase"]
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}

# Limits of the specification (ns)
TAP_SPREAD_NS = 0.150
INSERTION_NS = 5.1
SKEW_NS = 0.7
# Port register spread that the hop hold budget assumes (plan, Hold between partitions)
HOP_REGISTER_NS = 0.10


def role(corner):
    return corner.split("_")[0]


def judged(check, corner):
    # Setup is checked at the slow corner, hold at the slow and the fast one.
    if check in ("setup", "recovery"):
        return role(corner) == "slow"
    return role(corner) in ("slow", "fast")


def parse(text, partitions):
    report = {"checks": {}, "classes": {}, "paths": [], "taps": {}, "port_groups": {}, "port_registers": {},
              "hop_registers": {}, "errors": [], "unparsed": []}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] != "FLAT":
            report["unparsed"].append(line)
            continue
        key = words[1] if len(words) > 1 else ""
        try:
            if key == "SESSION":
                report["session"] = words[2:4]
            elif key == "ERROR":
                report["errors"].append(" ".join(words[2:]))
            elif key == "LINK":
                report["leaf_cells"] = int(words[3])
                report["unlinked"] = int(words[5])
            elif key == "UNLINKED":
                report["errors"].append("unlinked instance " + words[2])
            elif key == "ANNOTATION":
                report["annotation"] = {"unloaded": int(words[3]), "unannotated": int(words[5]),
                                        "partial": int(words[7])}
            elif key in ("UNANNOTATED", "PARTIAL"):
                report["errors"].append("%s parasitics on %s" % (key.lower(), words[2]))
            elif key == "CHECK":
                wns = None if words[6] == "none" else float(words[6])
                entry = {"endpoints": int(words[4]), "wns_ns": wns, "tns_ns": float(words[8])}
                if len(words) > 9:
                    entry["from"] = words[10]
                    entry["to"] = words[12]
                report["checks"][words[2]] = entry
            elif key == "BOUNDARY":
                report["boundary"] = {"inputs": int(words[3]), "outputs": int(words[5])}
            elif key == "CLASS":
                wns = None if words[7] == "none" else float(words[7])
                report["classes"].setdefault(words[2], {})[words[3]] = {"paths": int(words[5]), "wns_ns": wns}
            elif key == "PATH":
                report["paths"].append({"check": words[2], "class": words[3], "slack_ns": float(words[4]),
                                        "role": words[5], "from": words[6], "to": words[7]})
            elif key == "SINKS":
                report["sinks"] = {"count": int(words[3]), "sram_pins": int(words[5]),
                                   "without_clock": int(words[7])}
            elif key == "SINKGROUP":
                report.setdefault("sink_groups", {})[words[2]] = int(words[3])
            elif key == "INSERTION":
                report["insertion"] = {"max_ns": float(words[3]), "max_pin": words[4],
                                       "min_ns": float(words[6]), "min_pin": words[7]}
            elif key == "SKEW":
                report["skew"] = {"late_ns": float(words[3]), "early_to_late_ns": float(words[5]),
                                  "early_min_pin": words[6]}
            elif key == "TAP":
                report["taps"][words[2]] = {"late_ns": float(words[4]), "early_ns": float(words[6]),
                                            "loads": int(words[8]), "at": words[10]}
            elif key == "PORTGROUP":
                entry = {"pins": int(words[6]), "wns_ns": None}
                if words[8] != "none":
                    entry.update({"wns_ns": float(words[8]), "role": words[9], "from": words[10], "to": words[11]})
                report["port_groups"].setdefault(words[3], {}).setdefault(words[4], {})[words[2]] = entry
            elif key == "PORTREG":
                report["port_registers"][words[2]] = {
                    "registers": int(words[4]), "without_clock": int(words[6]),
                    "late_ns": [float(value) for value in words[8:11]],
                    "early_ns": [float(value) for value in words[12:15]],
                    "first": words[16], "last": words[18]}
            elif key == "HOPREG":
                report["hop_registers"].setdefault(words[2], {})[words[3]] = {
                    "registers": int(words[5]), "without_clock": int(words[7]), "mean_ns": float(words[9]),
                    "offset_ns": [float(words[11]), float(words[12])], "at": words[14]}
            elif key == "END":
                report["ended"] = True
            else:
                report["unparsed"].append(line)
        except (IndexError, ValueError):
            report["unparsed"].append(line)

    # Every section must be there
    missing = [check for check in ("setup", "hold") if not report["checks"].get(check, {}).get("endpoints")]
    for check in ("setup", "hold"):
        missing += ["%s %s" % (check, name) for name in CLASSES[:3] + ["top_to_top"]
                    if name not in report["classes"].get(check, {})]
        missing += ["%s %s %s" % (check, name, group) for name in partitions for group in PORT_GROUPS
                    if check not in report["port_groups"].get(name, {}).get(group, {})]
    missing += ["port registers " + name for name in INTERFACES if name not in report["port_registers"]]
    missing += ["hop registers %s %s" % (name, group) for name in partitions for group in HOP_GROUPS
                if group not in report["hop_registers"].get(name, {})]
    missing += ["tap " + name for name in partitions if name not in report["taps"]]
    for section in ("session", "annotation", "sinks", "insertion", "skew", "ended"):
        if section not in report:
            missing.append(section)
    if report.get("sinks", {}).get("count") == 0:
        missing.append("clock sinks")
    report["missing"] = missing
    return report


def run_session(mode, corner, inputs, arguments, out):
    log = os.path.join(out, "%s_%s.log" % (mode, corner))
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_SDC": inputs["sdc"][mode],
        "FLAT_TOP_NETLIST": inputs["top_netlist"],
        "FLAT_LANE_NETLIST": inputs["lane_netlist"],
        "FLAT_TOP_SPEF": inputs["top_spef"][corner],
        "FLAT_LANE_SPEF": inputs["lane_spef"][corner],
        "FLAT_PARTITIONS": " ".join(arguments.partitions),
        "FLAT_PATH_COUNT": str(arguments.paths),
    })
    command = [arguments.sta, "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")]
    start = time.time()
    status = None
    with open(log, "w") as stream:
        try:
            process = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                     timeout=arguments.timeout, cwd=out)
            status = process.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except OSError as error:
            stream.write("FLAT ERROR cannot start %s: %s\n" % (arguments.sta, error))
            status = "not started"
    with open(log) as stream:
        report = parse(stream.read(), arguments.partitions)
    report.update({"mode": mode, "corner": corner, "log": log, "status": status,
                   "seconds": round(time.time() - start, 1)})
    return report


def judge(reports, partitions, orientations):
    figures = []
    failures = {}

    def figure(name, value, limit, passed, judged_here=True, where=""):
        entry = {"name": name, "value": value, "limit": limit, "where": where,
                 "result": ("pass" if passed else "FAIL") if judged_here else "info"}
        figures.append(entry)
        if judged_here and not passed:
            session, item = name.split(" ", 1)
            failures.setdefault(item, []).append(session)

    for report in reports:
        session = "%s/%s" % (report["mode"], report["corner"])
        corner = report["corner"]
        problems = []
        if report["status"] != 0:
            problems.append("session ended with %s" % report["status"])
        problems += report["errors"]
        problems += ["unparsed line: " + line for line in report["unparsed"][:5]]
        if report["status"] == 0:
            problems += ["missing report: " + item for item in report["missing"]]
        if report.get("unlinked"):
            problems.append("%d unlinked instances" % report["unlinked"])
        if report.get("sinks", {}).get("without_clock"):
            problems.append("%d register or SRAM clock pins without a clock" % report["sinks"]["without_clock"])
        for name, entry in sorted(report["port_registers"].items()):
            if entry["without_clock"]:
                problems.append("%d %s port registers without a clock" % (entry["without_clock"], name))
        for name, groups in sorted(report["hop_registers"].items()):
            for group, entry in sorted(groups.items()):
                if entry["without_clock"]:
                    problems.append("%d %s %s registers without a clock" % (entry["without_clock"], name, group))
        annotation = report.get("annotation", {})
        if annotation.get("unannotated") or annotation.get("partial"):
            problems.append("%d loaded nets without parasitics, %d partly annotated"
                            % (annotation["unannotated"], annotation["partial"]))
        report["problems"] = problems
        if problems:
            failures.setdefault("session", []).append(session)

        for check in CHECKS:
            entry = report["checks"].get(check)
            if not entry or entry["wns_ns"] is None:
                continue
            figure("%s %s WNS" % (session, check), entry["wns_ns"], ">= 0", entry["wns_ns"] >= 0,
                   judged(check, corner), "%s -> %s" % (entry.get("from"), entry.get("to")))
            figure("%s %s TNS" % (session, check), entry["tns_ns"], "= 0", entry["tns_ns"] >= 0,
                   judged(check, corner))

        for check, classes in sorted(report["classes"].items()):
            for name in CLASSES:
                entry = classes.get(name)
                if not entry or entry["wns_ns"] is None:
                    continue
                worst = [path for path in report["paths"] if path["check"] == check and path["class"] == name][:1]
                where = "%s -> %s" % (worst[0]["from"], worst[0]["to"]) if worst else ""
                figure("%s %s %s WNS" % (session, check, name), entry["wns_ns"], ">= 0", entry["wns_ns"] >= 0,
                       judged(check, corner), where)

        if "insertion" in report:
            insertion = report["insertion"]
            figure("%s insertion delay max" % session, insertion["max_ns"], "<= %.2f" % INSERTION_NS,
                   insertion["max_ns"] <= INSERTION_NS, True, insertion["max_pin"])
            figure("%s insertion delay min" % session, insertion["min_ns"], "", True, False, insertion["min_pin"])
        if "skew" in report:
            figure("%s clock skew" % session, report["skew"]["late_ns"], "<= %.2f" % SKEW_NS,
                   report["skew"]["late_ns"] <= SKEW_NS, True,
                   "%s .. %s" % (report["insertion"]["min_pin"], report["insertion"]["max_pin"])
                   if "insertion" in report else "")
        taps = [report["taps"][name]["late_ns"] for name in partitions if name in report["taps"]]
        for name in partitions:
            if name in report["taps"]:
                figure("%s tap arrival %s" % (session, name), report["taps"][name]["late_ns"], "", True, False,
                       report["taps"][name]["at"])
        if len(taps) == len(partitions):
            spread = max(taps) - min(taps)
            figure("%s tap spread" % session, round(spread, 4), "<= %.3f" % TAP_SPREAD_NS,
                   spread <= TAP_SPREAD_NS, role(corner) in ("slow", "fast"))

        for name in partitions:
            if name in report["taps"]:
                figure("%s tap arrival early %s" % (session, name), report["taps"][name]["early_ns"], "", True,
                       False, report["taps"][name]["at"])

        for check in ("setup", "hold"):
            entry = report["classes"].get(check, {}).get("top_to_top")
            if entry and entry["wns_ns"] is not None:
                worst = [path for path in report["paths"]
                         if path["check"] == check and path["class"] == "top_to_top"][:1]
                where = "%s -> %s" % (worst[0]["from"], worst[0]["to"]) if worst else ""
                figure("%s %s top_to_top WNS" % (session, check), entry["wns_ns"], "", True, False, where)

        for name in partitions:
            for group in PORT_GROUPS:
                for check in ("setup", "hold"):
                    entry = report["port_groups"].get(name, {}).get(group, {}).get(check)
                    if not entry:
                        continue
                    where = "%s -> %s" % (entry["from"], entry["to"]) if entry["wns_ns"] is not None else "no path"
                    figure("%s %s %s %s %s WNS" % (session, name, orientations.get(name, "?"), group, check),
                           "none" if entry["wns_ns"] is None else entry["wns_ns"], "", True, False, where)

        for name in partitions:
            for group in HOP_GROUPS:
                entry = report["hop_registers"].get(name, {}).get(group)
                if not entry:
                    continue
                offset = max(abs(value) for value in entry["offset_ns"])
                figure("%s hop registers %s %s" % (session, name, group), round(offset, 4),
                       "<= %.2f" % HOP_REGISTER_NS, offset <= HOP_REGISTER_NS, role(corner) in ("slow", "fast"),
                       "%d registers, %+.3f .. %+.3f ns from the mean %.3f, %s" % (
                           entry["registers"], entry["offset_ns"][0], entry["offset_ns"][1], entry["mean_ns"],
                           entry["at"]))

        for name in INTERFACES:
            entry = report["port_registers"].get(name)
            if not entry:
                continue
            for edge in ("late", "early"):
                for index, statistic in enumerate(("min", "mean", "max")):
                    where = "%d register%s" % (entry["registers"], "" if entry["registers"] == 1 else "s")
                    if edge == "late" and statistic != "mean":
                        where = entry["first"] if statistic == "min" else entry["last"]
                    figure("%s port registers %s %s %s" % (session, name, edge, statistic),
                           round(entry[edge + "_ns"][index], 4), "", True, False, where)
    return figures, ["%s at %s" % (item, " ".join(sessions)) for item, sessions in failures.items()]


def read_orientations(def_file, partitions):
    orientations = {}
    statement = ""
    inside = False
    with open(def_file) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement = line if line.lstrip().startswith("- ") else statement + line
            if ";" not in line:
                continue
            words = statement.split()
            if len(words) > 1 and words[1] in partitions:
                placed = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*(\w+)", statement)
                if placed:
                    orientations[words[1]] = DEF_ORIENTATIONS.get(placed.group(1), placed.group(1))
            statement = ""
    return orientations


def ns(value):
    return "none" if value is None else "%.4f" % value


def write_report(report, orientations, partitions, report_file):
    session = "%s/%s" % (report["mode"], report["corner"])
    lines = ["Flat timing, %s mode, %s corner" % (report["mode"], report["corner"]), ""]
    if report["problems"]:
        lines += ["problem: " + problem for problem in report["problems"]] + [""]

    lines += ["Partition clock taps (ns, rising arrival at the partition's first clock buffer)", "",
              "%-10s %-12s %9s %9s  %s" % ("partition", "orientation", "late", "early", "pin")]
    for name in partitions:
        tap = report["taps"].get(name, {})
        lines.append("%-10s %-12s %9s %9s  %s" % (name, orientations.get(name, "?"), ns(tap.get("late_ns")),
                                                   ns(tap.get("early_ns")), tap.get("at", "-")))
    late = [report["taps"][name]["late_ns"] for name in partitions if name in report["taps"]]
    early = [report["taps"][name]["early_ns"] for name in partitions if name in report["taps"]]
    if late:
        lines.append("")
        lines.append("Tap spread is %.4f ns late and %.4f ns early."
                     % (max(late) - min(late), max(early) - min(early)))

    insertion = report.get("insertion")
    skew = report.get("skew")
    lines += ["", "Clock sinks (ns)", ""]
    if insertion and skew:
        lines += ["%-28s %9.4f  %s" % ("insertion delay max", insertion["max_ns"], insertion["max_pin"]),
                  "%-28s %9.4f  %s" % ("insertion delay min", insertion["min_ns"], insertion["min_pin"]),
                  "%-28s %9.4f" % ("skew, late", skew["late_ns"]),
                  "%-28s %9.4f  %s" % ("skew, early to late", skew["early_to_late_ns"], skew["early_min_pin"])]
    else:
        lines.append("not reported")

    lines += ["", "Port registers of the top, clock arrival (ns)", "",
              "%-10s %9s %9s %9s %9s %9s %9s %9s" % ("interface", "registers", "late min", "late mean", "late max",
                                                      "early min", "early mean", "early max")]
    for name in INTERFACES:
        entry = report["port_registers"].get(name)
        if not entry:
            lines.append("%-10s %9s" % (name, "-"))
            continue
        lines.append("%-10s %9d %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f" % (
            name, entry["registers"], *entry["late_ns"], *entry["early_ns"]))
    for name in INTERFACES:
        entry = report["port_registers"].get(name)
        if entry:
            lines.append("%s: earliest late arrival at %s, latest at %s" % (name, entry["first"], entry["last"]))

    lines += ["", "Partition registers at the hop pins, clock arrival from the partition's mean (ns, limit %.2f)"
              % HOP_REGISTER_NS, "", "%-10s %-10s %9s %9s %9s %9s  %s" % (
                  "partition", "group", "registers", "mean", "lowest", "highest", "farthest")]
    for name in partitions:
        for group in HOP_GROUPS:
            entry = report["hop_registers"].get(name, {}).get(group)
            if not entry:
                lines.append("%-10s %-10s %9s" % (name, group, "-"))
                continue
            lines.append("%-10s %-10s %9d %9.4f %+9.4f %+9.4f  %s" % (
                name, group, entry["registers"], entry["mean_ns"], entry["offset_ns"][0], entry["offset_ns"][1],
                entry["at"]))

    order = ["top_to_top"] + CLASSES
    lines += ["", "Worst slack by path group (ns)", "",
              "%-24s %9s %7s %9s %7s" % ("group", "setup", "paths", "hold", "paths")]
    for name in order:
        setup = report["classes"].get("setup", {}).get(name, {})
        hold = report["classes"].get("hold", {}).get(name, {})
        lines.append("%-24s %9s %7s %9s %7s" % (name, ns(setup.get("wns_ns")), setup.get("paths", "-"),
                                                 ns(hold.get("wns_ns")), hold.get("paths", "-")))
    for check in ("setup", "hold"):
        for name in order:
            paths = [path for path in report["paths"] if path["check"] == check and path["class"] == name]
            if not paths:
                continue
            lines += ["", "Worst %s paths, %s" % (check, name)]
            for path in paths:
                lines.append("  %9.4f %-12s %s -> %s" % (path["slack_ns"], path["role"], path["from"], path["to"]))

    lines += ["", "Partition port groups, worst slack at each placement (ns)", "",
              "A group shows none where no constrained path of that check crosses its pins in this mode.", ""]
    for name in partitions:
        lines += ["%s (%s)" % (name, orientations.get(name, "?")), "",
                  "  %-10s %5s %9s %9s  %s" % ("group", "pins", "setup", "hold", "worst hold path")]
        groups = report["port_groups"].get(name, {})
        for group in PORT_GROUPS:
            setup = groups.get(group, {}).get("setup", {})
            hold = groups.get(group, {}).get("hold", {})
            where = "%s -> %s" % (hold["from"], hold["to"]) if hold.get("wns_ns") is not None else ""
            lines.append("  %-10s %5s %9s %9s  %s" % (group, setup.get("pins", hold.get("pins", "-")),
                                                     ns(setup.get("wns_ns")), ns(hold.get("wns_ns")), where))
        lines.append("")
    lines.append("Log: %s" % report["log"])
    with open(report_file, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-parasitics", help="folder with CORNER.spef of the top")
    parser.add_argument("--lane-parasitics", help="folder with CORNER.spef of the partition")
    parser.add_argument("--top-spef-all-corners", help="one top SPEF for every corner, in place of the folder")
    parser.add_argument("--lane-spef-all-corners", help="one partition SPEF for every corner, in place of the folder")
    parser.add_argument("--top-def", help="the top's DEF, for the orientation of each partition")
    parser.add_argument("--orientations", help="orientation of each partition in order, where no DEF is given")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--partitions", default=",".join(PARTITIONS))
    parser.add_argument("--paths", type=int, default=5, help="paths listed for each class")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.partitions = [name for name in arguments.partitions.split(",") if name]
    modes = [mode for mode in arguments.modes.split(",") if mode]
    corners = [corner for corner in arguments.corners.split(",") if corner]
    jobs = max(1, min(arguments.jobs, 4))
    os.makedirs(arguments.out, exist_ok=True)

    # Inputs
    notes = []
    missing = []
    inputs = {"top_netlist": os.path.abspath(arguments.top_netlist),
              "lane_netlist": os.path.abspath(arguments.lane_netlist),
              "sdc": {mode: os.path.join(ROOT, "constraints", "wfe_%s.sdc" % mode) for mode in modes},
              "top_spef": {}, "lane_spef": {}}
    for level, folder, single in (("top", arguments.top_parasitics, arguments.top_spef_all_corners),
                                  ("lane", arguments.lane_parasitics, arguments.lane_spef_all_corners)):
        for corner in corners:
            if single:
                inputs[level + "_spef"][corner] = os.path.abspath(single)
            elif folder:
                inputs[level + "_spef"][corner] = os.path.abspath(os.path.join(folder, corner + ".spef"))
            else:
                missing.append("%s parasitics folder (no --%s-parasitics)" % (level, level))
                break
        if single:
            notes.append("one %s SPEF for every corner: %s" % (level, os.path.abspath(single)))
    if arguments.top_def:
        inputs["top_def"] = os.path.abspath(arguments.top_def)
    files = [inputs["top_netlist"], inputs["lane_netlist"]] + list(inputs["sdc"].values())
    files += [inputs["top_def"]] if arguments.top_def else []
    files += list(inputs["top_spef"].values()) + list(inputs["lane_spef"].values())
    missing += sorted({path for path in files if not os.path.isfile(path)})

    # Orientations
    # A DEF gives them, and orientations given as well must agree with it.
    orientations = {}
    given = {}
    if arguments.orientations:
        values = [value for value in arguments.orientations.split(",") if value]
        if len(values) != len(arguments.partitions):
            missing.append("orientations: %d given for %d partitions" % (len(values), len(arguments.partitions)))
        given = dict(zip(arguments.partitions, values))
    if arguments.top_def and os.path.isfile(inputs["top_def"]):
        orientations = read_orientations(inputs["top_def"], arguments.partitions)
        missing += ["orientation of %s in %s" % (name, inputs["top_def"]) for name in arguments.partitions
                    if name not in orientations]
        missing += ["orientation of %s: %s in the DEF, %s given" % (name, orientations[name], given[name])
                    for name in arguments.partitions if name in orientations and given.get(name, orientations[name])
                    != orientations[name]]
        notes.append("orientations from the DEF: " + ", ".join("%s %s" % (name, orientations.get(name, "?"))
                                                                for name in arguments.partitions))
    elif not arguments.top_def:
        orientations = given
        if not given:
            missing.append("orientations (no --top-def and no --orientations)")
        else:
            notes.append("orientations as given: " + ", ".join("%s %s" % item for item in sorted(given.items())))
    inputs["orientations"] = orientations

    reports = []
    started = time.time()
    if not missing:
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            sessions = [pool.submit(run_session, mode, corner, inputs, arguments, os.path.abspath(arguments.out))
                        for mode in modes for corner in corners]
            reports = [session.result() for session in sessions]
    figures, failures = judge(reports, arguments.partitions, orientations)
    failures = ["missing input " + path for path in missing] + failures
    for report in reports:
        write_report(report, orientations, arguments.partitions,
                     os.path.join(arguments.out, "report_%s_%s.txt" % (report["mode"], report["corner"])))

    # Summary
    lines = ["Flat timing of wfe with %s" % ", ".join(arguments.partitions),
             "top netlist   %s" % inputs["top_netlist"],
             "lane netlist  %s" % inputs["lane_netlist"]]
    for corner in corners:
        lines.append("parasitics    %s: %s, %s" % (corner, inputs["top_spef"].get(corner, "-"),
                                                   inputs["lane_spef"].get(corner, "-")))
    lines += ["note: " + note for note in notes]
    lines.append("note: arrivals are late rising arrivals with the SDC's derates; a tap is read at the first leaf "
                 "pin that the partition's clock pin reaches")
    lines.append("")
    for report in reports:
        annotation = report.get("annotation", {})
        lines.append("session %s/%s: exit %s, %.0f s, %s leaf cells, %s sinks (%s SRAM), %s loaded nets without "
                     "parasitics, %s partly annotated, %s unloaded drivers" % (
                         report["mode"], report["corner"], report["status"], report["seconds"],
                         report.get("leaf_cells", "?"), report.get("sinks", {}).get("count", "?"),
                         report.get("sinks", {}).get("sram_pins", "?"), annotation.get("unannotated", "?"),
                         annotation.get("partial", "?"), annotation.get("unloaded", "?")))
        if report.get("sink_groups"):
            lines.append("  sinks by level: " + ", ".join("%s %d" % item for item in sorted(report["sink_groups"].items())))
        for problem in report["problems"]:
            lines.append("  problem: " + problem)
    lines.append("")
    lines.append("%-64s %12s %10s %6s  %s" % ("figure", "value (ns)", "limit", "result", "where"))
    for entry in figures:
        value = "%.4f" % entry["value"] if isinstance(entry["value"], float) else str(entry["value"])
        lines.append("%-64s %12s %10s %6s  %s" % (entry["name"], value, entry["limit"], entry["result"],
                                                 entry["where"]))
    lines.append("")
    for report in reports:
        for path in report["paths"]:
            lines.append("path %s/%s %-5s %-23s %9.4f %-8s %s -> %s" % (
                report["mode"], report["corner"], path["check"], path["class"], path["slack_ns"], path["role"],
                path["from"], path["to"]))
    lines.append("")
    lines.append("run time %.0f s with %d sessions at a time" % (time.time() - started, jobs))
    verdict = "FLAT TIMING PASS" if not failures else "FLAT TIMING FAIL: " + ", ".join(failures)
    lines.append(verdict)

    with open(os.path.join(arguments.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "summary.json"), "w") as stream:
        json.dump({"inputs": inputs, "notes": notes, "missing": missing, "sessions": reports,
                   "figures": figures, "failures": failures, "verdict": verdict}, stream, indent=1)
    print("\n".join(line for line in lines if not line.startswith("path ")))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
