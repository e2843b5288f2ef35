#!/usr/bin/env python3
"""The lane's port budgets for a chip team, from the hand-kept budget table and the lane pin measurements."""

import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
GENERATOR = "flow/lane_views/write_budgets.py"
BUDGET_COLUMNS = ["port", "direction", "interface", "mode", "constraint", "delay_min_ns", "delay_max_ns",
                  "reference_clock", "reference_edge", "reference_pin", "period_ns", "bound_ns", "case_value",
                  "transition_min_ns", "transition_max_ns", "load_min_ff", "load_max_ff"]
CLOCK_COLUMNS = ["corner", "mode", "clk_slew_ns", "mean_clock_ns"]
SLEW_COLUMNS = ["instance", "pin", "direction", "interface", "slew_slow_ns", "slew_fast_ns", "load_slow_ff", "load_fast_ff",
                "budget", "over", "net"]


def fail(message):
    print(f"BUDGETS FAIL: {message}")
    sys.exit(1)


def read_rows(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    with path.open() as stream:
        lines = [line for line in stream if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text, where):
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# A port pattern of the table as a regular expression: only * is a wildcard, and brackets are
# bus indices.
def pattern(text):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in text) + "$")


def read_budgets(path, ports):
    budgets = {}
    clocks = {}
    for line, row in enumerate(read_rows(path), start=2):
        where = f"{path}:{line}"
        mode = row["mode"]
        if mode not in MODES:
            fail(f"{where}: mode '{mode}'")
        values = {key: number(row[key], where) for key in
                  ("delay_min_ns", "delay_max_ns", "bound_ns", "transition_min_ns", "transition_max_ns",
                   "load_min_ff", "load_max_ff", "period_ns", "uncertainty_setup_ns", "uncertainty_hold_ns")}
        entry = dict(row, **values, patterns=row["ports"].split(), order=line)
        if row["constraint"] == "clock":
            if None in (values["period_ns"], values["uncertainty_setup_ns"], values["uncertainty_hold_ns"]):
                fail(f"{where}: a clock needs its period and both uncertainties")
            clocks[mode] = entry
        matched = [port for port in ports if any(pattern(text).match(port) for text in entry["patterns"])]
        if not matched:
            fail(f"{where}: {row['ports']} matches no lane port")
        for port in matched:
            if (port, mode) in budgets:
                fail(f"{where}: {port} already has a budget in mode {mode}")
            if ports[port] != row["direction"]:
                fail(f"{where}: {port} is an {ports[port]}, not an {row['direction']}")
            budgets[(port, mode)] = entry
    for port in ports:
        for mode in MODES:
            if (port, mode) not in budgets:
                fail(f"{path}: no budget for {port} in mode {mode}")
    for mode in MODES:
        if mode not in clocks:
            fail(f"{path}: no clock in mode {mode}")
    return budgets, clocks


# The lane's registers' mean clock arrival from its clk pin at a given slew there, by linear
# interpolation over the lane side's table.
def clock_table(rows):
    table = sorted((float(row["clk_slew_ns"]), float(row["mean_clock_ns"])) for row in rows)
    if len(table) < 2:
        fail("the lane's clock table has fewer than two slews")

    def at(slew):
        if not table[0][0] <= slew <= table[-1][0]:
            fail(f"clock pin slew {slew:.3f} ns is outside the lane's table ({table[0][0]} to {table[-1][0]} ns)")
        for (low, low_mean), (high, high_mean) in zip(table, table[1:]):
            if low <= slew <= high:
                return low_mean + (high_mean - low_mean) * (slew - low) / (high - low)
    return at


# Each register's clock arrival at slow and fast: the one whose worse distance from the mean is
# smallest serves as the reference at every corner.
def reference_register(measured, mode):
    arrivals = {}
    for corner in CORNERS:
        for row in read_rows(measured / f"lane_registers_{corner}_{mode}.csv"):
            arrivals.setdefault(row["pin"], {})[corner] = float(row["clock_ns"])
    arrivals = {pin: times for pin, times in arrivals.items() if len(times) == len(CORNERS)}
    if not arrivals:
        fail(f"no register has an arrival at both corners in mode {mode}")
    means = {corner: sum(times[corner] for times in arrivals.values()) / len(arrivals) for corner in CORNERS}
    distance = {pin: max(abs(times[corner] - means[corner]) for corner in CORNERS) for pin, times in arrivals.items()}
    pin = min(sorted(distance), key=distance.get)
    return pin, distance[pin], means


