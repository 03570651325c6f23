#!/usr/bin/env python3

import argparse
import json
import re
import sys

WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
STANDARD_CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
ANNOTATED = {"vcd", "saif", "user"}


def read_lines(path, faults):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        faults.append(f"cannot read {path}: {error.strerror}")
        return None


def read_run(path, faults):
    """FIGURE lines and core period of a testbench run, which must have passed."""
    lines = read_lines(path, faults)
    if lines is None:
        return {}
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (-?[0-9.]+)$", line)
        if line.startswith("FIGURE") and not match:
            faults.append(f"unparsed line in {path}: {line}")
        elif match:
            figures[match.group(1)] = float(match.group(2))
        clock = re.search(r"\] run \w+, seed \d+, clk ([0-9.]+) ns$", line)
        if clock and "clk_ns" not in figures:
            figures["clk_ns"] = float(clock.group(1))
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        faults.append(f"the testbench did not pass in {path}")
    for names in WINDOWS.values():
        for name in names:
            if name not in figures:
                faults.append(f"no FIGURE {name} in {path}")
    return figures


def read_report(directory, faults):
    """Window, activity annotation, parasitics and power groups of one router run."""
    report = {}
    lines = read_lines(f"{directory}/window.txt", faults) or []
    match = re.match(r"^window (\d+) (\d+) ps of (\S+)$", lines[0]) if len(lines) == 1 else None
    if match:
        report["window_ps"] = (int(match.group(1)), int(match.group(2)))
    elif lines:
        faults.append(f"unparsed window in {directory}/window.txt")

    activity = {}
    for line in read_lines(f"{directory}/activity.txt", faults) or []:
        match = re.match(r"^\s*([a-z]+)\s+(\d+)\s*$", line)
        if match:
            activity[match.group(1)] = int(match.group(2))
        elif line.strip():
            faults.append(f"unparsed line in {directory}/activity.txt: {line}")
    if not activity:
        faults.append(f"no activity annotation in {directory}/activity.txt")
    report["activity"] = activity

    parasitics = {}
    for line in read_lines(f"{directory}/parasitics.txt", faults) or []:
        match = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line)
        if match:
            parasitics[match.group(2)] = int(match.group(1))
        elif line.strip():
            faults.append(f"unparsed line in {directory}/parasitics.txt: {line}")
    if "unannotated" not in parasitics:
        faults.append(f"no count of drivers without parasitics in {directory}/parasitics.txt")
    report["parasitics"] = parasitics

    try:
        with open(f"{directory}/power.json", encoding="utf-8") as handle:
            power = json.load(handle)
        report["power"] = {group: float(power[group]["total"]) for group in GROUPS}
    except OSError as error:
        faults.append(f"cannot read {directory}/power.json: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        faults.append(f"unparsed power report {directory}/power.json: {error!r}")
    return report


def read_tiles(directory, faults):
    """Power of each tile copy in watts: internal, switching, leakage, total."""
    tiles = {}
    for line in read_lines(f"{directory}/tiles.txt", faults) or []:
        match = re.match(r"^tile (u_tile_\d_\d)((?: -?[0-9.]+e[-+]\d+){4})$", line)
        if match:
            tiles[match.group(1)] = [float(value) for value in match.group(2).split()]
        elif line.strip():
            faults.append(f"unparsed line in {directory}/tiles.txt: {line}")
    if len(tiles) != 16:
        faults.append(f"{len(tiles)} tile copies in {directory}/tiles.txt, not 16")
    return tiles


def read_instance(path, faults):
    """The tile copy whose activity the tile's sign-off takes, from its design description."""
    try:
        with open(path, encoding="utf-8") as handle:
            instance = json.load(handle)["bench"]["instance"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        faults.append(f"no bench instance in {path}: {error!r}")
        return None
    return instance.split(".")[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", required=True, help="log of the run that gives the windows")
    parser.add_argument("--load-log", required=True)
    parser.add_argument("--idle-log", required=True)
    parser.add_argument("--load-report", required=True, help="folder of the router's reports of the load window")
    parser.add_argument("--idle-report", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--tile-design", required=True, help="design description of the tile, naming its copy")
    parser.add_argument("--tile-instance", help="that copy, given directly instead")
    parser.add_argument("--label", default="power-ratio", help="start of every printed line, naming the grade")
    parser.add_argument("--period-ns", type=float, help="the grade's core period, at which every run must have clocked")
    args = parser.parse_args()
    faults = []

    # WINDOWS
    # Every run is the same workload on the same netlists, so the dump runs must print the
    # windows of the first run exactly.
    figures = read_run(args.windows, faults)
    runs = {args.windows: figures}
    for window, log in (("load", args.load_log), ("idle", args.idle_log)):
        other = read_run(log, faults)
        runs[log] = other
        for name in WINDOWS[window]:
            if name in figures and name in other and figures[name] != other[name]:
                faults.append(f"{log} gives {name} {other[name]}, the first run {figures[name]}")

    # PERIOD
    # Every run must have clocked the core at the grade's period, which the bench prints first.
    if args.period_ns:
        for log, run in runs.items():
            clock_ns = run.get("clk_ns")
            if clock_ns is None:
                faults.append(f"no core period in {log}")
            elif abs(clock_ns - args.period_ns) > 0.0005:
                faults.append(f"{log} ran the bench at {clock_ns:g} ns, not at the grade's {args.period_ns:g} ns")

    # REPORTS
    reports = {}
    for window, directory in (("load", args.load_report), ("idle", args.idle_report)):
        report = read_report(directory, faults)
        reports[window] = report
        start, end = WINDOWS[window]
        if start in figures and end in figures and "window_ps" in report:
            expected = (round(figures[start] * 1000), round(figures[end] * 1000))
            if report["window_ps"] != expected:
                faults.append(f"{directory} covers {report['window_ps']} ps, the {window} window is {expected} ps")
        activity = report["activity"]
        if activity:
            total = sum(activity.values())
            annotated = sum(count for origin, count in activity.items() if origin in ANNOTATED)
            share = 100.0 * annotated / total if total else 0.0
            origins = ", ".join(f"{origin} {count}" for origin, count in sorted(activity.items()))
            print(f"{args.label}: {window} window, activity of {annotated} of {total} pins set ({share:.2f}%; "
                  f"{origins}), {report['parasitics'].get('unannotated', '?')} drivers without parasitics")
            if share < args.min_annotated_pct:
                faults.append(f"the {window} window gives the activity of {share:.2f}% of the pins, "
                           f"under {args.min_annotated_pct:.0f}%")
        if "power" in report:
            power = report["power"]
            cells = sum(power[group] for group in STANDARD_CELL_GROUPS)
            if abs(sum(power[group] for group in GROUPS[:-1]) - power["Total"]) > 0.01 * power["Total"]:
                faults.append(f"the groups of {directory}/power.json do not add up to its total")
            report["cells_w"] = cells
            print(f"{args.label}: {window} window, standard cells {1000 * cells:.3f} mW "
                  f"(sequential {1000 * power['Sequential']:.3f}, combinational {1000 * power['Combinational']:.3f}, "
                  f"clock {1000 * power['Clock']:.3f}), macros {1000 * power['Macro']:.3f} mW")

    # TILE COPIES
    # The tile's sign-off takes its activity from one copy, which must be the busiest under full load.
    tiles = read_tiles(args.load_report, faults)
    instance = args.tile_instance or read_instance(args.tile_design, faults)
    if len(tiles) == 16 and instance:
        busiest = max(tiles, key=lambda tile: tiles[tile][3])
        for tile in sorted(tiles):
            internal, switching, leakage, total = (1000 * value for value in tiles[tile])
            print(f"{args.label}: load window, {tile} {total:.3f} mW (internal {internal:.3f}, "
                  f"switching {switching:.3f}, leakage {leakage:.3f})")
        print(f"{args.label}: load window, tile copies {1000 * sum(tile[3] for tile in tiles.values()):.3f} mW "
              f"together, busiest {busiest}, sign-off activity from {instance}")
        if instance != busiest:
            faults.append(f"the tile's sign-off activity comes from {instance}, not from the busiest copy {busiest}")

    # VERDICT
    for fault in faults:
        print(f"{args.label}: FAULT: {fault}")
    load = reports["load"].get("cells_w")
    idle = reports["idle"].get("cells_w")
    if faults or not load or idle is None:
        print(f"{args.label}: not measured, limit under {args.limit_pct:.0f}%: FAIL")
        return 1
    ratio = 100.0 * idle / load
    verdict = "PASS" if ratio < args.limit_pct else "FAIL"
    period = f"bench period {args.period_ns:g} ns, " if args.period_ns else ""
    print(f"{args.label}: idle standard-cell power {ratio:.2f}% of full load, typical corner, {period}"
          f"limit under {args.limit_pct:.0f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
