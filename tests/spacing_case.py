#!/usr/bin/env python3
# Run the project's spacing deck on the spacing case and hold it to the breaches drawn
#
# The case (tests/cases/spacing_case.py) draws one breach of each same-layer spacing rule of
# the kit in a tile of its own, and tiles of legal layout. The deck must mark every rule in its
# own tile, mark in each tile only the rules listed for it (where one breach also breaks a
# second rule, the tile lists both), mark nothing in a legal tile, and end. Any other result, a
# missing report or an unread marker fails. Run it with the Python that has the klayout module:
#   tests/spacing_case.py OUT_DIR [DECK]
# DECK is signoff/rules/spacing.drc unless given, so that a changed deck can be seen to fail.

import collections
import re
import subprocess
import sys
from pathlib import Path
from xml.etree import ElementTree

root = Path(__file__).resolve().parent.parent
out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/spacing_case").resolve()
deck = Path(sys.argv[2]).resolve() if len(sys.argv) > 2 else root / "signoff/rules/spacing.drc"
out.mkdir(parents=True, exist_ok=True)
gds, report, log = out / "case.gds", out / "case.lyrdb", out / "case.log"
report.unlink(missing_ok=True)

subprocess.run([sys.executable, root / "tests/cases/spacing_case.py", gds], check=True)
tiles = []
for line in (out / "tiles.txt").read_text().splitlines():
    name, x1, y1, x2, y2, expected = line.split()
    tiles.append((name, (float(x1), float(y1), float(x2), float(y2)), set() if expected == "-" else set(expected.split(","))))

with open(log, "w") as text:
    run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", "top_cell=spacing_case",
                          "-rd", f"report={report}"], stdout=text, stderr=subprocess.STDOUT)
if run.returncode != 0 or "spacing finished" not in log.read_text():
    sys.exit(f"spacing_case: FAIL, the deck stopped early (exit {run.returncode}); see {log}")
try:
    items = list(ElementTree.parse(report).getroot().iterfind("items/item"))
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"spacing_case: FAIL, no readable report: {error}")

# Each marker goes to the tile that holds the centre of its shape
found = collections.defaultdict(collections.Counter)
failures = []
for item in items:
    rule = item.findtext("category", "").strip("'\"")
    value = item.findtext("values/value", "")
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.split(":", 1)[-1])]
    if len(numbers) < 2 or len(numbers) % 2:
        failures.append(f"unread marker of {rule}: {value}")
        continue
    x, y = sum(numbers[0::2]) / (len(numbers) / 2), sum(numbers[1::2]) / (len(numbers) / 2)
    home = [name for name, (x1, y1, x2, y2), _ in tiles if x1 <= x < x2 and y1 <= y < y2]
    if not home:
        failures.append(f"marker of {rule} outside every tile at ({x:.3f}, {y:.3f})")
        continue
    found[home[0]][rule] += 1

rules = set()
for name, _, expected in tiles:
    marked = set(found[name])
    rules |= expected
    if marked != expected:
        failures.append(f"tile {name}: marked {dict(sorted(found[name].items())) or 'nothing'}, expected {sorted(expected) or 'nothing'}")
own = [name for name, _, expected in tiles if expected]
print(f"spacing_case: {len(items)} markers in {len(tiles)} tiles; {len(own)} tiles of breaches cover {len(rules)} rules, "
      f"{len(tiles) - len(own)} legal tiles")
for failure in failures:
    print(f"spacing_case:   {failure}")
if failures:
    sys.exit(f"spacing_case: FAIL, {len(failures)} tiles or markers differ")
print("spacing_case: PASS, the deck marks each rule where it is broken and nothing in the legal tiles")
