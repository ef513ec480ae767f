import argparse
import os
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlists", nargs="+", required=True, help="the top's netlist, then the lane's")
parser.add_argument("--cells", required=True)
parser.add_argument("--ram", required=True)
parser.add_argument("--package", default="rtl/rre_pkg.sv")
parser.add_argument("--bench", default="scripts/sim/four_state_tb.sv")
parser.add_argument("--skip-reset", action="store_true", help="hold rst_n high throughout, which must fail")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
parser.add_argument("--out", required=True)
args = parser.parse_args()

start = time.time()
name = "four-state rre_top" + (" without reset" if args.skip_reset else "")


def finish(passed, detail):
    print(f"{name}: {'PASS' if passed else 'FAIL'} ({detail}), {time.time() - start:.0f} s")
    sys.exit(0 if passed else 1)


missing = [path for path in args.netlists + [args.cells, args.ram, args.package, args.bench] if not os.path.isfile(path)]
missing += [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
if missing:
    finish(False, "missing " + ", ".join(missing))
os.makedirs(args.out, exist_ok=True)

image = os.path.join(args.out, "four_state.vvp")
log_path = os.path.join(args.out, "simulation.log")
compile_command = ["iverilog", "-g2012", "-o", image, "-s", "four_state_tb",
                   args.package, args.bench, args.ram, args.cells] + args.netlists
run_command = ["vvp", "-n", image] + (["+skip_reset"] if args.skip_reset else [])
with open(log_path, "w") as log:
    try:
        for command in (compile_command, run_command):
            log.write(" ".join(command) + "\n")
            log.flush()
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode:
                finish(False, f"{command[0]} failed, see {log_path}")
    except subprocess.TimeoutExpired:
        finish(False, f"{command[0]} ran over {args.timeout} s, see {log_path}")

lines = [line.rstrip() for line in open(log_path) if line.startswith("four_state_tb:")]
verdict = [line for line in lines if line.startswith("four_state_tb: PASS") or line.startswith("four_state_tb: FAIL")]
if len(verdict) != 1:
    finish(False, f"no verdict in {log_path}")
detail = verdict[0].split(", ", 1)[1]
if not verdict[0].startswith("four_state_tb: PASS") and len(lines) > 1:
    detail += f"; {lines[0].split(': ', 1)[1]}"
finish(verdict[0].startswith("four_state_tb: PASS"), detail + f", see {log_path}")
