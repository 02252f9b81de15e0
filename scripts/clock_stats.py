import collections
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CLOCK_DB"])
block = database.getChip().getBlock()
if block is None:
    sys.exit("FAIL clock stats: no block in " + os.environ["CLOCK_DB"])

# clock nets' drivers by cell, and their routed wire
drivers = collections.Counter()
wire = 0
nets = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    nets += 1
    if net.getWire():
        wire += net.getWire().getLength()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            drivers[iterm.getInst().getMaster().getName()] += 1
loads = sum(1 for inst in block.getInsts() if inst.getName().startswith("clkload"))
if not nets:
    sys.exit("FAIL clock stats: no clock net")
print(f"clock nets {nets}, routed wire {wire / block.getDbUnitsPerMicron():.0f} um, balancing load cells {loads}")
for master, count in sorted(drivers.items()):
    print(f"driver {master} {count}")
