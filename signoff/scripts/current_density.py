#!/usr/bin/env python3
"""Supply current against the technology LEF's DCCURRENTDENSITY limits."""
import argparse
import bisect
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Technology:
    def __init__(self, path):
        self.order = []
        self.kind = {}
        self.width = {}
        self.density = {}
        self.via_cuts = {}
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())

        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            if not kind or kind.group(1) not in ("ROUTING", "CUT"):
                continue
            self.order.append(name)
            self.kind[name] = kind.group(1)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            self.width[name] = float(width.group(1)) if width else None
            table = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+WIDTH\s+([^;]+);\s*TABLEENTRIES\s+([^;]+);", body)
            single = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
            if table:
                widths = [float(value) for value in table.group(1).split()]
                values = [float(value) for value in table.group(2).split()]
                self.density[name] = list(zip(widths, values))
            elif single:
                self.density[name] = [(0.0, float(single.group(1)))]

        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            self.via_cuts[name] = self.count_cuts(body)

    def count_cuts(self, body):
        cut_layer, cuts = None, 0
        layer = None
        for line in body.splitlines():
            named = re.match(r"\s*LAYER\s+(\S+)", line)
            if named:
                layer = named.group(1)
            elif re.match(r"\s*RECT\b", line) and self.kind.get(layer) == "CUT":
                cut_layer, cuts = layer, cuts + 1
        return cut_layer, cuts

    def cut_between(self, lower, upper):
        first, last = sorted((self.order.index(lower), self.order.index(upper)))
        cuts = [name for name in self.order[first + 1:last] if self.kind[name] == "CUT"]
        return cuts[0] if len(cuts) == 1 else None

    def limit_ma(self, layer, width):
        """Interpolated in the WIDTH table, in mA per um for wires and per cut for vias."""
        table = self.density[layer]
        if len(table) == 1:
            return table[0][1]
        widths = [entry[0] for entry in table]
        index = bisect.bisect_right(widths, width)
        if index == 0:
            return table[0][1]
        if index == len(table):
            return table[-1][1]
        (w0, v0), (w1, v1) = table[index - 1], table[index]
        return v0 + (v1 - v0) * (width - w0) / (w1 - w0)


