import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from scan_stitch import add_buffer, buffer_enable, centre, order_strip, output_net, port_location, release_tie, \
    scan_flops

level_dir = os.environ["LEVEL_DIR"]
reports = f"{level_dir}/reports"

tech = Tech()
design = Design(tech)


def tcl(command):
    # evalTclString returns an error message as if it were a result
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        raise SystemExit(f"scan: {command.split()[0]}: {design.evalTclString('set message')}")


tcl("source flow/top/common.tcl")
tcl("read_top_corners SS")
design.readDb(f"{level_dir}/3_place.odb")
block = design.getBlock()
db = block.getDataBase()

with open("rtl/rre_pkg.sv") as handle:
    package = dict(re.findall(r"parameter int (\w+) = (\d+);", handle.read()))
top_chains = int(package["TOP_CHAINS"])
lane_chains = int(package["LANE_CHAINS"])
max_length = int(os.environ["SCAN_MAX_LENGTH"])
avoid = re.compile(os.environ["SCAN_SYNC_FIRST_STAGE"])


def name_of(inst):
    return inst.getName().replace("\\", "")


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def forward(net):
    """Sinks of a net, seen through buffers."""
    sinks = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if is_buffer(iterm.getInst()):
            outputs = [pin.getNet() for pin in iterm.getInst().getITerms() if pin.isOutputSignal()]
            sinks += [sink for output in outputs if output is not None for sink in forward(output)]
        else:
            sinks.append(iterm)
    return sinks + list(net.getBTerms())


