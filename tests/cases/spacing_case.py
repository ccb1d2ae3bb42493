#!/usr/bin/env python3
# Spacing case: one drawn breach of each same-layer spacing rule of the kit, and legal layouts
#
# Writes a GDS with a 3 um tile for each rule of the project's spacing deck
# (signoff/rules/spacing.drc), each holding one breach of that rule, and tiles of legal layout:
# wires at the routing pitch of each metal, vias on pitch, gates and fins on pitch, and two cell
# instances whose rails touch. Beside the GDS it writes tiles.txt: one line a tile, its name,
# its box in um and the rules that the deck must mark in it; the test is
# tests/spacing_case.py. Generated input; run it with the Python that has the klayout module:
# tests/cases/spacing_case.py OUT.gds

import sys
from pathlib import Path

import klayout.db as db

LAYERS = {"WELL": 1, "FIN": 2, "GATE": 7, "GCUT": 10, "ACTIVE": 11, "LIG": 16, "LISD": 17, "V0": 18,
          "M1": 19, "M2": 20, "V1": 21, "V2": 25, "M3": 30, "V3": 35, "SDT": 88, "SRAMDRC": 99}
LAYERS |= {f"M{n}": 10 * n for n in range(4, 10)} | {f"V{n}": 10 * n + 5 for n in range(4, 10)}
TILE, MARGIN = 3000, 500  # nm: a tile, and the place of its shapes' origin in it

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("spacing_case")
tiles = []