class Layout:
    """The supply net's own rectangles and vias, from a DEF."""

    BUCKET_UM = 10.0
    NEAR_UM = 0.01

    def __init__(self, path, net, technology):
        self.rectangles = defaultdict(list)
        self.vias = defaultdict(list)
        text = Path(path).read_text()
        units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        via_cuts = dict(technology.via_cuts)

        vias = re.search(r"^VIAS\b.*?^END VIAS", text, re.M | re.S)
        for statement in re.findall(r"^\s*-\s+(.*?);", vias.group(0) if vias else "", re.M | re.S):
            name = statement.split()[0]
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
            if layers:
                via_cuts[name] = (layers.group(2), int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1)
            else:
                cut_rects = [layer for layer in re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement)
                             if technology.kind.get(layer) == "CUT"]
                via_cuts[name] = (cut_rects[0] if cut_rects else None, len(cut_rects))

        special = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.M | re.S)
        body = None
        for statement in re.findall(r"^\s*-\s+(.*?);\s*$", special.group(0) if special else "", re.M | re.S):
            if statement.split()[0] == net:
                body = statement
        if body is None:
            raise SystemExit(f"CURRENT DENSITY FAIL: no special net {net} in {path}")

        for kind, layer, rest in re.findall(r"(ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)\s+(.*?)(?=\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b|\+\s*RECT|$)", body, re.S):
            width_match = re.match(r"(\d+)", rest)
            if not width_match:
                continue
            half = int(width_match.group(1)) / 2 / units
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                previous = points[-1] if points else (0.0, 0.0)
                points.append((previous[0] if x == "*" else float(x) / units,
                               previous[1] if y == "*" else float(y) / units))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                self.add_rectangle(layer, (min(x0, x1) - half, min(y0, y1) - half,
                                           max(x0, x1) + half, max(y0, y1) + half))
            via = re.search(r"\)\s+([A-Za-z_]\S*)\s*(?:DO\s+(\d+)\s+BY\s+(\d+))?", rest)
            if via and via.group(1) in via_cuts and points:
                cut_layer, cuts = via_cuts[via.group(1)]
                repeat = int(via.group(2) or 1) * int(via.group(3) or 1)
                self.vias[(cut_layer, *self.near(points[-1]))].append((points[-1], cuts * repeat))

        for layer, x0, y0, x1, y1 in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", body):
            self.add_rectangle(layer, tuple(float(value) / units for value in (x0, y0, x1, y1)))

    def add_rectangle(self, layer, box):
        size = self.BUCKET_UM
        for i in range(math.floor(box[0] / size), math.floor(box[2] / size) + 1):
            for j in range(math.floor(box[1] / size), math.floor(box[3] / size) + 1):
                self.rectangles[(layer, i, j)].append(box)

    def near(self, point):
        return round(point[0] / self.NEAR_UM), round(point[1] / self.NEAR_UM)

    def wire_width(self, layer, start, end):
        widths = []
        bucket = (layer, math.floor(start[0] / self.BUCKET_UM), math.floor(start[1] / self.BUCKET_UM))
        for x0, y0, x1, y1 in self.rectangles.get(bucket, []):
            if all(x0 - 1e-6 <= x <= x1 + 1e-6 and y0 - 1e-6 <= y <= y1 + 1e-6 for x, y in (start, end)):
                across = (y1 - y0) if start[1] == end[1] and start[0] != end[0] else (x1 - x0)
                if start == end:
                    across = min(x1 - x0, y1 - y0)
                widths.append(across)
        return max(widths) if widths else None

    def cuts(self, layer, point):
        # The grid model can put a via's node a little off the via's origin.
        x, y = self.near(point)
        found = [cuts for i in (-1, 0, 1) for j in (-1, 0, 1) for place, cuts in self.vias.get((layer, x + i, y + j), [])
                 if math.dist(place, point) <= self.NEAR_UM]
        return sum(found) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("currents", nargs="+", help="NET.current.csv from the IR analysis, in amperes")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="layout", help="layout DEF with the supply nets' wires and vias")
    parser.add_argument("--show", type=int, default=10, help="worst items printed per file")
    arguments = parser.parse_args()
    technology = Technology(arguments.lef)
    failed = False

    for name in arguments.currents:
        path = Path(name)
        net = path.name.split(".")[0]
        layout = Layout(arguments.layout, net, technology) if arguments.layout else None
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
        if not rows or [cell.strip() for cell in rows[0]] != HEADER:
            print(f"CURRENT DENSITY FAIL: {path} does not have the columns {', '.join(HEADER)}")
            failed = True
            continue

        items = []
        guessed = 0
        for row in rows[1:]:
            layer0, x0, y0, layer1, x1, y1, current = row
            start, end = (float(x0), float(y0)), (float(x1), float(y1))
            milliamps = abs(float(current)) * 1e3
            if layer0 == layer1:
                layer = layer0
                width = layout.wire_width(layer, start, end) if layout else None
                if width is None:
                    width = technology.width[layer]
                    guessed += 1
                limit = technology.limit_ma(layer, width) * width
                where = f"{layer} ({x0}, {y0})-({x1}, {y1}) {width:g} um wide"
            else:
                layer = technology.cut_between(layer0, layer1)
                if layer is None:
                    print(f"CURRENT DENSITY FAIL: no single cut layer between {layer0} and {layer1}")
                    failed = True
                    continue
                cuts = layout.cuts(layer, start) if layout else None
                if cuts is None:
                    cuts = 1
                    guessed += 1
                limit = technology.limit_ma(layer, 0.0) * cuts
                where = f"{layer} ({x0}, {y0}) {cuts} cut{'s' if cuts > 1 else ''}"
            if layer not in technology.density:
                print(f"CURRENT DENSITY FAIL: {layer} has no DCCURRENTDENSITY")
                failed = True
                continue
            items.append((milliamps / limit, milliamps, limit, where))

        if not items:
            print(f"CURRENT DENSITY FAIL: {path} has no segment")
            failed = True
            continue
        items.sort(reverse=True)
        over = [item for item in items if item[0] > 1.0]
        print(f"{net}: {len(items)} segments and vias, worst at {100 * items[0][0]:.1f}% of its limit")
        if guessed:
            print(f"{net}: {guessed} items took the layer's minimum width or a single cut, which is pessimistic")
        print(f"{'use':>7}  {'mA':>9}  {'limit mA':>9}  where")
        for ratio, milliamps, limit, where in items[:arguments.show]:
            print(f"{100 * ratio:6.1f}%  {milliamps:9.4f}  {limit:9.4f}  {where}")
        if over:
            print(f"CURRENT DENSITY FAIL: {net} has {len(over)} items over their limit")
            failed = True
        else:
            print(f"CURRENT DENSITY PASS: {net}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
