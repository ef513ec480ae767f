"""Fault for the target check: every scan input port of a routed database is
cut from its chain, so that no chain is stitched while the wires stay."""
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

cut = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    if name.startswith("scan_in[") and bterm.getNet() is not None:
        # the port's net keeps its wires and loses its loads
        for iterm in list(bterm.getNet().getITerms()):
            iterm.disconnect()
        cut += 1
if cut == 0:
    print("targets_chain_fault: no scan input to cut")
    sys.exit(1)

odb.write_db(database, target)
print(f"targets_chain_fault: {cut} scan inputs cut from their chains in {target}")
