#!/usr/bin/env python3
"""The lane's minimum port delays against the top's stations as built."""

import argparse
import re
import sys
from pathlib import Path

from common import flat_session, verdict

# The minimum delays as the lane's constraints set them
BUDGET_LINES = {
    "input": re.compile(r"^set_input_delay \{\*\}\$core -min (-?[0-9.]+) \$inputs$", re.M),
    "output": re.compile(r"^set_output_delay \{\*\}\$core -min (-?[0-9.]+) \$outputs$", re.M),
}
LINE = re.compile(r"^BUDGET (input|output) (u_lane\d+) (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$")
PORT_LINE = re.compile(r"^BUDGET (input|output) (u_lane\d+) (\S+) (port|other) (\S+)$")
MEAN_LINE = re.compile(r"^BUDGET mean (u_lane\d+) (\d+) (-?[0-9.]+)$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, type=Path, help="sign-off output folder of ltm_top")
    parser.add_argument("--lane", required=True, type=Path, help="sign-off output folder of ltm_lane")
    parser.add_argument("--sdc", default=Path("constraints/ltm_lane.func.sdc"), type=Path,
                        help="the lane's constraints, whose minimum port delays are judged")
    parser.add_argument("--out", required=True, type=Path, help="folder for the session's log")
    parser.add_argument("--corner", default="FF")
    return parser.parse_args()


def read_budgets(path):
    text = path.read_text()
    budgets = {}
    for side, pattern in BUDGET_LINES.items():
        found = pattern.findall(text)
        if len(found) != 1:
            raise ValueError(f"{path}: {len(found)} minimum {side} delays of the ports, expected 1")
        budgets[side] = float(found[0])
    return budgets


def main():
    arguments = parse_arguments()
    try:
        budgets = read_budgets(arguments.sdc)
    except (OSError, ValueError) as error:
        print(f"lane_min_budgets: {error}")
        print("lane_min_budgets: FAIL, no budgets")
        return 1
    work = arguments.out.resolve() / f"func_{arguments.corner}"
    work.mkdir(parents=True, exist_ok=True)
    status, text = flat_session("lane_min_budgets", arguments.corner, "tests/lane_min_budgets.tcl",
                                arguments.top.resolve(), arguments.lane.resolve(), "func", arguments.corner, work)
    failures = []
    for line in text.splitlines():
        if line.startswith("flat: error"):
            failures.append(line)
    if status != 0:
        failures.append(f"sta ended with status {status}")
    if not re.search(r"^BUDGET end$", text, re.M):
        failures.append("the session did not end its report")
    if failures:
        return verdict("lane_min_budgets", failures, "")

    # Read the session's report
    means = {}
    stations = {"input": {}, "output": {}}
    ports = {"input": [], "output": []}
    for line in text.splitlines():
        if not line.startswith("BUDGET ") or line == "BUDGET end":
            continue
        if match := MEAN_LINE.match(line):
            means[match.group(1)] = float(match.group(3))
        elif match := LINE.match(line):
            side, lane, port, station, arrival, offset = match.groups()
            stations[side].setdefault(lane, []).append((float(arrival) + float(offset), port, station))
        elif match := PORT_LINE.match(line):
            ports[match.group(1)].append(f"{match.group(5)} ({match.group(4)}, {match.group(2)} {match.group(3)})")
        else:
            failures.append(f"unparsed line: {line}")

    # Judge each lane against the budgets
    # An input must not change before the mean plus its minimum delay, and
    # an output must be allowed to change once the mean less its minimum
    # delay has passed.
    print(f"lane_min_budgets: {arguments.corner}, budgets from {arguments.sdc}: input (min) {budgets['input']:g} ps, "
          f"output (min) {budgets['output']:g} ps")
    if not means:
        failures.append("no lane mean in the report")
    for lane in sorted(means):
        for side in ("input", "output"):
            entries = stations[side].get(lane, [])
            if not entries:
                failures.append(f"{lane}: no station at its {side}s")
                continue
            relative = [(time - means[lane], port, station) for time, port, station in entries]
            if side == "input":
                worst = min(relative)
                met = worst[0] >= budgets["input"]
                words = f"earliest input change {worst[0]:+.1f} ps from the mean, budget {budgets['input']:+g} ps"
            else:
                worst = max(relative)
                met = worst[0] <= -budgets["output"]
                words = f"latest output hold {worst[0]:+.1f} ps from the mean, budget {0.0 - budgets['output']:+g} ps"
            print(f"lane_min_budgets: {lane} mean {means[lane]:.1f} ps, {len(entries)} {side} station ends; {words} "
                  f"({worst[2]} at {worst[1]})")
            if not met:
                failures.append(f"{lane}: {words}")
    for side in ("input", "output"):
        names = sorted(set(ports[side]))
        shown = ", ".join(names[:6]) + (", ..." if len(names) > 6 else "")
        print(f"lane_min_budgets: {len(ports[side])} {side} ends at top ports or unclocked cells, not judged here"
              + (f": {shown}" if names else ""))
    return verdict("lane_min_budgets", failures, "every station within the lane's minimum port delays")


if __name__ == "__main__":
    sys.exit(main())
