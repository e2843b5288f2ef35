#!/usr/bin/env python3
"""Gate-level netlist copies for simulation: delayed flop outputs, and broken copies for the demos."""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\(", re.M)
PIN = re.compile(r"\.(\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
DRIVER_PINS = {"X", "Y", "Q", "Q_N"}
QDELAY_NS = 0.1


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def skip_escaped(text, position):
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            cell = match.group(1)
            if cell in KEYWORDS:
                continue
            pins, end = self.connections(match.end())
            self.instances[plain(match.group(2))] = (cell, pins, match.start(), end)

    def connections(self, position):
        text = self.text
        pins = {}
        while text[position] != ";":
            character = text[position]
            if character == "\\":
                position = skip_escaped(text, position)
                continue
            if character == ".":
                match = PIN.match(text, position)
                start = position = match.end()
                depth = 1
                while depth:
                    if text[position] == "\\":
                        position = skip_escaped(text, position)
                        continue
                    if text[position] == "(":
                        depth += 1
                    elif text[position] == ")":
                        depth -= 1
                    position += 1
                pins[match.group(1)] = (start, position - 1)
                continue
            position += 1
        return pins, position + 1

    def net(self, name, pin):
        start, end = self.instances[name][1][pin]
        return plain(self.text[start:end])

    def driver(self, net):
        for name, (cell, pins, _, _) in self.instances.items():
            for pin in DRIVER_PINS & pins.keys():
                if self.net(name, pin) == net:
                    return name, cell
        for match in re.finditer(r"assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", self.text):
            if plain(match.group(1)) == net:
                return self.driver(plain(match.group(2)))
        raise SystemExit(f"no driver of {net} in {self.path}")

    def edited(self, edits):
        text = self.text
        for start, end, replacement in sorted(edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        return text

    def pin_edit(self, name, pin, expression):
        start, end = self.instances[name][1][pin]
        return start, end, expression


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            chains.append([])
        elif line.strip():
            chains[-1].append(line.strip())
    return chains


# Delayed flop outputs

def sequential_cells(kit_model):
    text = Path(kit_model).read_text()
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
        body = match.group(3)
        outputs = [name.strip() for group in re.findall(r"^\s*output\s+([^;]+);", body, re.M) for name in group.split(",")]
        # Clock gates keep zero delay, or their registers would clock later than the rest.
        if re.search(r"\bihp_(dff|latch)\w*\s*\(", body) and "GCLK" not in outputs:
            ports = [name.strip() for name in match.group(2).split(",")]
            cells[match.group(1)] = (ports, outputs)
    return cells


def wrapper(cell, ports, outputs):
    inputs = [port for port in ports if port not in outputs]
    lines = [f"module {cell}_qdelay ({', '.join(ports)});"]
    lines.append(f"    output {', '.join(outputs)};")
    lines.append(f"    input {', '.join(inputs)};")
    lines.append(f"    wire {', '.join(output + '_cell' for output in outputs)};")
    connections = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in ports)
    lines.append(f"    {cell} model ({connections});")
    for output in outputs:
        lines.append(f"    assign #{QDELAY_NS} {output} = {output}_cell;")
    lines.append("endmodule")
    return "\n".join(lines)


def delay(arguments):
    cells = sequential_cells(arguments.kit)
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    pattern = re.compile(r"^([ \t]*)(" + "|".join(sorted(cells, key=len, reverse=True)) + r")(?=[ \t])", re.M)
    used = set()
    paths = []
    for index, source in enumerate(arguments.netlists):
        text = Path(source).read_text()
        used.update(match.group(2) for match in pattern.finditer(text))
        path = folder / f"netlist{index}_{Path(source).name}"
        path.write_text(pattern.sub(r"\1\2_qdelay", text))
        paths.append(path)
    wrappers = folder / "qdelay_cells.v"
    body = [wrapper(cell, *cells[cell]) for cell in sorted(used)]
    wrappers.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(body) + "\n")
    for path in [wrappers] + paths:
        print(path)


# Broken copies

def swap_scan(arguments):
    netlist = Netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    first = chains[0][len(chains[0]) // 2]
    second = chains[1][len(chains[1]) // 3]
    first_net = netlist.text[slice(*netlist.instances[first][1]["SCD"])]
    second_net = netlist.text[slice(*netlist.instances[second][1]["SCD"])]
    Path(arguments.output).write_text(netlist.edited([
        netlist.pin_edit(first, "SCD", second_net),
        netlist.pin_edit(second, "SCD", first_net),
    ]))
    print(f"swapped the scan inputs of {first} (chain 0) and {second} (chain 1)")


def break_scan(arguments):
    netlist = Netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    flop = chains[2][len(chains[2]) // 2]
    Path(arguments.output).write_text(netlist.edited([netlist.pin_edit(flop, "SCD", "1'b0")]))
    print(f"tied the scan input of {flop} (chain 2, position {len(chains[2]) // 2 + 1}) low")


def tie_reset(arguments):
    netlist = Netlist(arguments.netlist)
    net = arguments.port
    name, cell = netlist.driver(net)
    while "RESET_B" not in netlist.instances[name][1]:
        if not cell.startswith("sg13g2_buf") and not cell.startswith("sg13g2_dlygate"):
            raise SystemExit(f"{net} is driven by {cell} {name}, not through buffers from a flop")
        name, cell = netlist.driver(netlist.net(name, "A"))
    Path(arguments.output).write_text(netlist.edited([netlist.pin_edit(name, "RESET_B", "1'b1")]))
    print(f"tied the reset of {name} ({cell}), which drives {arguments.port}, inactive")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("delay", help="copy netlists with every flop and latch output delayed")
    command.add_argument("--kit", required=True, help="the kit's standard-cell Verilog model")
    command.add_argument("folder")
    command.add_argument("netlists", nargs="+")
    command.set_defaults(run=delay)

    command = commands.add_parser("swap-scan", help="swap the scan inputs of one flop in chain 0 and one in chain 1")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("output")
    command.set_defaults(run=swap_scan)

    command = commands.add_parser("break-scan", help="tie the scan input of one flop in chain 2 low")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("output")
    command.set_defaults(run=break_scan)

    command = commands.add_parser("tie-reset", help="tie inactive the reset of the flop behind an output port")
    command.add_argument("netlist")
    command.add_argument("port")
    command.add_argument("output")
    command.set_defaults(run=tie_reset)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
