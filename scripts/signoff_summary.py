#!/usr/bin/env python3
"""Short excerpt of a sign-off report: verdict, each check's state, the items
that did not pass and the main figures. Used for the run records in runs/."""

import argparse
import json
import os
import re
import sys

FIGURES = re.compile(
    r"^(setup_slack|hold_slack|clock_|port_skew|period|ir_drop|power_mw|macro_power|leakage_power|"
    r"utilisation|cell_area|macro_area|core_|die_|placed_cells|router_violations|wire_length_um|"
    r"words_per_cycle|bist_cycles|lines_percent|branches_percent|mutants)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--items", type=int, default=6, help="items shown for each check that did not pass")
    parser.add_argument("--paths", action="store_true", help="also the worst path of each timing report")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as file:
            report = json.load(file)
        checks = report["checks"]
        figures = report["figures"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff_summary: cannot read {arguments.report}: {error}")
        return 1

    print(f"# excerpt of {arguments.report}, written by scripts/signoff_summary.py")
    print(f"verdict: SIGNOFF {verdict} (signoff {report.get('version', '?')})")
    print()
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"{check.get('status', '?'):8s} {name:12s} {passed} of {len(items)} items passed")
        shown = 0
        for item in items:
            if item.get("status") in ("pass", "na"):
                continue
            if shown == arguments.items:
                print(f"{'':21s}...")
                break
            text = " ".join(str(item.get("text", "")).split())
            print(f"{'':21s}{item.get('status')} {item.get('name')}: {text[:160]}")
            shown += 1
    print()
    for name in sorted(figures):
        if FIGURES.match(name):
            print(f"{name} = {figures[name]}")
    if arguments.paths:
        print()
        print("worst path per mode, corner and check (from timing/MODE/CORNER/*.rpt)")
        status = worst_paths(os.path.join(os.path.dirname(arguments.report), "timing"))
        if status:
            return status
    return 0


def worst_paths(folder):
    """First path of each report: the worst one of its group."""
    found = 0
    for mode in sorted(os.listdir(folder)):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                path = os.path.join(folder, mode, corner, f"{check}.rpt")
                if not os.path.exists(path):
                    continue
                worst = None
                start = end = group = None
                with open(path) as file:
                    for line in file:
                        if line.startswith("Startpoint:"):
                            start = line.split()[1]
                        elif line.startswith("Endpoint:"):
                            end = line.split()[1]
                        elif line.startswith("Path Group:"):
                            group = line.split(":", 1)[1].strip()
                        elif "slack (" in line:
                            slack = float(line.split()[0])
                            if worst is None or slack < worst[0]:
                                worst = (slack, group, start, end)
                if worst is None:
                    print(f"signoff_summary: no path in {path}")
                    return 1
                found += 1
                print(f"{mode:6s} {corner} {check:5s} {worst[0] * 1000:9.1f} ps  {worst[1]:10s} {worst[2]} -> {worst[3]}")
    if found == 0:
        print(f"signoff_summary: no timing report under {folder}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