# The top's figure for one pin, turned into a delay outside the lane that counts from the lane's
# mean register clock arrival, as its budgets do.
def outside_delay(row, corner, clock, lane_mean):
    status = row["status"]
    top = number(row["top_ns"], f"{row['instance']}/{row['port']}")
    if top is None:
        return None
    if status == "from port":
        return top
    if row["direction"] == "input":
        return top - lane_mean
    if corner == "slow":
        return top + lane_mean - clock["uncertainty_setup_ns"]
    return top + lane_mean + clock["uncertainty_hold_ns"]


def read_measurements(measured, budgets, clocks):
    pins = []
    for corner in CORNERS:
        for mode in MODES:
            rows = read_rows(measured / f"lane_pins_{corner}_{mode}.csv")
            lane_clock = clock_table(read_rows(measured / f"lane_clock_{corner}_{mode}.csv"))
            clock_slews = {row["instance"]: float(row["slew_ns"]) for row in rows if row["port"] == "clk"}
            if len(clock_slews) != 4:
                fail(f"lane_pins_{corner}_{mode}.csv has {len(clock_slews)} lane clock pins, not 4")
            for row in rows:
                if (row["port"], mode) not in budgets:
                    fail(f"lane_pins_{corner}_{mode}.csv: {row['port']} is no lane port")
                lane_mean = lane_clock(clock_slews[row["instance"]])
                pins.append(dict(row, corner=corner, mode=mode, lane_mean=lane_mean,
                                 outside=outside_delay(row, corner, clocks[mode], lane_mean),
                                 slew=float(row["slew_ns"]), load=float(row["load_ff"])))
    return pins


def read_lane_side(folder):
    slack = {}
    for corner in CORNERS:
        for mode in MODES:
            for row in read_rows(folder / f"lane_side_{corner}_{mode}.csv"):
                slack[(row["port"], corner, mode)] = number(row["slack_ns"], row["port"])
    return slack


# Budget table
def port_order(port):
    name, _, index = port.partition("[")
    return name, int(index.rstrip("]")) if index else -1


def budget_rows(budgets, clocks, ports, references):
    rows = []
    for mode in MODES:
        reference = references[mode]
        for port in sorted(ports, key=lambda port: (budgets[(port, mode)]["order"], port_order(port))):
            entry = budgets[(port, mode)]
            constraint = entry["constraint"]
            delays = constraint in ("input_delay", "output_delay", "max_delay")
            row = {
                "port": port,
                "direction": entry["direction"],
                "interface": entry["interface"],
                "mode": mode,
                "constraint": constraint,
                "delay_min_ns": entry["delay_min_ns"] if delays else None,
                "delay_max_ns": entry["delay_max_ns"] if delays else None,
                "reference_clock": "clk" if constraint != "case_analysis" else "",
                "reference_edge": "rise" if constraint != "case_analysis" else "",
                "reference_pin": reference if constraint in ("input_delay", "output_delay") else "",
                "period_ns": clocks[mode]["period_ns"],
                "bound_ns": entry["bound_ns"],
                "case_value": entry["case_value"],
                "transition_min_ns": entry["transition_min_ns"],
                "transition_max_ns": entry["transition_max_ns"],
                "load_min_ff": entry["load_min_ff"],
                "load_max_ff": entry["load_max_ff"],
            }
            rows.append({key: "" if value is None else (f"{value:g}" if isinstance(value, float) else value)
                         for key, value in row.items()})
    return rows


