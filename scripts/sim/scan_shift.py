import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["rre_lane", "rre_top"])
parser.add_argument("--netlists", nargs="+", required=True, help="the level's netlist first, then any lower level's")
parser.add_argument("--report", action="append", default=[], metavar="MODULE=PATH",
                    help="a level's scan chain report from the stitcher")
parser.add_argument("--cells", required=True)
parser.add_argument("--ram", required=True)
parser.add_argument("--package", default="rtl/rre_pkg.sv")
parser.add_argument("--bench", default="scripts/sim/scan_shift_tb.sv")
parser.add_argument("--max-length", type=int, default=1000)
parser.add_argument("--window", type=int, default=64, help="cycles compared after a chain fills")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
parser.add_argument("--out", required=True)
args = parser.parse_args()

start = time.time()
name = f"scan-shift {args.level}"


def finish(problems, detail=""):
    count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
    verdict = "PASS" if not problems else f"FAIL ({count}, first: {problems[0]})"
    print(f"{name}: {verdict}{detail}, {time.time() - start:.0f} s")
    sys.exit(0 if not problems else 1)


# inputs and tools
missing = [path for path in args.netlists + [args.cells, args.ram, args.package, args.bench] if not os.path.isfile(path)]
missing += [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
if missing:
    finish([f"missing {item}" for item in missing])
os.makedirs(args.out, exist_ok=True)

package = open(args.package).read()
sizes = {key: int(value) for key, value in re.findall(r"parameter int (\w+) = (\d+);", package)}
sizes["SCAN_CHAINS"] = sizes["TOP_CHAINS"] + sizes["LANES"] * sizes["LANE_CHAINS"]
expected_chains = sizes["LANE_CHAINS"] if args.level == "rre_lane" else sizes["SCAN_CHAINS"]

# chains as the netlist connects them
modules = netlist.parse(args.netlists)
if args.level not in modules:
    finish([f"no module {args.level} in {args.netlists[0]}"])
top = modules[args.level]
chains = len([bit for bit, kind in top.port_bits.items() if kind == "input" and bit.startswith("scan_in[")])
problems = []
if chains != expected_chains:
    problems.append(f"{chains} scan inputs, the package gives {expected_chains}")

cache = {}
traced = [netlist.trace(modules, args.level, f"scan_in[{c}]", cache=cache) for c in range(chains)]

# The stitcher's reports give each chain's length and end flops, and the top's names the lane
# chains that pass to its own ports. A line of any other form fails the check.
CHAIN_ROW = re.compile(r"\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
LANE_ROW = re.compile(r"(\S+): chains (\d+) to (\d+), its own scan ports\s*$")
reports = {}
lane_rows = {}
for item in args.report:
    module, path = item.split("=", 1)
    if not os.path.isfile(path):
        problems.append(f"missing report {path}")
        continue
    reports[module] = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split()[:2] != ["chain", "length"]:
        problems.append(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        row, lane = CHAIN_ROW.match(line), LANE_ROW.match(line)
        if row:
            reports[module][int(row[1])] = (int(row[2]), row[3], row[4])
        elif lane and module == args.level:
            for c in range(int(lane[2]), int(lane[3]) + 1):
                lane_rows[c] = (lane[1], c - int(lane[2]))
        elif line.strip():
            problems.append(f"{path} line {number} not understood: {line.strip()}")
    if not reports[module]:
        problems.append(f"{path} lists no chain")
if args.level in reports and set(reports[args.level]) | set(lane_rows) != set(range(chains)):
    problems.append(f"the report of {args.level} does not list its {chains} chains exactly once")


def report_notes(c, trace):
    """Differences between a traced chain and the reports' rows for it."""
    notes = []
    for module, start_bit, count in trace["segments"]:
        index = int(re.search(r"\[(\d+)\]", start_bit)[1])
        if module not in reports:
            notes.append(f"no stitcher report for {module}")
            continue
        if module == args.level and c in lane_rows:
            if count:
                notes.append(f"{module} puts {count} of its own flops on a lane chain")
            continue
        if index not in reports[module]:
            notes.append(f"{module} holds {count} flops of it, its report has no chain {index}")
            continue
        length, first, last = reports[module][index]
        own = [flop if module == args.level else flop.split("/", 1)[1]
               for level, flop in trace["flops"] if level == module]
        if length != count:
            notes.append(f"{module} holds {count} flops of it, its report says {length}")
        elif own and (own[0], own[-1]) != (first, last):
            notes.append(f"{module} runs from {own[0]} to {own[-1]}, its report from {first} to {last}")
    if c in lane_rows:
        lane, index = lane_rows[c]
        starts = [(module, start_bit) for module, start_bit, count in trace["segments"][1:]]
        others = [flop for level, flop in trace["flops"] if not flop.startswith(lane + "/")]
        if starts != [("rre_lane", f"scan_in[{index}]")] or others:
            notes.append(f"does not pass through chain {index} of {lane} alone")
    elif args.level == "rre_top" and c >= sizes["TOP_CHAINS"]:
        notes.append("the top's report names no lane for it")
    return notes


# shift
lengths = [len(trace["flops"]) for trace in traced]
report_lengths = [row[0] for rows in reports.values() for row in rows.values()]
cycles = max(lengths + report_lengths + [1]) + args.window
samples = os.path.join(args.out, "samples.txt")
image = os.path.join(args.out, "scan_shift.vvp")
compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
                   f"-Pscan_shift_tb.LANE_ALONE={int(args.level == 'rre_lane')}", f"-Pscan_shift_tb.CHAINS={chains}",
                   f"-Pscan_shift_tb.CYCLES={cycles}", args.package, args.bench, args.ram, args.cells] + args.netlists
run_command = ["vvp", "-n", image, f"+samples={samples}"]
if os.path.exists(samples):
    os.remove(samples)
with open(os.path.join(args.out, "simulation.log"), "w") as log:
    try:
        for command in (compile_command, run_command):
            log.write(" ".join(command) + "\n")
            log.flush()
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode:
                finish(problems + [f"{command[0]} failed, see {args.out}/simulation.log"])
    except subprocess.TimeoutExpired:
        finish(problems + [f"{command[0]} ran over {args.timeout} s, see {args.out}/simulation.log"])
if not os.path.isfile(samples):
    finish(problems + [f"the simulation wrote no samples, see {args.out}/simulation.log"])

rows = [line.split() for line in open(samples)]
if len(rows) != cycles:
    finish(problems + [f"{len(rows)} samples of {cycles}"])
inverse = str.maketrans("01", "10")

# A chain of L stages shows the bit applied before edge t after edge t + L - 1, inverted when
# its stages invert an odd number of times. Every latency and polarity is tried.
table = []
for c in range(chains):
    bits_in = "".join(row[1][chains - 1 - c] for row in rows).lower()
    bits_out = "".join(row[2][chains - 1 - c] for row in rows).lower()
    matches = []
    for latency in range(1, cycles - args.window + 1):
        seen = bits_out[latency - 1:]
        if seen == bits_in[:cycles - latency + 1]:
            matches.append((latency, 0))
        if seen == bits_in[:cycles - latency + 1].translate(inverse):
            matches.append((latency, 1))

    trace = traced[c]
    parity = trace["inversions"] % 2
    notes = []
    if trace["error"]:
        notes.append(trace["error"])
    if len(matches) != 1:
        notes.append(f"{len(matches)} latencies match at scan_out[{c}], not one")
    measured, polarity = matches[0] if len(matches) == 1 else (None, None)
    if measured is not None and not trace["error"]:
        if measured != lengths[c]:
            notes.append(f"shifts through {measured} stages, the netlist has {lengths[c]} flops")
        if polarity != parity:
            notes.append(f"polarity {polarity}, the netlist inverts {trace['inversions']} times")
    if measured is not None and measured > args.max_length:
        notes.append(f"{measured} flops, over {args.max_length}")
    if trace["end"] not in (None, f"scan_out[{c}]"):
        notes.append(f"ends at {trace['end']}")
    notes += report_notes(c, trace)
    table.append((c, measured, polarity, trace["end"], "; ".join(notes) or "ok"))
    problems += [f"chain {c}: {note}" for note in notes]

with open(os.path.join(args.out, "chains.txt"), "w") as handle:
    handle.write(f"{'chain':>5} {'length':>6} {'inverts':>7}  {'end':<14} result\n")
    for c, measured, polarity, end, result in table:
        handle.write(f"{c:>5} {str(measured):>6} {str(polarity):>7}  {str(end):<14} {result}\n")
measured = [row[1] for row in table if row[1] is not None]
span = f"{min(measured)} to {max(measured)}" if measured else "none"
passing = sum(1 for row in table if row[4] == "ok")
finish(problems, f", {passing} of {chains} chains pass, lengths {span}, {cycles} cycles, see {args.out}/chains.txt")
