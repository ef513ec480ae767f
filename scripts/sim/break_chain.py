import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# cut the chain at its middle flop, whose scan input is tied low instead
modules = netlist.parse([args.netlist])
trace = netlist.trace(modules, args.level, f"scan_in[{args.chain}]")
if trace["error"] or not trace["flops"]:
    sys.exit(f"break_chain: chain {args.chain} cannot be traced: {trace['error']}")
level, flop = trace["flops"][len(trace["flops"]) // 2]
if level != args.level:
    sys.exit(f"break_chain: the middle flop of chain {args.chain} is not in {args.level}")

text = open(args.netlist).read()
master = modules[args.level].instances[flop][0]
name = re.escape("\\" + flop + " ") if re.search(r"[^\w]", flop) else re.escape(flop) + r"\s"
found = re.search(rf"{re.escape(master)}\s+{name}\s*\(.*?\);", text, re.S)
if found is None:
    sys.exit(f"break_chain: instance {flop} not found in {args.netlist}")
statement, count = re.subn(r"\.SI\((?:[^()]|\([^()]*\))*\)", ".SI(1'b0)", found[0])
if count != 1:
    sys.exit(f"break_chain: {flop} has {count} SI pins")
with open(args.out, "w") as handle:
    handle.write(text[:found.start()] + statement + text[found.end():])
print(f"break_chain: chain {args.chain} of {args.level} cut at {flop}, "
      f"stage {len(trace['flops']) // 2 + 1} of {len(trace['flops'])}")
