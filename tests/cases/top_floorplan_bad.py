"""Misplaced top floorplan, run under openroad -python."""

import os
import sys

import odb

source, target = sys.argv[1:3]

# Read the good database
if not os.path.isfile(source):
    print(f"top_floorplan_bad: no database {source}")
    sys.exit(1)
print(f"top_floorplan_bad: reading {source}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Lower the south-west bank by 8 um, which widens the west channel past 12 um.
# The banks are FIRM, which odb refuses to move, so each is released first.
bank = block.findInst("u_bank2")
x, y = bank.getLocation()
bank.setPlacementStatus("PLACED")
bank.setLocation(x, y - 8 * dbu)
bank.setPlacementStatus("FIRM")
print(f"top_floorplan_bad: u_bank2 moved from y {y / dbu:.3f} to {(y - 8 * dbu) / dbu:.3f} um", flush=True)

# Mirror the north-east bank in place, which turns its pin edge away from the
# spine. odb mirrors about the origin, so the corner is set again after it.
bank = block.findInst("u_bank1")
x, y = bank.getLocation()
bank.setPlacementStatus("PLACED")
bank.setOrient("MY")
bank.setLocation(x, y)
bank.setPlacementStatus("FIRM")
print(f"top_floorplan_bad: u_bank1 turned to {bank.getOrient()}", flush=True)

# Write the copy
odb.write_db(db, target)
print(f"top_floorplan_bad: wrote {target}", flush=True)
