#!/usr/bin/env python3
"""Flat timing of wfe and its four wfe_lane partitions in OpenSTA, for every mode and corner."""

import argparse
import concurrent.futures
import json
import os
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

# Limits of the specification (ns)
TAP_SPREAD_NS = 0.150
INSERTION_NS = 5.1
SKEW_NS = 0.7


def role(corner):
    return corner.split("_")[0]


def judged(check, corner):
    # Setup is checked at the slow corner, hold at the slow and the fast one.
    if check in ("setup", "recovery"):
        return role(corner) == "slow"
    return role(corner) in ("slow", "fast")


def parse(text, partitions):
    report = {"checks": {}, "classes": {}, "paths": [], "taps": {}, "errors": [], "unparsed": []}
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
            elif key == "END":
                report["ended"] = True
            else:
                report["unparsed"].append(line)
        except (IndexError, ValueError):
            report["unparsed"].append(line)

    # Every section must be there
    missing = [check for check in ("setup", "hold") if not report["checks"].get(check, {}).get("endpoints")]
    for check in ("setup", "hold"):
        missing += ["%s %s" % (check, name) for name in CLASSES[:3] if name not in report["classes"].get(check, {})]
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


def judge(reports, partitions):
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
    return figures, ["%s at %s" % (item, " ".join(sessions)) for item, sessions in failures.items()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-parasitics", help="folder with CORNER.spef of the top")
    parser.add_argument("--lane-parasitics", help="folder with CORNER.spef of the partition")
    parser.add_argument("--top-spef-all-corners", help="one top SPEF for every corner, in place of the folder")
    parser.add_argument("--lane-spef-all-corners", help="one partition SPEF for every corner, in place of the folder")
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
    files = [inputs["top_netlist"], inputs["lane_netlist"]] + list(inputs["sdc"].values())
    files += list(inputs["top_spef"].values()) + list(inputs["lane_spef"].values())
    missing += sorted({path for path in files if not os.path.isfile(path)})

    reports = []
    started = time.time()
    if not missing:
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            sessions = [pool.submit(run_session, mode, corner, inputs, arguments, os.path.abspath(arguments.out))
                        for mode in modes for corner in corners]
            reports = [session.result() for session in sessions]
    figures, failures = judge(reports, arguments.partitions)
    failures = ["missing input " + path for path in missing] + failures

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
