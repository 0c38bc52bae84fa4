#!/usr/bin/env python3
# ============================================================================
# report_lines.py  Verdict lines of a whole run from its report
# ============================================================================

# The console output of runs made side by side under make -j3 interleaves,
# so the run records take each run's check lines from its report.json

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: report_lines.py build/signoff/NAME/report.json")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    print(f"{report['name']}: verdict {report['verdict']}, release {report['release']}")
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = {"na": "N/A"}.get(check["status"], check["status"].upper())
        line = f"{status:5} {name:12}"
        if items:
            line += f" {passed} of {len(items)} items passed,"
        line += f" {check.get('seconds', 0):.0f} s"
        print(line)
        for item in items:
            if item.get("status") not in ("pass", None):
                print(f"        {item['status']} {item['name']}: {item.get('text', '')}")
        for note in check.get("notes", []):
            print(f"        note: {note}")
    figures = " ".join(f"{key}={value:.5g}" for key, value in report["figures"].items()
                       if key in ("setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct",
                                  "cells_added", "cells_moved", "nets_rerouted"))
    print(f"figures: {figures}")


if __name__ == "__main__":
    main()
