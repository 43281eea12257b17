#!/usr/bin/env python3
"""Idle standard-cell power of the engine against its sustained-workload power, from sign-off's power check."""

import argparse
import json
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = "scripts/idle_power.toml"
WINDOWS = ("workload", "idle")
# Instances of each level in one engine. Only u_walker0 is simulated at the
# walker level, and the workload's keys are balanced over the owners, so the
# other three walkers are counted at its power.
COPIES = {"walker": 4, "dispatch": 1, "gimli_lpm": 1}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
IDLE_MAX_PCT = 15.0

failures = 0


def verdict(ok, item, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item} {text}")
    failures += not ok


class Missing(Exception):
    pass


def run_power(level, window, folder, defines):
    command = ["signoff", "run", CONFIG, "--only", "power", "-j", "4", "-D", f"level={level}", "-D", f"window={window}", "-D", f"power_window={window}",
               *[word for define in defines for word in ("-D", define)], "--out", str(folder)]
    print("#", " ".join(command), flush=True)
    # A failed run leaves its report, which the reading below judges.
    try:
        subprocess.run(command, cwd=ROOT)
    except OSError as error:
        verdict(False, f"idle_power/{level}", f"sign-off could not be started ({error})")


def power_corner(level):
    """The corner at which the level's limits judge power (the targets' SS, 0.63 V, 100 C)."""
    path = ROOT / f"signoff/{level}.limits.toml"
    try:
        return tomllib.loads(path.read_text())["power"]["corner"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Missing(f"{path} names no power corner ({error})")


def standard_cell_power(folder, level, window):
    """(mW of standard cells, window in ns, excluded instances) of one power run."""
    try:
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"]["power"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Missing(f"{folder} holds no power check ({error})")
    if report.get("top") != level or report.get("name") != f"{level}-{window}-power":
        raise Missing(f"{folder} is the run {report.get('name')} of {report.get('top')}, not {level}-{window}-power")
    if check.get("status") != "pass":
        failed = [item for item in check.get("items", []) if item.get("status") != "pass"]
        raise Missing(f"the power check in {folder} says {check.get('status')}: {failed[:1] or check.get('notes')}")
    total = next((item["text"] for item in check["items"] if item.get("name") == "total"), "")
    corner = re.search(r"corner (\S+)$", total)
    if not corner or corner[1] != power_corner(level):
        raise Missing(f"the power in {folder} is not at the targets' corner {power_corner(level)}: {total!r}")
    if not any(note.startswith("activity is counted from") for note in check.get("notes", [])):
        raise Missing(f"the power in {folder} is over the whole run, not a window of it")
    figures = report.get("figures", {})
    try:
        length = float(figures["workload_ns"])
        parts = sum(float(figures[f"{part}_power_mw"]) for part in ("internal", "switching", "leakage"))
    except (KeyError, TypeError, ValueError) as error:
        raise Missing(f"{folder}/report.json lacks a power figure ({error})")

    cells, others, excluded = 0.0, 0.0, {}
    try:
        lines = (folder / "power/instances.tsv").read_text().splitlines()
        if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Missing(f"{folder}/power/instances.tsv has no header of the expected columns")
        for line in lines[1:]:
            instance, cell, *_, watts = line.split("\t")
            if STANDARD_CELL.search(cell):
                cells += float(watts)
            else:
                others += float(watts)
                excluded[cell] = excluded.get(cell, 0) + 1
    except (OSError, ValueError) as error:
        raise Missing(f"{folder}/power/instances.tsv can't be read ({error})")
    if not math.isclose(1e3 * (cells + others), parts, rel_tol=1e-4, abs_tol=1e-6):
        raise Missing(f"the instances in {folder}/power/instances.tsv add up to {1e3 * (cells + others):.4f} mW, "
                      f"and the report's parts to {parts:.4f} mW")
    return 1e3 * cells, length, excluded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=list(COPIES), help="levels to run (default: all three)")
    parser.add_argument("--out", type=Path, default=ROOT / "build/idle_power", help="one folder per level and window")
    parser.add_argument("--run", action="store_true", help="run sign-off's power check on the levels first")
    parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE", help="passed to each sign-off run, so give one level when it names a database")
    arguments = parser.parse_args()
    for level in arguments.levels:
        if level not in COPIES:
            parser.error(f"{level} is no level of the engine ({', '.join(COPIES)})")

    if arguments.run:
        for level in arguments.levels:
            for window in WINDOWS:
                run_power(level, window, arguments.out / f"{level}-{window}", arguments.defines)

    # each level's standard cells over both windows
    power = {}
    for level in COPIES:
        try:
            found = {window: standard_cell_power(arguments.out / f"{level}-{window}", level, window) for window in WINDOWS}
        except Missing as error:
            verdict(False, f"idle_power/{level}", str(error))
            continue
        power[level] = {window: found[window][0] for window in WINDOWS}
        excluded = ", ".join(f"{count} {cell}" for cell, count in sorted(found["idle"][2].items())) or "none"
        print(f"INFO idle_power/{level} idle {power[level]['idle']:.4f} mW over {found['idle'][1]:.0f} ns, "
              f"workload {power[level]['workload']:.4f} mW over {found['workload'][1]:.0f} ns, "
              f"{100 * power[level]['idle'] / power[level]['workload']:.1f}% (standard cells at {power_corner(level)}; left out: {excluded})")

    # the engine: the top's own cells, four walkers and dispatch
    if power.keys() != COPIES.keys():
        verdict(False, "idle_power/engine", f"needs the power of {', '.join(sorted(COPIES.keys() - power.keys()))} as well")
    else:
        idle = sum(COPIES[level] * power[level]["idle"] for level in COPIES)
        workload = sum(COPIES[level] * power[level]["workload"] for level in COPIES)
        terms = " + ".join(f"{COPIES[level]} x {level}" if COPIES[level] > 1 else level for level in COPIES)
        verdict(workload > 0 and idle <= IDLE_MAX_PCT / 100 * workload, "idle_power/engine",
                f"{100 * idle / workload:.1f}% (at most {IDLE_MAX_PCT:g}): idle {idle:.3f} mW, workload {workload:.3f} mW, "
                f"standard cells of {terms}")
    print(f"idle_power: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
