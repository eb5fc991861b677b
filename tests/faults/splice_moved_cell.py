"""Deliberate test fault: one release cell of the partition's antenna stage
result moves by a site, which the splice must refuse.

Usage (openroad -python -exit): environment FAULT_IN and FAULT_OUT (.odb).
"""
import os
import sys

import odb

db = odb.dbDatabase.create()
if odb.read_db(db, os.environ["FAULT_IN"]) is None:
    sys.exit(1)
block = db.getChip().getBlock()
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        x, y = inst.getLocation()
        inst.setLocation(x + 480, y)
        print(f"fault: {inst.getName()} ({master}) moved by one site")
        break
else:
    sys.exit(1)
odb.write_db(db, os.environ["FAULT_OUT"])
