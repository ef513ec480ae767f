import os
import re
import sys

import odb

PACKAGE = "rtl/rre_pkg.sv"
misses = []


def stop(message):
    print(f"check_targets: {message}")
    sys.exit(2)


def miss(message):
    misses.append(message)


def some(names):
    names = list(names)
    return names[0] if len(names) == 1 else f"{names[0]} and {len(names) - 1} more"


def read_settings(paths):
    assignment = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?::=|\?=|=)\s*(.*?)\s*$")
    settings = {}
    for path in paths:
        if not os.path.isfile(path):
            stop(f"settings file {path} is missing")
        with open(path) as handle:
            for line in handle:
                found = assignment.match(line.split("#", 1)[0])
                if found:
                    settings[found.group(1)] = found.group(2)
    return settings


def number(settings, name):
    if name not in settings:
        stop(f"the flow's settings do not give {name}")
    try:
        return float(settings[name])
    except ValueError:
        stop(f"{name} = {settings[name]} is not a number")


def package_parameters():
    if not os.path.isfile(PACKAGE):
        stop(f"{PACKAGE} is missing")
    with open(PACKAGE) as handle:
        text = handle.read()
    parameters = {}
    for name, value in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        for known, figure in parameters.items():
            value = re.sub(rf"\b{known}\b", str(figure), value)
        if re.fullmatch(r"[\d\s+*()]+", value):
            parameters[name] = eval(value)
    return parameters


if len(sys.argv) < 3:
    stop("usage: openroad -python -exit scripts/check_targets.py DATABASE SETTINGS...")
database_path = sys.argv[1]
if not os.path.isfile(database_path):
    stop(f"database {database_path} is missing")
settings = read_settings(sys.argv[2:])
parameters = package_parameters()

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None:
    stop(f"{database_path} holds no design")
level = block.getName()
if level not in ("rre_lane", "rre_top"):
    stop(f"{database_path} holds {level}, which is neither rre_lane nor rre_top")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
if die.area() == 0 or core.area() == 0:
    stop(f"{database_path} has no floorplan")


def um(value):
    return value / dbu


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return (min(first.xMax(), second.xMax()) > max(first.xMin(), second.xMin())
            and min(first.yMax(), second.yMax()) > max(first.yMin(), second.yMin()))


def encloses(outer, inner):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def edge_of(box):
    tolerance = 0.5 * dbu
    edges = []
    if box.yMin() <= die.yMin() + tolerance:
        edges.append("south")
    if box.yMax() >= die.yMax() - tolerance:
        edges.append("north")
    if box.xMin() <= die.xMin() + tolerance:
        edges.append("west")
    if box.xMax() >= die.xMax() - tolerance:
        edges.append("east")
    return edges[0] if len(edges) == 1 else "inside"


def routing_level(layer):
    return layer.getRoutingLevel() if layer else 0


signal_ports = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
pins = {b.getName(): [box for pin in b.getBPins() for box in pin.getBoxes()] for b in signal_ports}
unpinned = sorted(name for name, boxes in pins.items() if not boxes)
if unpinned:
    miss(f"ports without a pin: {some(unpinned)}")
port_edge = {name: edge_of(rect(boxes[0])) for name, boxes in pins.items() if boxes}
port_x = {name: um(rect(boxes[0]).xCenter()) for name, boxes in pins.items() if boxes}
if "clk" not in port_edge:
    stop("the clock port clk has no pin")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
