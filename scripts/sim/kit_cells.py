import argparse
import glob
import os
import re
import sys

THRESHOLDS = ("R", "L", "SL")

parser = argparse.ArgumentParser()
parser.add_argument("--models", required=True, help="the kit's stdcell Verilog folder (RVT only)")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--clock-to-output", default="0.02", help="ns")
parser.add_argument("--out", required=True)
args = parser.parse_args()

sources = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v")))
if not sources:
    sys.exit(f"kit_cells: no cell models under {args.models}")
text = "".join(open(path).read() + "\n" for path in sources)

# The timing sections go, and each delayed_X wire that their checks drove becomes a copy of X.
# Flop and latch outputs get a small delay. With zero-delay cells a flop whose clock passes
# more tree buffers would otherwise sample data that another flop launched on the same edge.
def rework(match):
    body = match[0]
    delayed = re.findall(r"\bdelayed_(\w+)\b", body.split("specify")[0])
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in sorted(set(delayed)) if "__bar" not in name)
    if "// Timing" not in body:
        sys.exit(f"kit_cells: no timing section in {body.split('(')[0]}")
    body = body.split("// Timing")[0].rstrip() + "\n\n" + assigns + "endmodule"
    if re.match(r"module (DFF|SDF|DHL|DLL)", body):
        body = re.sub(r"\bbuf \((QN?),", rf"buf #{args.clock_to_output} (\1,", body)
    return body

text = re.sub(r"module \w+ \(.*?endmodule", rework, text, flags=re.S)

# physical-only cells: taps, fillers and decaps have supply pins alone
empty = set()
for path in args.lefs:
    name, signal = None, False
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name, signal = words[1], False
        elif words[:1] == ["USE"] and name and words[1] not in ("POWER", "GROUND"):
            signal = True
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            if not signal:
                empty.add(re.sub(r"_ASAP7_75t_\w+$", "", name))
            name = None
if not empty:
    sys.exit("kit_cells: no physical-only cells found in the LEFs")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    for threshold in THRESHOLDS:
        handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
        for base in sorted(empty):
            handle.write(f"module {base}_ASAP7_75t_{threshold} ();\nendmodule\n")
print(f"kit_cells: {len(sources)} model files, {len(empty)} physical-only cells, thresholds {' '.join(THRESHOLDS)}")
