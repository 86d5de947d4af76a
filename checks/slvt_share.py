"""Share of SLVT standard cells in a database, run inside OpenROAD's Python."""

import argparse
import collections
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--limit", type=float, default=0.28, help="largest SLVT share of the logic cells")
arguments = parser.parse_args()

if not os.path.isfile(arguments.odb):
    sys.exit("slvt_share: no database %s" % arguments.odb)
db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()

# Physical-only cells are the platform's fill, decap and tap cells and any
# master whose LEF class says so
physical_names = set(os.environ["FILL_CELLS"].split()) | {os.environ["TAP_CELL_NAME"]}
physical_types = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
threshold = {"SL": "SLVT", "R": "RVT", "L": "LVT"}

counts = {"logic": collections.Counter(), "physical": collections.Counter()}
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
        continue
    match = re.match(r"^\w+_ASAP7_75t_(SL|R|L)$", master.getName())
    if not match:
        sys.exit("slvt_share: %s is a %s, whose threshold flavour the name does not give" % (inst.getName(), master.getName()))
    kind = "physical" if master.getName() in physical_names or master.getType() in physical_types else "logic"
    counts[kind][threshold[match.group(1)]] += 1

logic = counts["logic"]
everything = logic + counts["physical"]
if not sum(logic.values()):
    sys.exit("slvt_share: no logic cells in %s" % arguments.odb)

print("SLVT share of the standard cells")
print("database: %s" % arguments.odb)
print("macros: %d, counted in neither row" % macros)
print("")
print("%-34s %8s %8s %8s %8s %8s" % ("cells", "LVT", "RVT", "SLVT", "all", "SLVT_%"))
rows = (("logic (no fill, decap or tap)", logic), ("all standard cells (with them)", everything))
for label, row in rows:
    total = sum(row.values())
    print("%-34s %8d %8d %8d %8d %8.2f" % (label, row["LVT"], row["RVT"], row["SLVT"], total, 100.0 * row["SLVT"] / total))
print("")

# The logic cells set the figure, because the physical-only cells would dilute it
share = logic["SLVT"] / float(sum(logic.values()))
if share > arguments.limit:
    print("FAIL slvt_share: SLVT is %.2f%% of the logic cells, more than %.2f%%" % (100.0 * share, 100.0 * arguments.limit))
    sys.exit(1)
print("slvt_share: passed, SLVT is %.2f%% of the logic cells, at most %.2f%%" % (100.0 * share, 100.0 * arguments.limit))