logic = [cell for cell in cells if cell.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")]
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
if unplaced:
    miss(f"instances not placed: {some(unplaced)}")


def facing(inst):
    boxes = [iterm.getBBox() for iterm in inst.getITerms()
             if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
    x = sum(box.xCenter() for box in boxes) / len(boxes)
    y = sum(box.yCenter() for box in boxes) / len(boxes)
    outline = rect(inst.getBBox())
    distance = {"west": x - outline.xMin(), "east": outline.xMax() - x,
                "south": y - outline.yMin(), "north": outline.yMax() - y}
    return min(distance, key=distance.get)


# macro keep-outs
halo = int(number(settings, {"rre_lane": "MACRO_HALO", "rre_top": "TOP_LANE_HALO"}[level]) * dbu)
for macro in macros:
    outline = rect(macro.getBBox())
    keepout = odb.Rect(outline.xMin() - halo, outline.yMin() - halo, outline.xMax() + halo, outline.yMax() + halo)
    if not encloses(core, outline):
        miss(f"macro {macro.getName()} lies outside the core")
    if any(overlap(row.getBBox(), keepout) for row in block.getRows()):
        miss(f"rows run into the {um(halo):.2f} um keep-out of {macro.getName()}")
    crowded = [cell.getName() for cell in cells if overlap(rect(cell.getBBox()), keepout)]
    if crowded:
        miss(f"cells in the keep-out of {macro.getName()}: {some(crowded)}")

# threshold voltages
slvt = [cell for cell in logic if "_ASAP7_75t_SL" in cell.getMaster().getName()]
slvt_share = len(slvt) / len(logic) if logic else 0.0
slvt_limit = number(settings, "SLVT_MAX_SHARE")
if slvt_limit > 0.25:
    miss(f"SLVT_MAX_SHARE is {slvt_limit}, above the target of 0.25")
if not logic:
    stop(f"{database_path} holds no logic cells")
if slvt_share > 0.25:
    miss(f"{len(slvt)} of {len(logic)} logic cells are SLVT, {slvt_share:.1%}, over 25%")

# routing layers
signal_top = {"rre_lane": 6, "rre_top": 7}[level]
supply_top = {"rre_lane": 6, "rre_top": 9}[level]
layer_setting = {"rre_lane": "MAX_ROUTING_LAYER", "rre_top": "TOP_MAX_ROUTING_LAYER"}[level]
stored_top = block.getMaxRoutingLayer()
if stored_top > 0:
    routing_top = stored_top
elif layer_setting in settings:
    routing_top = routing_level(database.getTech().findLayer(settings[layer_setting]))
else:
    stop(f"neither the database nor the flow's settings give the top routing layer ({layer_setting})")
if routing_top == 0 or routing_top > signal_top:
    miss(f"signal routing may reach routing level {routing_top}, above M{signal_top}")
for name, boxes in pins.items():
    high = [box.getTechLayer().getName() for box in boxes if routing_level(box.getTechLayer()) > signal_top]
    if high:
        miss(f"port {name} has a pin on {high[0]}, above M{signal_top}")
decoder = odb.dbWireDecoder()
highest_wire = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    decoder.begin(net.getWire())
    step = decoder.next()
    while step != odb.dbWireDecoder.END_DECODE:
        highest_wire = max(highest_wire, routing_level(decoder.getLayer()))
        if routing_level(decoder.getLayer()) > signal_top:
            miss(f"net {net.getName()} is routed on {decoder.getLayer().getName()}, above M{signal_top}")
            break
        step = decoder.next()
for net in block.getNets():
    layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
              if not box.isVia() and routing_level(box.getTechLayer()) > supply_top}
    if layers:
        miss(f"net {net.getName()} has straps on {' '.join(sorted(layers))}, above M{supply_top}")
    if net.getSigType() not in ("POWER", "GROUND") and net.getSWires():
        miss(f"signal net {net.getName()} has special wires")

# scan chains
flops = [cell for cell in cells if re.match(r"(DFF|SDF)", cell.getMaster().getName())]
scan_flops = {cell.getName() for cell in flops if cell.getMaster().getName().startswith("SDF")}
if level == "rre_lane":
    chains = parameters.get("LANE_CHAINS")
    own_chains = chains
else:
    chains = parameters.get("SCAN_CHAINS")
    own_chains = parameters.get("TOP_CHAINS")
if chains is None or own_chains is None:
    stop(f"{PACKAGE} does not give the chain counts")
scan_inputs = sorted((name for name in pins if re.fullmatch(r"scan_in\[\d+\]", name)),
                     key=lambda name: int(name[8:-1]))
scan_outputs = {name for name in pins if re.fullmatch(r"scan_out\[\d+\]", name)}
if len(scan_inputs) != chains or len(scan_outputs) != chains:
    miss(f"{len(scan_inputs)} scan inputs and {len(scan_outputs)} scan outputs, where the package sets {chains} chains")
if len(flops) > 1000 * own_chains:
    miss(f"{len(flops)} flip-flops don't fit in {own_chains} chains of at most 1,000")
if scan_flops and len(scan_flops) != len(flops):
    plain = [cell.getName() for cell in flops if cell.getName() not in scan_flops]
    miss(f"flip-flops without scan: {some(plain)}")


def links_from(net):
    links = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        links += [("end", bterm.getName()) for bterm in current.getBTerms() if bterm.getName() in scan_outputs]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                links.append(("flop", inst))
            elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
                links.append(("block", iterm))
            elif re.match(r"(BUF|INV|HB|DLL|DHL)", master) and pin in ("A", "D"):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
            elif re.fullmatch(r"scan_(in|out)_gate_\d+", inst.getName()) and pin == "A":
                # the top's scan port gates: data on A, the scan enable on B
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return links


# a chain is followed through buffers, inverters, lockup latches, the top's scan port gates
# and the lanes' own chains
def follow(scan_input):
    net = block.findBTerm(scan_input).getNet()
    members = []
    taken = 0
    while True:
        links = links_from(net)
        if not links:
            return ("unstitched" if not taken else f"breaks at net {net.getName() if net else 'none'}"), members
        if len(links) > 1:
            return f"forks at net {net.getName()}", members
        kind, item = links[0]
        taken += 1
        if kind == "end":
            return item, members
        if kind == "block":
            output = item.getInst().findITerm(item.getMTerm().getName().replace("scan_in", "scan_out"))
            net = output.getNet() if output else None
            continue
        if item.getName() in members:
            return f"loops at {item.getName()}", members
        members.append(item.getName())
        net = next((out.getNet() for out in item.getITerms() if out.isOutputSignal()), None)


traced = {scan_input: follow(scan_input) for scan_input in scan_inputs}
stitched = [name for name, (end, members) in traced.items() if end != "unstitched"]
if not stitched and scan_flops and highest_wire:
    # chains are stitched after placement, so a routed database must show them
    miss(f"the database is routed, but none of its {len(scan_inputs)} chains is stitched")
if stitched:
    ends = [end for end, members in traced.values() if end in scan_outputs]
    for scan_input, (end, members) in traced.items():
        if end not in scan_outputs:
            miss(f"the chain from {scan_input} {end if end != 'unstitched' else 'is not stitched'}")
        if len(members) > 1000:
            miss(f"the chain from {scan_input} holds {len(members)} flip-flops, over 1,000")
    if len(set(ends)) != len(ends):
        miss("two chains end on one scan output")
    chained = {member for end, members in traced.values() for member in members}
    if chained != scan_flops:
        miss(f"the chains hold {len(chained)} of {len(scan_flops)} scan flip-flops")

width = um(die.dx())
height = um(die.dy())
figures = [f"outline {width:.1f} x {height:.1f} um, {width / height:.2f}:1", f"{len(logic)} logic cells",
           f"SLVT {slvt_share:.1%}", f"{len(macros)} macros", f"{len(flops)} flip-flops",
           f"{len(stitched)} of {len(scan_inputs)} chains stitched",
           f"signal wiring up to M{highest_wire}" if highest_wire else "no signal wiring"]

if level == "rre_lane":

    # utilization, 53% in the floorplan, with 5 points for placement repair
    target = number(settings, "CORE_UTILIZATION")
    if abs(target - 0.53) > 1e-6:
        miss(f"CORE_UTILIZATION is {target}, where the target is 0.53")
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")
    utilization = used / core.area()
    figures.append(f"utilization {utilization:.1%}")
    if abs(utilization - 0.53) > 0.05:
        miss(f"utilization is {utilization:.1%}, outside 53% +- 5 points")

    # near-square outline
    if abs(width / height - 1) > 0.1:
        miss(f"the outline, {width:.1f} x {height:.1f} um, is more than 10% off square")

    # pins on the spine edge, which is south because the upper lanes stand unmirrored above the spine
    off_edge = sorted(name for name, edge in port_edge.items() if edge != "south")
    if off_edge:
        miss(f"ports off the spine edge: {some(off_edge)} ({off_edge[0]} is on the {port_edge[off_edge[0]]} edge)")
    offset = port_x["clk"] - um(die.xCenter())
    if abs(offset) > 2.0:
        miss(f"clk is {offset:+.1f} um from the centre of the spine edge, more than 2 um")

    # facing macro pairs, away from the spine
    if len(macros) != 6:
        miss(f"{len(macros)} macros are placed, where the lane has 6")
    banks = {}
    for macro in macros:
        address = macro.findITerm("addr_in[0]")
        net = address.getNet() if address else None
        banks.setdefault(net.getName() if net else macro.getName(), []).append(macro)
    for members in banks.values():
        if len(members) != 2:
            miss(f"{len(members)} macros share the address of {members[0].getName()}, where a bank has 2")
            continue
        west, east = sorted(members, key=lambda macro: macro.getBBox().xMin())
        if facing(west) != "east" or facing(east) != "west":
            miss(f"the pins of {west.getName()} and {east.getName()} don't face their shared channel")
        between = [m.getName() for m in macros if west.getBBox().xMax() <= m.getBBox().xMin() < east.getBBox().xMin()]
        if between:
            miss(f"{between[0]} stands between the pair {west.getName()} and {east.getName()}")
    near = sorted(m.getName() for m in macros if rect(m.getBBox()).yCenter() < core.yCenter())
    if near:
        miss(f"macros {' '.join(near)} stand in the half of the core next to the spine")

else:

    # outline about 2.2:1
    if abs(width / height - 2.2) > 0.2:
        miss(f"the outline, {width:.1f} x {height:.1f} um, has an aspect of {width / height:.2f}, not 2.2 +- 0.2")

    # lanes face the spine
    lanes = [m for m in macros if m.getMaster().getName() == "rre_lane"]
    if len(lanes) != parameters.get("LANES"):
        stop(f"{len(lanes)} lanes are placed, where the package sets LANES = {parameters.get('LANES')}")
    spine = sum(rect(lane.getBBox()).yCenter() for lane in lanes) / len(lanes)
    for lane in lanes:
        toward = "south" if rect(lane.getBBox()).yCenter() > spine else "north"
        if facing(lane) != toward:
            miss(f"lane {lane.getName()} has its ports on its {facing(lane)} edge, away from the spine")

    # lane columns, with the hub in the widest gap
    columns = []
    for lane in sorted(lanes, key=lambda lane: lane.getBBox().xMin()):
        outline = rect(lane.getBBox())
        if columns and outline.xMin() < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], outline.xMax())
        else:
            columns.append([outline.xMin(), outline.xMax()])
    if len(columns) < 2:
        stop("the lanes stand in one column, so there is no hub")
    gaps = [(columns[i + 1][0] - columns[i][1], i) for i in range(len(columns) - 1)]
    hub_gap, hub_index = max(gaps)
    hub = (um(columns[hub_index][1]), um(columns[hub_index + 1][0]))
    for gap, index in gaps:
        if index != hub_index and um(gap) > 12.0:
            miss(f"lane columns {index} and {index + 1} stand {um(gap):.1f} um apart, more than 12 um")
    west_column = um(columns[0][0])

    # port sides
    def hold_ports(pattern, edge, low, high, where):
        names = sorted(name for name in port_edge if re.fullmatch(pattern, name))
        if not names:
            miss(f"no port matches {pattern}")
        wrong = [name for name in names
                 if port_edge[name] != edge or not low <= port_x[name] <= high]
        if wrong:
            name = wrong[0]
            miss(f"ports not on the {edge} edge{where}: {some(wrong)} "
                 f"({name} is on the {port_edge[name]} edge at x = {port_x[name]:.1f} um)")

    everywhere = (0.0, width)
    hold_ports(r"ch\d_\w+(\[\d+\])?", "north", *hub, " over the hub")
    hold_ports(r"rbd\d_\w+(\[\d+\])?", "south", *hub, " under the hub")
    hold_ports(r"(req|prq|evt|rdc)_\w+(\[\d+\])?", "west", *everywhere, "")
    hold_ports(r"cst_\w+(\[\d+\])?", "south", 0.0, west_column, " under the west column")
    hold_ports(r"clk", "south", 0.0, west_column, " at the southwest corner")
    hold_ports(r"(scan_\w+|test_mode)(\[\d+\])?", "west", *everywhere, "")

print(f"check_targets: {level} in {database_path}: {', '.join(figures)}")
for message in misses:
    print(f"check_targets: miss: {message}")
if misses:
    sys.exit(1)
print("check_targets: every floorplan and scan target holds")
