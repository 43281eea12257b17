#!/usr/bin/env python3
"""Judges the targets that sign-off reports but does not hold to the specification's figures."""

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITIONS = ("walker", "dispatch")
TOP = "gimli_lpm"

# Utilization is a sizing target, stated to the whole percent, so a routed
# level passes when its figure rounds to it.
UTILIZATION_PCT = {"walker": 52.0, "dispatch": 54.0}
UTILIZATION_TOLERANCE_PCT = 0.5
SLVT_MAX_PCT = 28.0
# The balanced tree keeps port registers within 30 ps of the mean arrival,
# which is tighter than sign-off's own bar for clk (5% of the period).
PORT_SKEW_MAX_PS = 30.0
ENGINE_DROP_MAX_PCT = 3.0

failures = 0


def verdict(ok, item, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item} {text}")
    failures += not ok


def info(item, text):
    print(f"INFO {item} {text}")


class Missing(Exception):
    pass


def load_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{path} can't be read ({error})")
    for key in ("top", "figures", "checks", "inputs"):
        if key not in report:
            raise Missing(f"{path} has no '{key}'")
    return report


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise Missing(f"the report has no figure {name}")
    return float(value)


def check_items(report, check):
    found = report["checks"].get(check)
    if not isinstance(found, dict) or not found.get("items"):
        raise Missing(f"the report has no items of the check {check} (not run?)")
    return found["items"]


def leading_number(item, unit):
    match = re.match(rf"(-?\d+(?:\.\d+)?(?:e-?\d+)?) {re.escape(unit)}", item.get("text", ""))
    if not match:
        raise Missing(f"item {item.get('name')} has no figure in {unit}: {item.get('text')!r}")
    return float(match[1])


def judged_database(folder, report):
    """The routed database that the report judged, checked by its hash in the report's inputs.

    The copy in the run's layout folder is an export of it, not a byte copy,
    so the database itself is hashed."""
    odbs = [name for name in report["inputs"] if name.endswith(".odb")]
    if len(odbs) != 1:
        raise Missing(f"the report names {len(odbs)} databases among its inputs, and one is needed")
    database = ROOT / odbs[0]
    if not database.is_file():
        raise Missing(f"{database} is missing")
    digest = hashlib.sha256()
    with database.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != report["inputs"][odbs[0]]:
        raise Missing(f"{odbs[0]} has changed since the report {folder} judged it")
    return odbs[0], database


def utilization(level, report):
    item = f"utilization/{level}"
    try:
        database, _ = judged_database(report["folder"], report)
        value = figure(report, "utilisation_pct")
    except Missing as error:
        verdict(False, item, str(error))
        return
    if level not in UTILIZATION_PCT:
        info(item, f"{value:.2f}% (the specification sets no figure for this level)")
        return
    if Path(database).name != "final.odb":
        verdict(False, item, f"{value:.2f}% on {database}, and the target is judged on the routed database")
        return
    goal = UTILIZATION_PCT[level]
    verdict(abs(value - goal) <= UTILIZATION_TOLERANCE_PCT, item,
            f"{value:.2f}% (target {goal:g}% +-{UTILIZATION_TOLERANCE_PCT:g}), cells, taps and macros over the core of {database}")


def threshold_mix(level, report):
    """Logic cells by flavour, counted in the judged database; returns the counts for the engine's sum."""
    item = f"slvt/{level}"
    try:
        _, copy = judged_database(report["folder"], report)
        placed = figure(report, "placed_cells")
        run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", str(ROOT / "scripts/targets_cells.tcl")],
                             env=os.environ | {"DB": str(copy)}, capture_output=True, text=True, timeout=600)
        match = re.search(r"^CELLS SLVT (\d+) LVT (\d+) RVT (\d+) OTHER (\d+)(.*)$", run.stdout, re.M)
        if run.returncode or not match:
            raise Missing(f"openroad could not count the cells of {copy}: {(run.stdout + run.stderr).strip().splitlines()[-1:]}")
        slvt, lvt, rvt, other = map(int, match.groups()[:4])
        if other:
            raise Missing(f"{other} logic cells have no threshold flavour in their name:{match[5]}")
        if slvt + lvt + rvt != placed:
            raise Missing(f"{slvt + lvt + rvt} logic cells in {copy}, and the report counts {placed:.0f}")
    except (Missing, OSError, subprocess.TimeoutExpired) as error:
        verdict(False, item, str(error))
        return None
    share = 100.0 * slvt / placed
    verdict(share <= SLVT_MAX_PCT, item, f"{share:.2f}% of {placed:.0f} cells (at most {SLVT_MAX_PCT:g}%): SLVT {slvt}, LVT {lvt}, RVT {rvt}")
    return slvt, placed


