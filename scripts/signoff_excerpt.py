#!/usr/bin/env python3
# ----------------------------------------------------------------
# signoff_excerpt.py    Run record excerpt from a report.json
# ----------------------------------------------------------------

import json
import sys

FIGURES = ["setup_slack_ns", "hold_slack_ns", "ir_drop_pct", "drc_violations",
           "power_mw", "wire_length_um", "port_skew_ns", "clock_slew_ps"]

if len(sys.argv) != 4:
    sys.exit("usage: signoff_excerpt.py RUN VARIANT REPORT_JSON")
run, variant, path = sys.argv[1:]
with open(path) as source:
    report = json.load(source)

command = "signoff run --release" if report["release"] else "signoff run"
print(f"Run {run}, variant {variant}, {command}: verdicts and figures "
      f"from its report.json (scripts/signoff_excerpt.py)")

for name, check in report["checks"].items():
    status = check["status"]
    if status in ("pass", "fail"):
        passed = sum(1 for item in check["items"] if item["status"] == "pass")
        print(f"{status.upper():5} {name:12} {passed} of {len(check['items'])} items passed, "
              f"{check['seconds']:.0f} s")
    elif status == "n/a":
        print(f"{'N/A':5} {name:12} {'; '.join(check['notes'])}")
    else:
        sys.exit(f"check {name}: unknown status {status}")

figures = report["figures"]
print("figures: " + " ".join(f"{key}={figures[key]:.6g}" for key in FIGURES))
print(f"SIGNOFF {report['verdict']} {report['name']}")
