#!/usr/bin/env python3
# Run the project's metal spacing deck on the metal spacing case and hold it to the gaps drawn
#
# The case (tests/cases/metal_spacing_case.py) has 4 gaps of 12 nm on each of M2 and M3, 3 of
# them at an edge under 36 nm. The deck must mark each of the 8, and nothing else; any other
# count, a missing report or a deck that stops early fails. Run it with the Python that has the
# klayout module: tests/metal_spacing_case.py OUT_DIR

import collections
import subprocess
import sys
from pathlib import Path
from xml.etree import ElementTree

EXPECTED = {"M2.S.1": 4, "M3.S.1": 4}
root = Path(__file__).resolve().parent.parent
out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/metal_spacing").resolve()
out.mkdir(parents=True, exist_ok=True)
gds, report, log = out / "case.gds", out / "case.lyrdb", out / "case.log"
report.unlink(missing_ok=True)

subprocess.run([sys.executable, root / "tests/cases/metal_spacing_case.py", gds], check=True)
with open(log, "w") as text:
    run = subprocess.run(["klayout", "-b", "-r", root / "signoff/rules/metal_spacing.drc", "-rd", f"input={gds}",
                          "-rd", "top_cell=metal_spacing_case", "-rd", f"report={report}"], stdout=text, stderr=subprocess.STDOUT)
if run.returncode != 0 or "metal spacing finished" not in log.read_text():
    sys.exit(f"metal_spacing_case: FAIL, the deck stopped early (exit {run.returncode}); see {log}")
try:
    items = ElementTree.parse(report).getroot().iterfind("items/item")
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"metal_spacing_case: FAIL, no readable report: {error}")
found = collections.Counter(item.findtext("category", "").strip("'\"") for item in items)
print(f"metal_spacing_case: markers {dict(sorted(found.items()))}, expected {EXPECTED}")
if found != collections.Counter(EXPECTED):
    sys.exit("metal_spacing_case: FAIL")
print("metal_spacing_case: PASS, the deck marks the 8 gaps drawn and nothing else")