def write_budget_table(path, rows, sources):
    with path.open("w", newline="") as stream:
        stream.write(f"# Generated by {GENERATOR} from {sources}. Do not edit.\n")
        writer = csv.DictWriter(stream, BUDGET_COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# The lane's registers' mean clock arrival from its clk pin, by corner, mode and slew at the pin: the
# insertion delay that the top's clock tree balances against (flow/top/cts.tcl), since the views'
# clock-tree path gives only the earliest and the latest register.
def write_clock_table(path, measured, sources):
    with path.open("w", newline="") as stream:
        stream.write(f"# Generated by {GENERATOR} from {sources}. Do not edit.\n")
        writer = csv.DictWriter(stream, CLOCK_COLUMNS, lineterminator="\n")
        writer.writeheader()
        for corner in CORNERS:
            for mode in MODES:
                rows = read_rows(measured / f"lane_clock_{corner}_{mode}.csv")
                clock_table(rows)
                for row in rows:
                    if (row["corner"], row["mode"]) != (corner, mode):
                        fail(f"lane_clock_{corner}_{mode}.csv has a row for {row['corner']}/{row['mode']}")
                    writer.writerow({column: row[column] for column in CLOCK_COLUMNS})


# Constraints
def port_list(patterns):
    return "[get_ports {" + " ".join(patterns) + "}]"


def write_sdc(path, budgets, clocks, mode, reference, distance, sources):
    clock = clocks[mode]
    entries = []
    for entry in budgets.values():
        if entry["mode"] == mode and entry not in entries:
            entries.append(entry)
    reference_pin = "-reference_pin [get_pins {" + reference + "}]"
    lines = [
        f"# Generated by {GENERATOR} from {sources}, mode {mode}. Do not edit.",
        "",
        "# Clock",
        f"create_clock -name clk -period {clock['period_ns']:g} [get_ports clk]",
        f"set_clock_uncertainty -setup {clock['uncertainty_setup_ns']:g} [get_clocks clk]",
        f"set_clock_uncertainty -hold {clock['uncertainty_hold_ns']:g} [get_clocks clk]",
        "set_propagated_clock [get_clocks clk]",
        "",
        "# Test controls",
    ]
    for entry in entries:
        if entry["constraint"] == "case_analysis":
            lines.append(f"set_case_analysis {entry['case_value']} {port_list(entry['patterns'])}")
    lines += [
        "",
        "# Port budgets",
        f"# Delays count from the clock arrival at {reference}, the register nearest the mean",
        f"# of the lane's registers at slow and fast ({distance * 1000:.0f} ps from it at worst).",
    ]
    for entry in entries:
        ports = port_list(entry["patterns"])
        if entry["constraint"] in ("input_delay", "output_delay"):
            command = f"set_{entry['constraint']}"
            if entry["delay_max_ns"] is not None:
                lines.append(f"{command} -clock clk {reference_pin} -max {entry['delay_max_ns']:g} {ports}")
            lines.append(f"{command} -clock clk {reference_pin} -min {entry['delay_min_ns']:g} {ports}")
            if entry["delay_max_ns"] is None:
                lines.append("# The top times only hold into these pins in this mode.")
                lines.append(f"set_false_path -setup -from {ports}")
    for entry in entries:
        if entry["constraint"] == "max_delay":
            ports = port_list(entry["patterns"])
            lines += [
                "",
                "# Reset",
                "# The reset asserts asynchronously. Its delay outside the lane and the lane's own tree share",
                "# one bound from the top's port, and release is retimed inside, so hold is cut.",
                f"set_input_delay {entry['delay_max_ns']:g} -clock clk {ports}",
                f"set_max_delay {entry['bound_ns']:g} -ignore_clock_latency -from {ports}",
                f"set_false_path -hold -from {ports}",
            ]
    lines += ["", "# Input transitions"]
    for entry in entries:
        if entry["direction"] == "input" and entry["transition_max_ns"] is not None:
            ports = port_list(entry["patterns"])
            lines.append(f"set_input_transition -max {entry['transition_max_ns']:g} {ports}")
            lines.append(f"set_input_transition -min {entry['transition_min_ns']:g} {ports}")
    lines += ["", "# Loads"]
    for entry in entries:
        if entry["direction"] == "output":
            ports = port_list(entry["patterns"])
            lines.append(f"set_load -max {entry['load_max_ff'] / 1000:g} {ports}")
            lines.append(f"set_load -min {entry['load_min_ff'] / 1000:g} {ports}")
    path.write_text("\n".join(lines) + "\n")


# Slews and loads at the top
def write_slews(path, pins, budgets, sources):
    by_pin = {}
    for pin in pins:
        if pin["mode"] != "func":
            continue
        key = (pin["instance"], pin["port"])
        record = by_pin.setdefault(key, {"instance": pin["instance"], "pin": pin["port"], "direction": pin["direction"],
                                         "interface": pin["interface"], "net": pin["net"]})
        if pin["direction"] == "input":
            record[f"slew_{pin['corner']}_ns"] = pin["slew"]
        else:
            record[f"load_{pin['corner']}_ff"] = pin["load"]
        record[pin["corner"]] = pin["slew"] if pin["direction"] == "input" else pin["load"]
    records = list(by_pin.values())
    for record in records:
        entry = budgets[(record["pin"], "func")]
        budget = entry["transition_max_ns"] if record["direction"] == "input" else entry["load_max_ff"]
        record["budget"] = budget
        record["over"] = "yes" if budget is not None and record["slow"] > budget else "no"
    worst = {}
    for record in records:
        worst[record["pin"]] = max(worst.get(record["pin"], 0.0), record["slow"])
    records.sort(key=lambda record: (record["direction"] != "input", -worst[record["pin"]], record["pin"],
                                     -record["slow"], record["instance"]))
    with path.open("w", newline="") as stream:
        stream.write(f"# Generated by {GENERATOR} from {sources}: the slew at each lane input and the load (wire and "
                     "pins) on each lane output in the top, mode func, the worst instance first. Do not edit.\n")
        writer = csv.DictWriter(stream, SLEW_COLUMNS, lineterminator="\n")
        writer.writeheader()
        for record in records:
            writer.writerow({key: (f"{record[key]:.3f}" if isinstance(record.get(key), float) else record.get(key, "") or "")
                             for key in SLEW_COLUMNS})
    return records


# Summary
# One line for each row of the chosen table and each corner: the top-side delay of the nearest and
# the farthest instance, and the margin that each side keeps under today's budgets and the chosen.
def margin(entry, corner, outside):
    if corner == "slow":
        return None if entry["delay_max_ns"] is None else entry["delay_max_ns"] - outside
    return None if entry["delay_min_ns"] is None else outside - entry["delay_min_ns"]


def summary(pins, chosen, today, lane_today, lane_chosen):
    groups = {}
    for pin in pins:
        if pin["outside"] is None:
            continue
        entry = chosen[(pin["port"], pin["mode"])]
        key = (entry["ports"], pin["mode"], pin["corner"])
        group = groups.setdefault(key, {"entry": entry, "ports": set(), "instances": {}, "untimed": False,
                                        "margins": {"today": [], "chosen": []}})
        group["ports"].add(pin["port"])
        group["untimed"] |= pin["status"].startswith("not timed")
        value = pin["outside"]
        worst = group["instances"].get(pin["instance"])
        if worst is None or (value > worst if pin["corner"] == "slow" else value < worst):
            group["instances"][pin["instance"]] = value
        for name, table in (("today", today), ("chosen", chosen)):
            group["margins"][name].append(margin(table[(pin["port"], pin["mode"])], pin["corner"], value))
    lines = []
    order = sorted(groups, key=lambda key: (MODES.index(key[1]), CORNERS.index(key[2]), groups[key]["entry"]["order"]))
    for ports, mode, corner in order:
        group = groups[(ports, mode, corner)]
        ranked = sorted(group["instances"].items(), key=lambda item: item[1])
        cells = [group["entry"]["interface"], group["entry"]["direction"], ports, mode, corner,
                 f"{ranked[0][1]:.3f} ({ranked[0][0]})", f"{ranked[-1][1]:.3f} ({ranked[-1][0]})"]
        for name, table, lane in (("today", today, lane_today), ("chosen", chosen, lane_chosen)):
            side = "delay_max_ns" if corner == "slow" else "delay_min_ns"
            budgets = sorted({table[(port, mode)][side] for port in group["ports"]} - {None})
            margins = [value for value in group["margins"][name] if value is not None]
            slacks = [lane.get((port, corner, mode)) for port in group["ports"]]
            slacks = [slack for slack in slacks if slack is not None]
            cells += ["/".join(f"{budget:g}" for budget in budgets) or "-",
                      f"{min(margins):+.3f}" if margins else "-",
                      f"{min(slacks):+.3f}" if slacks else "-"]
        cells.append("setup false at the top" if group["untimed"] and corner == "slow" else "")
        lines.append(cells)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budgets", type=Path, default=Path("flow/lane/port_budgets.csv"))
    parser.add_argument("--today", type=Path, help="the budgets that the lane's SDC holds now, for the summary")
    parser.add_argument("--measured", type=Path, default=Path("build/lane_pins"),
                        help="the folder of flow/top/lane_pin_report.tcl's and flow/lane_views/lane_side_report.tcl's tables")
    parser.add_argument("--lane-side", type=Path, help="lane side tables run on the chosen budgets, for the summary")
    parser.add_argument("--csv", type=Path, default=Path("views/arf_lane/arf_lane_budgets.csv"))
    parser.add_argument("--sdc", type=Path, default=Path("views/arf_lane/arf_lane_budgets.sdc"))
    parser.add_argument("--clock", type=Path, default=Path("views/arf_lane/arf_lane_clock.csv"))
    parser.add_argument("--sdc-mode", choices=MODES, default="func")
    parser.add_argument("--slews", type=Path, default=Path("runs/lane_pin_slew_top.csv"))
    parser.add_argument("--summary", type=Path, help="a table of the top-side delays against the budgets")
    parser.add_argument("--clock-only", action="store_true",
                        help="write only the clock table, from the lane side's tables: the top's clock tree needs it "
                             "before there is a top to measure the other tables on")
    args = parser.parse_args()

    if args.clock_only:
        write_clock_table(args.clock, args.measured, "the lane side's clock tables (flow/lane_views/lane_side_report.tcl)")
        print(f"clock table written: {args.clock}")
        return

    ports = {row["port"]: row["direction"] for row in read_rows(args.measured / "lane_side_slow_func.csv")}
    budgets, clocks = read_budgets(args.budgets, ports)
    pins = read_measurements(args.measured, budgets, clocks)
    references = {}
    for mode in MODES:
        pin, distance, means = reference_register(args.measured, mode)
        references[mode] = pin
        if mode == args.sdc_mode:
            reference_distance = distance
    sources = f"{args.budgets} and the lane pin measurements (flow/top/lane_pin_report.tcl, flow/lane_views/lane_side_report.tcl)"

    write_budget_table(args.csv, budget_rows(budgets, clocks, list(ports), references), sources)
    write_sdc(args.sdc, budgets, clocks, args.sdc_mode, references[args.sdc_mode], reference_distance, sources)
    records = write_slews(args.slews, pins, budgets, sources)
    write_clock_table(args.clock, args.measured, "the lane side's clock tables (flow/lane_views/lane_side_report.tcl)")

    for direction, unit in (("input", "ns of slew"), ("output", "fF of load")):
        mine = [record for record in records if record["direction"] == direction]
        over = sorted((record for record in mine if record["over"] == "yes"), key=lambda record: -record["slow"])
        print(f"{len(over)} of {len(mine)} lane {direction} pins over their budget at slow ({unit}); worst:")
        for record in over[:5]:
            print(f"  {record['instance']}/{record['pin']} {record['slow']:.3f} (budget {record['budget']:g})")
    print(f"reference register: {', '.join(f'{mode} {pin}' for mode, pin in references.items())}")

    if args.summary:
        today, _ = read_budgets(args.today, ports) if args.today else (budgets, clocks)
        lane_today = read_lane_side(args.measured)
        lane_chosen = read_lane_side(args.lane_side) if args.lane_side else {}
        with args.summary.open("w", newline="") as stream:
            writer = csv.writer(stream, lineterminator="\n")
            writer.writerow(["interface", "direction", "ports", "mode", "corner", "nearest", "farthest",
                             "today", "top margin", "lane margin", "chosen", "top margin", "lane margin", "note"])
            writer.writerows(summary(pins, budgets, today, lane_today, lane_chosen))
        print(f"summary written to {args.summary}")


if __name__ == "__main__":
    main()
