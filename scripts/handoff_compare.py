#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py: hand-off views timed back against sign-off's figures
# ============================================================================
"""Compare the slacks that scripts/handoff_readback.tcl printed with the
figures of the level's sign-off report.

Usage: handoff_compare.py REPORT_DIR LOG...

Each log must hold one line 'handoff_readback: LEVEL MODE CORNER setup S ps
hold H ps'. Setup is compared at SS and hold at SS and FF, with the figures of
that mode in build/signoff/LEVEL/report.json (setup_slack_MODE_SS_ns,
hold_slack_MODE_SS_ns, hold_slack_MODE_FF_ns). A log without that line, a
missing figure or a difference of more than TOLERANCE_PS fails.
"""

import json
import re
import sys

TOLERANCE_PS = 0.5
LINE = re.compile(r"^handoff_readback: (\w+) (func|shift) (SS|TT|FF) setup (-?[\d.]+) ps hold (-?[\d.]+) ps$")
COMPARED = {"SS": ("setup", "hold"), "FF": ("hold",)}


def main():
    report_dir, logs = sys.argv[1], sys.argv[2:]
    if not logs:
        print("handoff_compare: FAIL no readback log given")
        return 1
    failed = 0
    for log in logs:
        try:
            lines = [m for m in map(LINE.match, open(log).read().splitlines()) if m]
        except OSError as error:
            print(f"handoff_compare: FAIL cannot read {log}: {error}")
            failed += 1
            continue
        if len(lines) != 1:
            print(f"handoff_compare: FAIL {log} holds {len(lines)} readback lines, not 1")
            failed += 1
            continue
        level, mode, corner, setup, hold = lines[0].groups()
        measured = {"setup": float(setup), "hold": float(hold)}
        try:
            figures = json.load(open(f"{report_dir}/{level}/report.json"))["figures"]
        except (OSError, ValueError, KeyError) as error:
            print(f"handoff_compare: FAIL no sign-off figures of {level}: {error}")
            failed += 1
            continue
        if corner not in COMPARED:
            print(f"handoff_compare: FAIL {level} {mode} {corner}: no figure is compared at this corner")
            failed += 1
            continue
        for check in COMPARED[corner]:
            name = f"{check}_slack_{mode}_{corner}_ns"
            if name not in figures:
                print(f"handoff_compare: FAIL {level} {mode} {corner}: sign-off gives no {name}")
                failed += 1
                continue
            signoff = figures[name] * 1000.0
            difference = measured[check] - signoff
            verdict = "PASS" if abs(difference) <= TOLERANCE_PS else "FAIL"
            failed += verdict == "FAIL"
            print(f"handoff_compare: {verdict} {level} {mode} {corner} {check} {measured[check]:.2f} ps from the views, "
                  f"{signoff:.2f} ps by sign-off, difference {difference:+.2f} ps (limit {TOLERANCE_PS} ps)")
    print(f"handoff_compare: {'FAIL' if failed else 'PASS'}, {failed} differences or gaps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
