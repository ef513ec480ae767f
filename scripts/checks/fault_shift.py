"""Judges a fault run of the flat timing check against the run on the good inputs.

The check itself fails on the faulty inputs when the faulty lane misses; where
the good inputs miss at that lane too, that alone does not show the fault. This
script passes only when the faulty lane's figure lies at least --margin ps
below the good run's figure for the same lane, session and kind, and fails on
a missing file, session, lane or figure.
"""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--good", required=True, help="flat_timing.json of the good inputs")
parser.add_argument("--fault", required=True, help="flat_timing.json of the faulty inputs")
parser.add_argument("--session", required=True)
parser.add_argument("--lane", required=True)
parser.add_argument("--figure", required=True, choices=["setup_ps", "hold_ps"])
parser.add_argument("--margin", type=float, required=True, help="ps the fault must cost at least")
arguments = parser.parse_args()


def figure(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        return float(report["sessions"][arguments.session]["lane_endpoints"][arguments.lane][arguments.figure])
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"fault-shift: FAIL no {arguments.session} {arguments.lane} {arguments.figure} in {path}: {error!r}")


good = figure(arguments.good)
fault = figure(arguments.fault)
shift = good - fault
line = (f"{arguments.session} {arguments.lane} {arguments.figure}: good {good:.1f} ps, "
        f"faulty {fault:.1f} ps, {shift:.1f} ps worse")
if shift < arguments.margin:
    print(f"fault-shift: FAIL {line}, under the {arguments.margin:.1f} ps that the fault must cost")
    sys.exit(1)
print(f"fault-shift: PASS {line}")
