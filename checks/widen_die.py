"""A copy of a database with its die widened to the east, a bad input for the outline check."""

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--microns", type=float, default=20.0)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
die = block.getDieArea()
extra = int(round(arguments.microns * block.getDbUnitsPerMicron()))
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + extra, die.yMax()))
odb.write_db(db, arguments.out)
print("widen_die: %s, die %d dbu wider, written to %s" % (arguments.odb, extra, arguments.out))
