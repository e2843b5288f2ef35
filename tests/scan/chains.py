#!/usr/bin/env python3
"""Scan chain tables for the shift testbench, and the diagnosis of a failed shift."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402

HEADER = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
LANE_COUNT = 4
LANE_CHAINS = 8


def read(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("chain"):
            match = HEADER.match(line.strip())
            if not match:
                raise SystemExit(f"{path}:{number}: cannot read '{line}'")
            chains.append({"in": int(match.group(2)), "out": int(match.group(3)),
                           "length": int(match.group(4)), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(line.strip())
    if not chains:
        raise SystemExit(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise SystemExit(f"{path}: chain on scan_in[{chain['in']}] lists {len(chain['flops'])} flops "
                             f"for a length of {chain['length']}")
    return chains


def scan_flops(netlist):
    return {name for name, (cell, pins, _, _) in netlist.instances.items() if "SCD" in pins and "SCE" in pins}


def check_listed(chains, netlist):
    listed = [flop for chain in chains for flop in chain["flops"]]
    present = scan_flops(netlist)
    problems = []
    if len(set(listed)) != len(listed):
        problems.append(f"{len(listed) - len(set(listed))} flops listed twice")
    missing = set(listed) - present
    if missing:
        problems.append(f"{len(missing)} listed flops are not scan flops of the netlist, e.g. {sorted(missing)[0]}")
    unlisted = present - set(listed)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops of the netlist are on no chain, e.g. {sorted(unlisted)[0]}")
    for problem in problems:
        print(f"scan shift: {netlist.path}: {problem}")
    return not problems


def lane_instances(top):
    lanes = {}
    for name, (cell, _, _, _) in top.instances.items():
        if cell == "arf_lane":
            match = re.search(r"(\d+)\D*$", name)
            lanes[int(match.group(1))] = name
    if sorted(lanes) != list(range(LANE_COUNT)):
        raise SystemExit(f"{top.path}: lane instances {sorted(lanes.values())}, expected {LANE_COUNT}")
    return lanes


def header(arguments):
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(arguments.netlist)
    chains = read(arguments.chains)
    good = check_listed(chains, netlist)
    for chain in chains:
        chain["scope"] = "dut"

    # Lane chains inside the top
    if arguments.lane_chains:
        lane_chains = read(arguments.lane_chains)
        good &= check_listed(lane_chains, Netlist(arguments.lane_netlist))
        own = chains
        chains = []
        for lane, instance in sorted(lane_instances(netlist).items()):
            for chain in lane_chains:
                bit = LANE_CHAINS * lane + chain["out"]
                chains.append(dict(chain, scope=f"dut.{instance}", **{"in": bit, "out": bit}))
        chains += own
    if not good:
        raise SystemExit("scan shift: FAIL, the chain list does not match the netlist")

    ports = {chain["in"] for chain in chains} | {chain["out"] for chain in chains}
    if len(ports) != len(chains) or len({chain["in"] for chain in chains}) != len(chains):
        raise SystemExit("scan shift: FAIL, two chains share a port")

    def function(name, key):
        lines = [f"function automatic int {name}(int chain);", "    case (chain)"]
        lines += [f"        {index}: return {chain[key]};" for index, chain in enumerate(chains)]
        lines += ["        default: return -1;", "    endcase", "endfunction"]
        return lines

    # Icarus takes no unpacked array parameters, so the tables are functions.
    (folder / "scan_chains.svh").write_text("\n".join([
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int FLOP_COUNT = {sum(chain['length'] for chain in chains)};",
        f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        *function("chain_in", "in"),
        *function("chain_out", "out"),
        *function("chain_length", "length"),
    ]) + "\n")
    lines = []
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"], 1):
            lines.append(f'check_flop({index}, {position}, {chain["scope"]}.\\{flop} .Q, "{flop}");')
    (folder / "scan_flops.svh").write_text("\n".join(lines) + "\n")


def diagnose(arguments):
    expected = {}
    inputs = {}
    outputs = {}
    for line in Path(arguments.trace).read_text().splitlines():
        words = line.split()
        if words[0] == "chain":
            expected[int(words[5])] = (int(words[3]), int(words[7]))
        elif words[0] == "cycle":
            for port, bit in enumerate(words[3]):
                inputs.setdefault(port, []).append(bit)
            for port, bit in enumerate(words[5]):
                outputs.setdefault(port, []).append(bit)

    # Each output is matched against every input's stream at every delay: the
    # known tail of the output must appear in the input's stream.
    for port, (source, length) in sorted(expected.items()):
        stream = "".join(outputs[port])
        known = max(stream.rfind("x"), stream.rfind("z")) + 1
        tail = stream[known:]
        found = []
        if len(tail) >= 32:
            for candidate, bits in sorted(inputs.items()):
                text = "".join(bits)
                start = text.find(tail)
                while start >= 0:
                    found.append((candidate, known - start + 1))
                    start = text.find(tail, start + 1)
        if found == [(source, length)]:
            continue
        if not tail:
            print(f"scan_out[{port}] stays unknown, expected scan_in[{source}] after {length} cycles")
        elif not found:
            print(f"scan_out[{port}] carries no input's pattern in its last {len(tail)} cycles, "
                  f"expected scan_in[{source}] after {length}")
        else:
            seen = ", ".join(f"scan_in[{candidate}] after {delay}" for candidate, delay in found[:4])
            print(f"scan_out[{port}] carries {seen}, expected scan_in[{source}] after {length} cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("header", help="write the chain tables and the flop checks")
    command.add_argument("folder")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("--lane-netlist")
    command.add_argument("--lane-chains")
    command.set_defaults(run=header)

    command = commands.add_parser("diagnose", help="name the input and delay that each failing output shows")
    command.add_argument("trace")
    command.set_defaults(run=diagnose)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
