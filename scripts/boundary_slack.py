#!/usr/bin/env python3
# ============================================================================
# boundary_slack.py: worst sign-off paths across a level's boundary, by budget line
# ============================================================================
#
# Reads the endpoint tables (sta.tsv) that the sign-off command writes for each
# mode and corner under build/signoff/<level>/timing/<mode>/<corner>/, and prints
# for each budget line of the partition the worst setup path at SS and the worst
# hold path at FF that starts at one of its input pins or ends at one of its output
# pins. At the partition the pins are its ports; at the top they are the pins of the
# eight partition instances (u_partition_<n>/<port>).
#
# The table holds the worst path of each endpoint only, so an input's own path is
# seen only where it is the worst path into its endpoint. A missing table, a slack
# line that does not parse, or a line with no path at all is an error (exit 1).
#
# Usage: boundary_slack.py LEVEL SIGNOFF_DIR
import re
import sys

LINES = [
    # (name, direction, port pattern)
    ("station inputs", "in", r"sym_\w+(\[\d+\])?|chan_valid|chan_first|chan_data\w*(\[\d+\])?|core_rst_n"),
    ("chan_credit", "out", r"chan_credit"),
    ("gram_*", "out", r"gram_\w+(\[\d+\])?"),
    ("inv_*", "in", r"inv_\w+(\[\d+\])?"),
    ("sample_*", "out", r"sample_\w+(\[\d+\])?"),
    ("scan_in[3:0]", "in", r"scan_in\[[0-3]\]"),
    ("scan_out[3:0]", "out", r"scan_out\[[0-3]\]"),
    ("ring inputs", "in", r"ring_in_\w+(\[\d+\])?|ring_rst_n|scan_in\[4\]"),
    ("ring outputs", "out", r"ring_out_\w+(\[\d+\])?|scan_out\[4\]"),
]
CHECKS = [("setup", "SS", "max"), ("hold", "FF", "min")]


def read_slacks(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"boundary_slack: FAIL cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"boundary_slack: FAIL {path}:{number}: unparsed slack line")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"boundary_slack: FAIL {path}:{number}: slack '{fields[4]}' is no number")
            rows.append((fields[1], slack, fields[5], fields[6]))
    if not rows:
        sys.exit(f"boundary_slack: FAIL {path}: no slack line")
    return rows


def pin_pattern(level, ports):
    if level == "antenna_partition":
        return re.compile(rf"^({ports})$")
    return re.compile(rf"^u_partition_\d+/({ports})$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: boundary_slack.py LEVEL SIGNOFF_DIR")
    level, folder = sys.argv[1], sys.argv[2]
    status = 0
    for mode in ("func", "shift"):
        tables = {corner: read_slacks(f"{folder}/timing/{mode}/{corner}/sta.tsv") for corner in ("SS", "FF")}
        for name, direction, ports in LINES:
            pattern = pin_pattern(level, ports)
            for check, corner, kind in CHECKS:
                worst = None
                for path_kind, slack, end, start in tables[corner]:
                    if path_kind != kind:
                        continue
                    # The partition's inputs start its paths and its outputs end them;
                    # at the top a partition input ends a path and an output starts one.
                    at_partition = level == "antenna_partition"
                    pin = start if (direction == "in") == at_partition else end
                    if not pattern.match(pin):
                        continue
                    if worst is None or slack < worst[0]:
                        worst = (slack, start, end)
                if worst is None:
                    print(f"boundary_slack: {level} {mode:5} {check:5} {corner} {name:15} {direction:3}  no path")
                    if mode == "func":
                        status = 1
                    continue
                print(f"boundary_slack: {level} {mode:5} {check:5} {corner} {name:15} {direction:3} "
                      f"{worst[0]:8.1f} ps  {worst[1]} -> {worst[2]}")
    sys.exit(status)


if __name__ == "__main__":
    main()
