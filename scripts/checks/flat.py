import argparse
import json
import os
import re
import sys

INSERTION_PS = 595.0
SKEW_PS = 100.0

parser = argparse.ArgumentParser()
parser.add_argument("check", choices=["timing", "clock"])
parser.add_argument("--sessions", required=True, help="folder of the flat sessions' figures")
parser.add_argument("--names", nargs="+", required=True, help="sessions, such as SS_func")
parser.add_argument("--out", required=True)
parser.add_argument("--inputs", default="final", help="label of the inputs, for the record")
arguments = parser.parse_args()
label = f"flat-{arguments.check}"
misses = []


def stop(message):
    print(f"{label}: FAIL {message}")
    sys.exit(2)


def lanes_in_package():
    with open("rtl/rre_pkg.sv") as handle:
        found = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if not found:
        stop("rtl/rre_pkg.sv does not give LANES")
    return int(found.group(1))


def figure(session, key):
    value = session
    for part in key.split("."):
        if not isinstance(value, dict) or part not in value:
            stop(f"{session.get('name', '?')} has no figure {key}")
        value = value[part]
    return value


lanes = lanes_in_package()
sessions = {}
for name in arguments.names:
    path = os.path.join(arguments.sessions, f"{name}.json")
    if not os.path.isfile(path):
        stop(f"session {name} wrote no figures ({path} is missing)")
    try:
        with open(path) as handle:
            session = json.load(handle)
    except json.JSONDecodeError as error:
        stop(f"{path} does not parse: {error}")
    session["name"] = name
    sessions[name] = session
    if len(figure(session, "lanes")) != lanes:
        misses.append(f"{name}: {len(session['lanes'])} lane copies linked, where the package sets LANES = {lanes}")
    if figure(session, "unannotated_drivers") > 0:
        misses.append(f"{name}: {session['unannotated_drivers']} loaded drivers without parasitics, "
                      f"such as {session['unannotated_example']}")

result = {"inputs": arguments.inputs, "sessions": {}}

if arguments.check == "timing":
    for name, session in sessions.items():
        corner = figure(session, "corner")
        judged = {"SS": "setup", "FF": "hold"}.get(corner)
        if judged is None:
            stop(f"{name} is at corner {corner}, where setup is judged at SS and hold at FF")
        record = {key: figure(session, key) for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")}
        record["boundary"] = figure(session, "boundary")
        record["lane_endpoints"] = figure(session, "lane_endpoints")
        record["judged"] = judged
        result["sessions"][name] = record
        worst = record[f"{judged}_wns_ps"]
        if worst < 0:
            crossing = min(value for key, value in record["boundary"].items() if key.endswith(judged + "_ps"))
            misses.append(f"{name}: {judged} {worst:.1f} ps, total {record[judged + '_tns_ps']:.1f} ps, "
                          f"worst across the lane boundary {crossing:.1f} ps")
        for lane, slacks in record["lane_endpoints"].items():
            if slacks[f"{judged}_ps"] < 0:
                misses.append(f"{name}: {lane} {judged} {slacks[judged + '_ps']:.1f} ps at its own endpoints")
    for name, record in result["sessions"].items():
        print(f"{label}: {name} setup {record['setup_wns_ps']:.1f} ps (total {record['setup_tns_ps']:.1f}), "
              f"hold {record['hold_wns_ps']:.1f} ps (total {record['hold_tns_ps']:.1f})")
        for lane, slacks in record["lane_endpoints"].items():
            print(f"{label}: {name} {lane} endpoints: setup {slacks['setup_ps']:.1f} ps, hold {slacks['hold_ps']:.1f} ps")
    summary = ", ".join(f"{name} {record['judged']} {record[record['judged'] + '_wns_ps']:.1f} ps"
                        for name, record in result["sessions"].items())

else:
    for name, session in sessions.items():
        if figure(session, "mode") != "func":
            stop(f"{name} is in mode {session['mode']}, where the clock is judged in func")
        groups = figure(session, "clock")
        if "top" not in groups:
            stop(f"{name} found no clock pin of the top's registers")
        for lane in session["lanes"]:
            if lane not in groups:
                stop(f"{name} found no clock pin of the registers of {lane}")
            if groups.get(f"{lane} memories", {}).get("count") != 6:
                misses.append(f"{name}: {groups.get(f'{lane} memories', {}).get('count', 0)} memory clock pins "
                              f"in {lane}, where a lane has 6")
        if figure(session, "clock_pins_without_arrival") > 0:
            misses.append(f"{name}: {session['clock_pins_without_arrival']} register clock pins get no clock")
        latest = max(group["max_ps"] for group in groups.values())
        earliest = min(group["min_ps"] for group in groups.values())
        late_group = max(groups, key=lambda key: groups[key]["max_ps"])
        early_group = min(groups, key=lambda key: groups[key]["min_ps"])
        pins = figure(session, "lane_clock_pin_ps")
        result["sessions"][name] = {"insertion_ps": latest, "skew_ps": latest - earliest,
                                    "registers": sum(group["count"] for group in groups.values()),
                                    "groups": groups, "lane_clock_pin_ps": pins}
        if latest > INSERTION_PS:
            misses.append(f"{name}: insertion {latest:.1f} ps at {late_group}, over {INSERTION_PS:.0f} ps")
        if latest - earliest > SKEW_PS:
            misses.append(f"{name}: skew {latest - earliest:.1f} ps, from {early_group} ({earliest:.1f} ps) "
                          f"to {late_group} ({latest:.1f} ps), over {SKEW_PS:.0f} ps")
        result["sessions"][name]["lane_clock_pin_spread_ps"] = max(pins.values()) - min(pins.values())
    for name, record in result["sessions"].items():
        for group, figures in record["groups"].items():
            print(f"{label}: {name} {group}: {figures['count']} clock pins, {figures['min_ps']:.1f} to "
                  f"{figures['max_ps']:.1f} ps")
    summary = ", ".join(f"{name} insertion {record['insertion_ps']:.1f} ps, skew {record['skew_ps']:.1f} ps"
                        for name, record in result["sessions"].items())

result["misses"] = misses
result["pass"] = not misses
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as handle:
    json.dump(result, handle, indent=1)
for message in misses:
    print(f"{label}: miss: {message}")
print(f"{label}: {'PASS' if not misses else 'FAIL'} on {arguments.inputs} inputs: {summary}")
sys.exit(1 if misses else 0)