def backward(net):
    """The driver of a net, seen through buffers."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            if is_buffer(iterm.getInst()):
                return backward(next(pin for pin in iterm.getInst().getITerms() if pin.isInputSignal()).getNet())
            return iterm
    return next(iter(net.getBTerms()), None)


# The RTL takes each lane's chains straight to their own top ports, so the
# netlist is only checked here.
lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "rre_lane"),
               key=lambda inst: int(re.search(r"\d+", inst.getName())[0]))
faults = []
for number, lane in enumerate(lanes):
    for chain in range(lane_chains):
        port = top_chains + number * lane_chains + chain
        scan_in = lane.findITerm(f"scan_in[{chain}]")
        scan_out = lane.findITerm(f"scan_out[{chain}]")
        driver = backward(scan_in.getNet()) if scan_in.getNet() else None
        sinks = forward(scan_out.getNet()) if scan_out.getNet() else []
        if not isinstance(driver, odb.dbBTerm) or driver.getName() != f"scan_in[{port}]":
            faults.append(f"{name_of(lane)}/scan_in[{chain}] is not driven from scan_in[{port}]")
        if [sink.getName() for sink in sinks if isinstance(sink, odb.dbBTerm)] != [f"scan_out[{port}]"]:
            faults.append(f"{name_of(lane)}/scan_out[{chain}] does not reach scan_out[{port}] alone")
if faults:
    raise SystemExit("scan: " + "; ".join(faults[:8]))
print(f"scan: {len(lanes) * lane_chains} lane chains reach their own ports")

# Each chain starts and ends on the flop nearest its port, so the port wires
# stay short in mission mode, where they are timed at half the period. The
# flops in between are a strip of the die, and the two long hops to and from
# the strip are flop to flop.
flops = scan_flops(block)
if len(flops) > top_chains * max_length:
    raise SystemExit(f"scan: {len(flops)} scan flops do not fit {top_chains} chains of {max_length}")
row_height = min(row.getSite().getHeight() for row in block.getRows())


def distance(inst, point):
    x, y = centre(inst)
    return abs(x - point[0]) + abs(y - point[1])


by_west = sorted(flops, key=lambda inst: (centre(inst)[0], inst.getName()))
candidates = by_west[:8 * top_chains]
ends = []
taken = set()
for index in range(top_chains):
    pair = []
    for port, allow_sync in ((f"scan_in[{index}]", True), (f"scan_out[{index}]", False)):
        point = port_location(block.findBTerm(port))
        choice = min((inst for inst in candidates if inst.getId() not in taken
                      and (allow_sync or not avoid.search(name_of(inst)))),
                     key=lambda inst: (distance(inst, point), inst.getName()))
        taken.add(choice.getId())
        pair.append(choice)
    ends.append(pair)

rest = [inst for inst in by_west if inst.getId() not in taken]
bounds = [round(i * len(rest) / top_chains) for i in range(top_chains + 1)]
chains = [[ends[i][0]] + order_strip(rest[bounds[i]:bounds[i + 1]], row_height) + [ends[i][1]]
          for i in range(top_chains)]
if max(map(len, chains)) > max_length:
    raise SystemExit(f"scan: a chain of {max(map(len, chains))} flops is over {max_length}")

# SI: drop the tie, take the previous flop's QN
buffer_master = db.findMaster(os.environ["SYNTH_BUFFER"].split()[0])
released = set()
for index, chain in enumerate(chains):
    for position, flop in enumerate(chain):
        pin = flop.findITerm("SI")
        if pin.getNet() is not None:
            released.add(pin.getNet().getName())
        pin.disconnect()
        if position > 0:
            pin.connect(output_net(block, chain[position - 1]))

    port_in = block.findBTerm(f"scan_in[{index}]")
    input_net = port_in.getNet()
    if input_net is None:
        input_net = odb.dbNet_create(block, port_in.getName())
        port_in.connect(input_net)
    first_net = odb.dbNet_create(block, f"scan_input_{index}")
    add_buffer(block, buffer_master, f"scan_input_buffer_{index}", port_location(port_in), input_net, first_net)
    chain[0].findITerm("SI").connect(first_net)

    port_out = block.findBTerm(f"scan_out[{index}]")
    if port_out.getNet() is not None:
        released.add(port_out.getNet().getName())
    port_out.disconnect()
    out_net = odb.dbNet_create(block, f"scan_output_{index}")
    port_out.connect(out_net)
    add_buffer(block, buffer_master, f"scan_output_buffer_{index}", port_location(port_out),
               output_net(block, chain[-1]), out_net)

ties = sum(release_tie(block, block.findNet(name)) for name in sorted(released))

# Every scan port passes an AND gate with scan_en beside its port buffer. In
# mission mode scan_en is 0, so the chain ends hold still: no scan port
# toggles, and no lane chain's 300 to 600 um hop to the west edge is timed
# against the mission clock (sign-off's func mode holds scan_en at 0 and the
# gates' outputs are constant). In shift the gates pass the chains.
gate_master = db.findMaster(os.environ["SCAN_PORT_GATE"])
enable_net = block.findBTerm(os.environ["SCAN_ENABLE_PORT"]).getNet()


def port_buffer(net, direction):
    pins = [pin for pin in net.getITerms()
            if (pin.isInputSignal() if direction == "input" else pin.isOutputSignal())]
    if len(pins) != 1 or not is_buffer(pins[0].getInst()):
        raise SystemExit(f"scan: {net.getName()} has no single port buffer")
    return pins[0].getInst()


def add_gate(name, inst, data_net, gated_net):
    gate = odb.dbInst_create(block, gate_master, name)
    gate.setLocation(*inst.getLocation())
    gate.setPlacementStatus("PLACED")
    gate.findITerm("A").connect(data_net)
    gate.findITerm("B").connect(enable_net)
    gate.findITerm("Y").connect(gated_net)


gates = 0
for index in range(top_chains + len(lanes) * lane_chains):
    # input: after the port's buffer, ahead of all its loads
    buffer = port_buffer(block.findBTerm(f"scan_in[{index}]").getNet(), "input")
    data_net = next(pin.getNet() for pin in buffer.getITerms() if pin.isOutputSignal())
    gated_net = odb.dbNet_create(block, f"scan_in_gated_{index}")
    for pin in [pin for pin in data_net.getITerms() if pin.isInputSignal()]:
        pin.disconnect()
        pin.connect(gated_net)
    add_gate(f"scan_in_gate_{index}", buffer, data_net, gated_net)
    # output: ahead of the port's buffer
    buffer = port_buffer(block.findBTerm(f"scan_out[{index}]").getNet(), "output")
    pin = next(pin for pin in buffer.getITerms() if pin.isInputSignal())
    data_net = pin.getNet()
    gated_net = odb.dbNet_create(block, f"scan_out_gated_{index}")
    pin.disconnect()
    pin.connect(gated_net)
    add_gate(f"scan_out_gate_{index}", buffer, data_net, gated_net)
    gates += 2
print(f"scan: {gates} scan port gates")

enables = buffer_enable(block, os.environ["SCAN_ENABLE_PORT"], buffer_master)
test_loads = buffer_enable(block, "test_mode", buffer_master)
print(f"scan: {len(chains)} top chains, {sum(map(len, chains))} flops, {ties} tie cells removed, "
      f"{enables} enable loads and {test_loads} test_mode loads buffered")

lengths = [len(chain) for chain in chains]
with open(f"{reports}/scan_chains.txt", "w") as handle:
    handle.write(f"{'chain':>5} {'length':>6}  {'first flop':<48} last flop\n")
    for index, chain in enumerate(chains):
        handle.write(f"{index:>5} {len(chain):>6}  {name_of(chain[0]):<48} {name_of(chain[-1])}\n")
    for number, lane in enumerate(lanes):
        first = top_chains + number * lane_chains
        handle.write(f"{name_of(lane)}: chains {first} to {first + lane_chains - 1}, its own scan ports\n")
with open(f"{reports}/scan_chains.json", "w") as handle:
    json.dump({f"scan_in[{index}]": [name_of(inst) for inst in chain] for index, chain in enumerate(chains)},
              handle, indent=1)

# enable tree, port wires, repair and legal placement
tcl(f"set ::chain_lengths {{{' '.join(map(str, lengths))}}}")
tcl("source flow/top/scan_repair.tcl")
design.writeDb(f"{level_dir}/3_scan.odb")
