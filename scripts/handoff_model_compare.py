#!/usr/bin/env python3
# ============================================================================
# handoff_model_compare.py: timing model against the timed netlist
# ============================================================================
"""Usage: handoff_model_compare.py LOG...

Each log is one session of scripts/handoff_model.tcl, the netlist or the model
at one corner. Every figure of a port must be given by both at each corner, by
the same clock, and agree within TOLERANCE_PS, or both must find no path.
"""

import re
import sys
from collections import defaultdict

FIGURE = re.compile(r"^handoff_model: (netlist|model) (SS|TT|FF) (input|output) (\S+) (\w+) (\S+) (\S+)$")
# On the ports whose paths the models carry, the models read within 2.2 ps of
# the netlist, from the interpolation of their load and slew tables.
TOLERANCE_PS = 2.5
DONE = re.compile(r"^handoff_model: (netlist|model) (SS|TT|FF) done, ")
SHOWN = 10


def read_logs(logs):
    figures = defaultdict(dict)
    finished = set()
    failed = 0
    for log in logs:
        try:
            lines = open(log).read().splitlines()
        except OSError as error:
            print(f"handoff_model_compare: FAIL cannot read {log}: {error}")
            failed += 1
            continue
        done = [match.groups() for match in map(DONE.match, lines) if match]
        if len(done) != 1:
            print(f"handoff_model_compare: FAIL {log} did not finish")
            failed += 1
            continue
        finished.add(done[0])
        for match in filter(None, map(FIGURE.match, lines)):
            view, corner, _, port, kind, clock, value = match.groups()
            figures[(view, corner)][(port, kind)] = (clock, None if value == "none" else float(value))
    return figures, finished, failed


def main():
    if len(sys.argv) < 2:
        print("handoff_model_compare: FAIL no log given")
        return 1
    figures, finished, failed = read_logs(sys.argv[1:])
    corners = sorted({corner for _, corner in finished})
    if not corners:
        print("handoff_model_compare: FAIL no session finished")
        return 1

    for corner in corners:
        if ("netlist", corner) not in finished or ("model", corner) not in finished:
            print(f"handoff_model_compare: FAIL {corner}: the netlist and the model were not both timed")
            failed += 1
            continue
        netlist, model = figures[("netlist", corner)], figures[("model", corner)]
        misses = []
        compared = 0
        worst = (0.0, "none")
        for key in sorted(set(netlist) | set(model)):
            port, kind = key
            if key not in netlist or key not in model:
                misses.append((float("inf"), f"{port} {kind} is timed in only one of the two"))
                continue
            (netlist_clock, netlist_time), (model_clock, model_time) = netlist[key], model[key]
            if netlist_time is None or model_time is None:
                if netlist_time != model_time:
                    found = "the model" if netlist_time is None else "the netlist"
                    misses.append((float("inf"), f"{port} {kind} has a path only in {found}"))
                continue
            if netlist_clock != model_clock:
                misses.append((float("inf"), f"{port} {kind} is timed by {model_clock} in the model, "
                                             f"{netlist_clock} in the netlist"))
                continue
            difference = model_time - netlist_time
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {kind}")
            if abs(difference) > TOLERANCE_PS:
                misses.append((abs(difference), f"{port} {kind} {model_time:.2f} ps in the model, "
                                                f"{netlist_time:.2f} ps in the netlist, difference {difference:+.2f} ps"))
        misses.sort(key=lambda miss: -miss[0])
        for _, text in misses[:SHOWN]:
            print(f"handoff_model_compare: FAIL {corner} {text}")
        if len(misses) > SHOWN:
            print(f"handoff_model_compare: FAIL {corner} and {len(misses) - SHOWN} more")
        failed += len(misses)
        ports = len({port for port, _ in netlist})
        print(f"handoff_model_compare: {'FAIL' if misses else 'PASS'} {corner}, {compared} figures of {ports} ports "
              f"compared, worst difference {worst[0]:+.2f} ps at {worst[1]} (limit {TOLERANCE_PS} ps)")

    print(f"handoff_model_compare: {'FAIL' if failed else 'PASS'}, {failed} differences or gaps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
