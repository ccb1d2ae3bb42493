#!/usr/bin/env python3
# Which nets meet each marker of a DRC report: scripts/marker_nets.py DEF LYRDB [RULE ...]
#
# Reads the signal nets' wires, vias and patches from a routed DEF (special nets are not read)
# and each marker's box from a KLayout report, and counts for every rule the markers whose box,
# grown by 2 nm, meets the shapes of one net, of two or more, or of none. A via marker is matched
# on the metal above the via. Wire widths are the minimum of their layer, and a via is taken as
# a square of that width on both of its metals, so the counts are approximate.

import collections
import re
import sys
from xml.etree import ElementTree

HALF_NM = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
nets = text[text.index("\nNETS "):text.index("END NETS")]
shapes = collections.defaultdict(list)
for net in re.split(r"\n\s+- ", nets)[1:]:
    name = net.split()[0]
    for route in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)(\w+)?", net):
        layer, via = route.group(1), route.group(3)
        half = HALF_NM.get(layer, 20) * units // 1000
        points, x, y = [], None, None
        for px, py, _ in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)", route.group(2)):
            x, y = (x if px == "*" else int(px)), (y if py == "*" else int(py))
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:]) if len(points) > 1 else [(points[0], points[0])]:
            shapes[layer].append((name, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        if via and re.fullmatch(r"VIA\d\d", via):
            for metal in ("M" + via[3], "M" + via[4]):
                shapes[metal].append((name, x - half, y - half, x + half, y + half))
    for patch in re.finditer(r"NEW\s+(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", net):
        layer, x, y, a, b, c, d = patch.group(1), *map(int, patch.groups()[1:])
        shapes[layer].append((name, x + a, y + b, x + c, y + d))

wanted = set(sys.argv[3:])
counts = collections.Counter()
grow = 0.002 * units
for item in ElementTree.parse(sys.argv[2]).getroot().iterfind("items/item"):
    rule = item.findtext("category", "").strip("'\"")
    if wanted and rule not in wanted:
        continue
    value = item.findtext("values/value", "")
    numbers = [float(n) * units for n in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])]
    if len(numbers) < 2:
        sys.exit(f"marker_nets: unread marker of {rule}: {value}")
    x0, x1, y0, y1 = min(numbers[0::2]), max(numbers[0::2]), min(numbers[1::2]), max(numbers[1::2])
    layer = rule.split(".")[0]
    if layer.startswith("V"):
        layer = f"M{int(layer[1:]) + 1}"
    met = {n for n, a, b, c, d in shapes[layer] if a <= x1 + grow and c >= x0 - grow and b <= y1 + grow and d >= y0 - grow}
    counts[rule, {0: "no net", 1: "one net"}.get(len(met), "two or more nets")] += 1
for (rule, kind), count in sorted(counts.items()):
    print(f"{rule:10} {kind:17} {count}")