class Tile:
    """A tile of the case: shapes in nm from its corner, and the rules expected in it."""

    def __init__(self, name, expected):
        self.x, self.y = (len(tiles) % 12) * TILE, (len(tiles) // 12) * TILE
        self.name, self.expected = name, expected
        tiles.append(self)

    def box(self, layer, x1, y1, x2, y2, cell=None):
        scale = 1 / (layout.dbu * 1000)
        x0, y0 = (0, 0) if cell else (self.x + MARGIN, self.y + MARGIN)
        box = db.Box(round((x0 + x1) * scale), round((y0 + y1) * scale), round((x0 + x2) * scale), round((y0 + y2) * scale))
        (cell or top).shapes(layout.layer(LAYERS[layer], 0)).insert(box)


def wire(tile, layer, along, a1, a2, c1, c2):
    """A wire from a1 to a2 along its track, c1 to c2 across it (x and y for horizontal ones)."""
    if along == "x":
        tile.box(layer, a1, c1, a2, c2)
    else:
        tile.box(layer, c1, a1, c2, a2)


# Front end
t = Tile("WELL.S.1", ["WELL.S.1"])
t.box("WELL", 0, 0, 600, 300); t.box("WELL", 0, 400, 600, 700)          # 100 nm apart vertically
t = Tile("WELL.S.2", ["WELL.S.2"])
t.box("WELL", 0, 0, 300, 600); t.box("WELL", 350, 0, 650, 600)          # 50 nm apart horizontally
t = Tile("FIN.S.1", ["FIN.S.1"])
for y in (0, 27, 54, 79, 106):                                          # one pitch of 25 nm
    t.box("FIN", 0, y, 600, y + 7)
t = Tile("GATE.S.1", ["GATE.S.1"])
for x in (0, 54, 114, 168):                                             # one pitch of 60 nm
    t.box("GATE", x, 0, x + 20, 300)
t = Tile("GATE.S.2", ["GATE.S.1", "GATE.S.2"])
for x in (0, 54, 104, 158):                                             # a gap of 30 nm
    t.box("GATE", x, 0, x + 20, 300)
t = Tile("GATE.S.3", ["GATE.S.3"])
t.box("GATE", 0, 0, 20, 300)                                            # a gate alone
t = Tile("ACTIVE.S.1", ["ACTIVE.S.1"])
t.box("ACTIVE", 0, 0, 300, 54); t.box("ACTIVE", 0, 74, 300, 128)        # 20 nm apart vertically
t = Tile("ACTIVE.S.2A", ["ACTIVE.S.2A"])
t.box("ACTIVE", 0, 0, 100, 54); t.box("ACTIVE", 160, 0, 260, 54)        # 60 nm apart, both gated
for x in range(40, 300, 54):
    t.box("GATE", x, -50, x + 20, 104)
t = Tile("ACTIVE.S.2B", ["ACTIVE.S.2B"])
t.box("ACTIVE", 0, 0, 100, 54); t.box("ACTIVE", 130, 0, 230, 54)        # 30 nm apart
t = Tile("GCUT.S.3", ["GCUT.S.3"])
t.box("GCUT", 0, 0, 100, 20); t.box("GCUT", 0, 50, 100, 70)             # 30 nm apart vertically
t = Tile("SDT.S.1", ["SDT.S.1"])
t.box("SDT", 0, 0, 24, 100); t.box("SDT", 49, 0, 73, 100)               # 25 nm apart horizontally


# Layers with the tip rules of M1 to M3 (18 nm wires)
def tip_rules(layer, rules):
    t = Tile(f"{layer}.S.1", [f"{layer}.S.1"])
    t.box(layer, 0, 0, 400, 18); t.box(layer, 0, 33, 400, 51)          # sides 15 nm apart
    t = Tile(f"{layer}.S.2", [f"{layer}.S.2"])
    t.box(layer, 0, 0, 400, 18); t.box(layer, 190, 40, 208, 300)       # a tip 22 nm from a side
    t = Tile(f"{layer}.S.3", [f"{layer}.S.3"])
    t.box(layer, 0, 0, 200, 30); t.box(layer, 225, 0, 425, 30)         # 30 nm tips 25 nm apart
    if "S.4" in rules:
        t = Tile(f"{layer}.S.4", [f"{layer}.S.4"])
        t.box(layer, 0, 0, 200, 18); t.box(layer, 228, 0, 428, 18)     # 18 nm tips 28 nm apart
        t = Tile(f"{layer}.S.5", [f"{layer}.S.5"])
        t.box(layer, 0, 0, 200, 30); t.box(layer, 228, 6, 428, 24)     # 30 nm tip, 18 nm tip, 28 nm
    if "S.6" in rules:
        t = Tile(f"{layer}.S.6", [f"{layer}.S.6"])
        t.box(layer, 0, 0, 200, 18); t.box(layer, 213.5, 31.5, 413.5, 49.5)  # corners 19.1 nm apart
    t = Tile(f"{layer} legal", [])
    for row in range(6):                                               # 36 nm pitch, tips 31 nm apart
        shift = 60 * (row % 2)
        t.box(layer, shift, 36 * row, shift + 300, 36 * row + 18)
        t.box(layer, shift + 331, 36 * row, shift + 700, 36 * row + 18)


tip_rules("LISD", ["S.3"])
t = Tile("SRAM.LISD.S.4", ["SRAM.LISD.S.4"])
t.box("SRAMDRC", -100, -100, 600, 200)
t.box("LISD", 0, 0, 200, 18); t.box("LISD", 225, 0, 425, 18)           # tips in SRAMDRC 25 nm apart
tip_rules("LIG", ["S.4"])
for name in ("M1", "M2", "M3"):
    tip_rules(name, ["S.4", "S.6"])

# Gaps of 12 nm on M2 and M3: long sides, a line end against a side, two line ends, and two
# wide shapes with no edge under 36 nm (x and y swap on M3)
for name in ("M2", "M3"):
    t = Tile(f"{name} 12 nm", [f"{name}.S.1", f"{name}.S.2", f"{name}.S.4"])
    for x1, y1, x2, y2 in ((0, 0, 1000, 18), (0, 30, 1000, 48), (0, 100, 1000, 118), (491, 130, 509, 400),
                           (1100, 0, 1600, 18), (1612, 0, 2000, 18), (1100, 100, 2000, 200), (1100, 212, 2000, 312)):
        t.box(name, x1, y1, x2, y2) if name == "M2" else t.box(name, y1, x1, y2, x2)

# V0 to V3: 18 nm vias; the metal above runs along y for V0 and V2, along x for V1 and V3. A via
# at a along its track and c across it; with a cap, a piece of the metal above runs 5 nm past
# it at both ends. Capped vias closer than 23 nm corner to corner have caps closer than the
# metal's 20 nm corner to corner (S.6), or on M4 line ends on adjacent tracks closer than 40 nm
# (S.3).
for name, above, along in (("V0", "M1", "y"), ("V1", "M2", "x"), ("V2", "M3", "y"), ("V3", "M4", "x")):
    width = 24 if above == "M4" else 18
    cap_rule = f"{above}.S.3" if above == "M4" else f"{above}.S.6"

    def cut(t, a, c, capped):
        wire(t, name, along, a, a + 18, c, c + 18)
        if capped:
            wire(t, above, along, a - 5, a + 23, c - (width - 18) / 2, c + 18 + (width - 18) / 2)

    t = Tile(f"{name}.S.1 aligned", [f"{name}.S.1"])
    cut(t, 0, 0, False); cut(t, 33, 0, False)                           # one track, 15 nm apart
    t = Tile(f"{name}.S.1 not aligned", [f"{name}.S.1", f"{name}.S.3"])
    cut(t, 0, 0, False); cut(t, 36, 35, False)                          # corners 24.8 nm apart
    t = Tile(f"{name}.S.2", [f"{name}.S.1", f"{name}.S.2", cap_rule])
    cut(t, 0, 0, True); cut(t, 33, 33, True)                            # corners 21.2 nm apart
    t = Tile(f"{name}.S.3", [f"{name}.S.3"])
    cut(t, 0, 0, False); cut(t, 38, 38, False)                          # corners 28.3 nm apart
    t = Tile(f"{name}.S.4", [f"{name}.S.1", f"{name}.S.4"])
    cut(t, 0, 0, True); cut(t, 36, 36, False)                           # corners 25.5 nm apart
    t = Tile(f"{name} legal", [])
    for j in range(4):                                                  # tracks of the metal above
        wire(t, above, along, -20, 400, 2 * width * j - (width - 18) / 2, 2 * width * j + 18 + (width - 18) / 2)
        for k in range(4):
            cut(t, 90 * k + 45 * (j % 2), 2 * width * j, False)

# M4 to M7
for name, along, width in (("M4", "x", 24), ("M5", "y", 24), ("M6", "x", 32), ("M7", "y", 32)):
    pitch = 2 * width
    t = Tile(f"{name}.S.1", [f"{name}.S.1"])
    wire(t, name, along, 0, 400, 0, width); wire(t, name, along, 0, 400, width + width - 4, 2 * width + width - 4)
    t = Tile(f"{name}.S.2", [f"{name}.S.2"])
    wire(t, name, along, 0, 300, 0, width); wire(t, name, along, 320, 620, 0, width)       # tips 20 nm apart
    t = Tile(f"{name}.S.3", [f"{name}.S.3"])
    wire(t, name, along, 0, 300, 0, width); wire(t, name, along, 330, 630, pitch, pitch + width)
    t = Tile(f"{name}.S.4", [f"{name}.S.4"])
    wire(t, name, along, 0, 300, 0, width); wire(t, name, along, 20, 400, pitch, pitch + width)
    t = Tile(f"{name}.S.5", [f"{name}.S.5"])
    wire(t, name, along, 0, 300, 0, width); wire(t, name, along, 270, 600, pitch, pitch + width)
    t = Tile(f"{name} legal", [])
    for row in range(6):                                                # ends aligned, or 100 nm apart
        shift = 100 * (row // 3)
        wire(t, name, along, shift, shift + 500, pitch * row, pitch * row + width)
        wire(t, name, along, shift + 540, shift + 1000, pitch * row, pitch * row + width)

# V4 to V9 (square vias of the metal width below them)
for name, gap, size in (("V4", 33, 24), ("V5", 33, 24), ("V6", 45, 32), ("V7", 45, 32), ("V8", 57, 40), ("V9", 57, 40)):
    spacing, corner = (f"{name}.S.1-2", f"{name}.S.3") if name < "V8" else (f"{name}.S.1", f"{name}.S.2")
    t = Tile(spacing, [spacing])
    t.box(name, 0, 0, size, size); t.box(name, size + gap - 3, 0, 2 * size + gap - 3, size)
    t = Tile(corner, [corner])
    d = round((gap - 3) / 1.4142)
    t.box(name, 0, 0, size, size); t.box(name, size + d, size + d, 2 * size + d, 2 * size + d)
    t = Tile(f"{name} legal", [])
    for k in range(3):
        for j in range(3):
            t.box(name, (size + gap) * k, (size + gap) * j, (size + gap) * k + size, (size + gap) * j + size)

# M8 and M9: edges by length; the rules for long edges hold beside those for short ones
for name in ("M8", "M9"):
    t = Tile(f"{name}.S.1", [f"{name}.S.1", f"{name}.S.5"])
    t.box(name, 0, 0, 100, 40); t.box(name, 0, 75, 100, 115)                # 100 nm sides 35 nm apart
    t = Tile(f"{name}.S.2", [f"{name}.S.2", f"{name}.S.5"])
    t.box(name, 0, 0, 100, 40); t.box(name, 30, 81, 70, 181)                # a 40 nm tip 41 nm from a side
    t = Tile(f"{name}.S.3", [f"{name}.S.3"])
    t.box(name, 0, 0, 40, 40); t.box(name, 84, 0, 124, 40)                  # 40 nm edges 44 nm apart
    for rule, length, gap in ((4, 70, 55), (5, 100, 75), (6, 300, 110), (7, 700, 450), (8, 1200, 900)):
        t = Tile(f"{name}.S.{rule}", [f"{name}.S.{rule}"])
        t.box(name, 0, 0, length, 40); t.box(name, 0, 40 + gap, length, 80 + gap)
    t = Tile(f"{name} legal", [])
    t.box(name, 0, 0, 40, 40); t.box(name, 100, 0, 140, 40)

# Two instances of one cell whose rails touch edge to edge: one shape, no spacing
t = Tile("touching rails", [])
rail = layout.create_cell("spacing_case_rail")
for layer in ("M1", "M2"):
    t.box(layer, 0, -9, 500, 9, cell=rail)
scale = 1 / (layout.dbu * 1000)
for dx, dy in ((0, 0), (500, 0), (0, 270), (250, 270)):
    place = db.Trans(round((t.x + MARGIN + dx) * scale), round((t.y + MARGIN + dy) * scale))
    top.insert(db.CellInstArray(rail.cell_index(), place))

out = Path(sys.argv[1] if len(sys.argv) > 1 else "spacing_case.gds")
layout.write(str(out))
with open(out.with_name("tiles.txt"), "w") as text:
    for tile in tiles:
        x, y = tile.x / 1000, tile.y / 1000
        text.write(f"{tile.name.replace(' ', '_')} {x:.3f} {y:.3f} {x + TILE / 1000:.3f} {y + TILE / 1000:.3f} {','.join(tile.expected) or '-'}\n")
