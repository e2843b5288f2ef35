#!/usr/bin/env python3
"""Adds the budget table's transition and load limits to the pins of a lane Liberty view."""

import argparse
import csv
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("budgets")
parser.add_argument("out")
parser.add_argument("--mode", default="func")
arguments = parser.parse_args()

# Budget rows of one mode, each port pattern with its limit
with open(arguments.budgets) as stream:
    rows = [row for row in csv.DictReader(line for line in stream if not line.startswith("#"))
            if row["mode"] == arguments.mode]
if not rows:
    sys.exit(f"pin limits: no rows of mode {arguments.mode} in {arguments.budgets}")
limits = []
for row in rows:
    if row["direction"] == "input" and row["transition_max_ns"]:
        limits.append((row["ports"].split(), "input", f"max_transition : {float(row['transition_max_ns'])};"))
    elif row["direction"] == "output" and row["load_max_ff"]:
        limits.append((row["ports"].split(), "output", float(row["load_max_ff"]) / 1000))


def limit_of(name, direction):
    for patterns, side, text in limits:
        if side == direction and any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns):
            return text
    return None


# The capacitance unit must be the pF that the limits are written in
text = open(arguments.liberty).read()
if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)", text):
    sys.exit("pin limits: the view's capacitance unit is not 1 pF")

# An output pin of the view carries the lane's own net as its capacitance, which the timer adds to
# the load that it holds against the limit, so an output's limit is that plus the budget.
lines = text.split("\n")
# A bus group and its bit pins are kept apart: the bus's own capacitance (0) is not bit 0's (a bus's
# 0 once stood for bit 0, and cfg_rdata[0], whose pin carries 134 fF, got a limit of 20 fF).
own = {}
group = None
for line in lines:
    found = re.match(r'\s*(pin|bus)\("([^"]+)"\)\s*\{', line)
    if found:
        group = (found.group(1), found.group(2))
    found = re.match(r"\s*capacitance : ([0-9.]+);", line)
    if found and group is not None and group not in own:
        own[group] = float(found.group(1))

# A bus takes its bits' limit; the supply pins take none
supplies = {"VDD", "VSS"}
out = []
name = None
missing = set()
group = None
for line in lines:
    out.append(line)
    found = re.match(r'\s*(pin|bus)\("([^"]+)"\)\s*\{', line)
    if found:
        group = (found.group(1), found.group(2))
        # A bus is matched by its first bit's name
        name = found.group(2) + ("[0]" if found.group(1) == "bus" else "")
        continue
    found = re.match(r"(\s*)direction : (input|output);", line)
    if found and name is not None and name not in supplies:
        limit = limit_of(name, found.group(2))
        if limit is None:
            missing.add(name)
        elif found.group(2) == "output":
            out.append(found.group(1) + f"max_capacitance : {own.get(group, 0.0) + limit:.4f};")
        else:
            out.append(found.group(1) + limit)
if missing:
    sys.exit(f"pin limits: no budget for {', '.join(sorted(missing))}")
open(arguments.out, "w").write("\n".join(out))
