#!/usr/bin/env python3
"""Short excerpt of a sign-off report: verdict, each check's state, the items
that did not pass and the main figures. Used for the run records in runs/."""

import argparse
import json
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
