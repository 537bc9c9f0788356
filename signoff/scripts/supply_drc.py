# ----------------------------------------------------------------------------
# supply_drc.py  The flow's ASAP7 KLayout deck over the whole die, on M7 to M9
# ----------------------------------------------------------------------------
# Run by supply_drc.sh inside KLayout (klayout -b -r). Environment:
#   SUPPLY_SOURCE  a GDS (every shape on M7 to M9, from every cell, flattened)
#                  or the text of supply_shapes.tcl (LAYER XMIN YMIN XMAX YMAX
#                  in nm; lines from # on are comments)
#   SUPPLY_OUT     output folder: supply.gds, supply.lyrdb, deck.log
#   SUPPLY_DECK    the deck, $FLOW_HOME/platforms/asap7/drc/asap7.lydrc
#
# The supply grid alone uses V7, M8, V8 and M9 (signal routing ends at M7),
# and the deck's rules on those layers are judged over the whole die. M7 is
# carried along for the V7 enclosure rules; its own rules are not judged
# here, since they read the router's signal wires. Three rules are not judged,
# for the reasons in NOT_JUDGED; their counts are printed.
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

LAYERS = {"M7": (70, 0), "V7": (75, 0), "M8": (80, 0), "V8": (85, 0), "M9": (90, 0)}
JUDGED_PREFIXES = ("V7.", "M8.", "V8.", "M9.")
NOT_JUDGED = {
    "M8.W.2": "pdngen's 40 nm M8 patch (DRCFILL) beside every stack via to M9",
    "M8.S.8": "1 um from any M8 edge of 1 um or more: every stack pad beside an M8 strap",
    "V7.M8.AUX.2": "pdngen's V7 arrays are narrower than the M8 pads they land on",
}
MUST_HAVE = ("M8.L.1", "M8.S.1", "M8.S.6", "V8.S.1-2", "M9.S.1")


def fail(message):
    print(f"MISS  {message}")
    sys.exit(1)


source = os.environ.get("SUPPLY_SOURCE", "")
out = os.environ.get("SUPPLY_OUT", "")
deck = os.environ.get("SUPPLY_DECK", "")
if not (source and out and deck):
    fail("SUPPLY_SOURCE, SUPPLY_OUT and SUPPLY_DECK must all be set")
for path in (source, deck):
    if not os.path.isfile(path):
        fail(f"no such file: {path}")
out = os.path.abspath(out)
os.makedirs(out, exist_ok=True)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("supply")
target = {name: layout.layer(*number) for name, number in LAYERS.items()}
shapes = 0
if source.endswith(".gds"):
    gds = db.Layout()
    gds.read(source)
    if gds.top_cells() == [] or len(gds.top_cells()) != 1:
        fail(f"{source} has {len(gds.top_cells())} top cells, not one")
    layout.dbu = gds.dbu
    cell = gds.top_cells()[0]
    for name, (number, datatype) in LAYERS.items():
        index = gds.find_layer(number, datatype)
        if index is None:
            fail(f"{source} has no layer {name} ({number}/{datatype})")
        region = db.Region(cell.begin_shapes_rec(index))
        top.shapes(target[name]).insert(region)
        shapes += region.count()
else:
    with open(source) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or fields[0] not in target:
                fail(f"{source}:{number}: not LAYER XMIN YMIN XMAX YMAX: {line.strip()}")
            try:
                box = db.Box(*(int(value) for value in fields[1:]))
            except ValueError:
                fail(f"{source}:{number}: not LAYER XMIN YMIN XMAX YMAX: {line.strip()}")
            top.shapes(target[fields[0]]).insert(box)
            shapes += 1
if shapes == 0:
    fail(f"no shape on M7 to M9 in {source}")
if top.shapes(target["M8"]).is_empty():
    fail(f"no M8 shape in {source}")

gds_out = os.path.join(out, "supply.gds")
report = os.path.join(out, "supply.lyrdb")
for stale in (gds_out, report):
    if os.path.exists(stale):
        os.remove(stale)
layout.write(gds_out)
with open(os.path.join(out, "deck.log"), "w") as log:
    run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds_out}",
                          "-rd", f"report_file={report}"], stdout=log, stderr=subprocess.STDOUT)
if run.returncode != 0:
    fail(f"the deck stopped with exit code {run.returncode} (see {out}/deck.log)")
if not os.path.isfile(report):
    fail(f"the deck wrote no report ({report})")

database = rdb.ReportDatabase("")
database.load(report)
counts = {}
for category in database.each_category():
    name = category.name().split(" ")[0]
    if name.startswith(JUDGED_PREFIXES):
        counts[name] = counts.get(name, 0) + category.num_items()
for name in list(MUST_HAVE) + list(NOT_JUDGED):
    if name not in counts:
        fail(f"the deck's report has no rule {name}")

print(f"supply drc: {source}, {shapes} shapes on M7 to M9, {len(counts)} rules on V7, M8, V8 and M9")
missed = 0
for name in sorted(counts):
    if name in NOT_JUDGED:
        print(f"  not judged  {name:12s} {counts[name]:7d}  {NOT_JUDGED[name]}")
    elif counts[name]:
        print(f"MISS  {name} {counts[name]} markers")
        missed += 1
if missed:
    print(f"SUPPLY DRC FAIL {missed} rules broken (markers in {report})")
    sys.exit(1)
print(f"SUPPLY DRC PASS no marker of the {len(counts) - len(NOT_JUDGED)} judged rules")