def clock_tree(level, report):
    """Insertion delay and skew at the register clock pins of each clock, per mode and corner."""
    timing = report["folder"] / "timing"
    tables = sorted(timing.glob("*/*/sta.tsv"))
    if not tables:
        verdict(False, f"clocks/{level}", f"no timing/MODE/CORNER/sta.tsv under {report['folder']}")
        return
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        clocks, arrivals = [], {}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "clock":
                clocks.append(fields[1])
            elif fields[0] == "sink" and len(fields) == 4:
                arrivals.setdefault(fields[1], []).append(float(fields[3]))
        if not clocks:
            verdict(False, f"clocks/{level}/{mode}/{corner}", f"{table} names no clock")
        for clock in clocks:
            item = f"clock/{level}/{mode}/{corner}/{clock}"
            times = arrivals.get(clock)
            try:
                if not times:
                    raise Missing(f"{table} gives no register arrival for {clock}")
                mean = sum(times) / len(times)
                reported = figure(report, f"clock_arrival_{clock}_{mode}_{corner}_ns")
                if abs(mean - reported) > 0.0005:
                    raise Missing(f"the mean arrival {mean:.4f} ns from {table.name} differs from the report's {reported:.4f} ns")
            except Missing as error:
                verdict(False, item, str(error))
                continue
            info(item, f"insertion {1e3 * mean:.1f} ps mean, {1e3 * min(times):.1f} to {1e3 * max(times):.1f} ps, "
                       f"skew {1e3 * (max(times) - min(times)):.1f} ps over {len(times)} registers (the specification sets no limit)")

    try:
        items = [entry for entry in check_items(report, "clocks") if entry["name"].startswith("port_skew/")]
        if not items:
            raise Missing("the clocks check has no port_skew items")
    except Missing as error:
        verdict(False, f"port_skew/{level}", str(error))
        return
    for entry in items:
        item = f"port_skew/{level}/" + entry["name"].removeprefix("port_skew/")
        try:
            skew = 1e3 * leading_number(entry, "ns")
        except Missing as error:
            verdict(False, item, str(error))
            continue
        verdict(skew <= PORT_SKEW_MAX_PS, item, f"{skew:.1f} ps (at most {PORT_SKEW_MAX_PS:g}) from the mean arrival at port registers")


def rail_drops(report):
    drops = {}
    for entry in check_items(report, "ir"):
        if entry["name"].startswith("drop/"):
            drops[entry["name"].removeprefix("drop/")] = leading_number(entry, "%")
    if not drops:
        raise Missing("the ir check has no drop/NET items")
    return drops


def locked_drop_limit(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    try:
        value = tomllib.loads(path.read_text())["limits"]["ir_drop_pct"]
    except (OSError, ValueError, KeyError) as error:
        raise Missing(f"{path} gives no limits.ir_drop_pct ({error})")
    return float(value)


def engine_drop(reports):
    """The top's drop plus a partition's, per rail: a partition's cells see both."""
    try:
        top = rail_drops(reports[TOP])
        top_limit = locked_drop_limit(TOP)
    except Missing as error:
        verdict(False, f"ir_sum/{TOP}", str(error))
        return
    for partition in PARTITIONS:
        try:
            if partition not in reports:
                raise Missing(f"no sign-off output of {partition} was given")
            own = rail_drops(reports[partition])
            share = locked_drop_limit(partition)
            if top_limit + share > ENGINE_DROP_MAX_PCT + 1e-9:
                raise Missing(f"the locked limits give {top_limit:g}% + {share:g}%, over {ENGINE_DROP_MAX_PCT:g}%")
        except Missing as error:
            verdict(False, f"ir_sum/{partition}", str(error))
            continue
        for rail in sorted(top.keys() | own.keys()):
            item = f"ir_sum/{partition}/{rail}"
            if rail not in top or rail not in own:
                verdict(False, item, f"the rail is in the drop report of {TOP if rail not in own else partition} alone")
                continue
            total = top[rail] + own[rail]
            verdict(total <= ENGINE_DROP_MAX_PCT, item,
                    f"{total:.3f}% (at most {ENGINE_DROP_MAX_PCT:g}): {TOP} {top[rail]:.3f}% (share {top_limit:g}) + {partition} {own[rail]:.3f}% (share {share:g})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="*", type=Path,
                        help="sign-off output folders, one per level (default: build/signoff/walker, dispatch and gimli_lpm)")
    arguments = parser.parse_args()
    folders = arguments.folders or [ROOT / "build/signoff" / level for level in (*PARTITIONS, TOP)]

    reports = {}
    for folder in folders:
        try:
            report = load_report(folder)
        except Missing as error:
            verdict(False, "report", str(error))
            continue
        level = report["top"]
        if level not in (*PARTITIONS, TOP):
            verdict(False, "report", f"{folder} is of {level}, which is no level of the engine")
            continue
        if level in reports:
            verdict(False, "report", f"{folder} is a second report of {level}")
            continue
        reports[level] = report | {"folder": folder}

    engine_cells = {}
    for level, report in reports.items():
        print(f"# {level}: {report['folder']} ({report.get('name')}, {report.get('verdict')})")
        utilization(level, report)
        engine_cells[level] = threshold_mix(level, report)
        clock_tree(level, report)
        try:
            for rail, drop in sorted(rail_drops(report).items()):
                info(f"ir/{level}/{rail}", f"{drop:.3f}% (its own limit is judged by sign-off)")
        except Missing as error:
            verdict(False, f"ir/{level}", str(error))

    # the whole engine: four walkers, dispatch and the top's own cells
    if TOP in reports:
        engine_drop(reports)
        copies = {"walker": 4, "dispatch": 1, TOP: 1}
        if all(engine_cells.get(level) for level in copies):
            slvt = sum(copies[level] * engine_cells[level][0] for level in copies)
            cells = sum(copies[level] * engine_cells[level][1] for level in copies)
            verdict(100.0 * slvt / cells <= SLVT_MAX_PCT, "slvt/engine", f"{100.0 * slvt / cells:.2f}% of {cells:.0f} cells (at most {SLVT_MAX_PCT:g}%)")
        else:
            verdict(False, "slvt/engine", "needs the cell counts of walker, dispatch and gimli_lpm")

    if not reports:
        verdict(False, "reports", "no sign-off output could be read")
    print(f"targets: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
