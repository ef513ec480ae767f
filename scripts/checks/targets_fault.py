import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# every third logic cell swapped to its SLVT twin
swapped = 0
for index, inst in enumerate(block.getInsts()):
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or index % 3:
        continue
    for suffix in ("_ASAP7_75t_L", "_ASAP7_75t_R"):
        if master.getName().endswith(suffix):
            twin = database.findMaster(master.getName()[: -len(suffix)] + "_ASAP7_75t_SL")
            if twin and inst.swapMaster(twin):
                swapped += 1
            break
if swapped == 0:
    print("targets_fault: no cell could be swapped to SLVT")
    sys.exit(1)

odb.write_db(database, target)
print(f"targets_fault: {swapped} cells swapped to SLVT in {target}")
