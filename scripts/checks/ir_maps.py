import argparse
import csv
import json
import math
import os
import subprocess
import sys
import tomllib

FLAT_LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
PIXEL_UM = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="folder of the lane and top solver results")
parser.add_argument("--maps", required=True, help="folder for the PNG maps")
parser.add_argument("--out", required=True)
parser.add_argument("--inputs", default="final", help="label of the inputs, for the record")
arguments = parser.parse_args()
misses = []


def stop(message):
    print(f"ir-maps: FAIL {message}")
    sys.exit(2)


def load_json(name):
    path = os.path.join(arguments.ir, name)
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    with open(path) as handle:
        return json.load(handle)


def share_pct(level):
    path = f"signoff/{level}.limits.toml"
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle).get("limits", {})
    if "ir_drop_pct" not in limits:
        stop(f"{path} gives no [limits] ir_drop_pct")
    return float(limits["ir_drop_pct"])


def read_voltages(name):
    path = os.path.join(arguments.ir, name)
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = [field.strip() for field in next(reader, [])]
        if header[:1] != ["Instance"] or header[-1:] != ["Voltage"] or "X location" not in header:
            stop(f"{path} has an unknown header: {header}")
        x_column = header.index("X location")
        y_column = header.index("Y location")
        for number, fields in enumerate(reader, 2):
            try:
                rows.append((fields[0], float(fields[x_column]), float(fields[y_column]), float(fields[-1])))
            except (ValueError, IndexError):
                stop(f"{path} line {number} does not parse: {','.join(fields)}")
    if not rows:
        stop(f"{path} holds no node")
    return rows


def drop(rail, voltage, supply):
    return supply - voltage if rail == "VDD" else voltage


def place(x, y, lane):
    width = lane["x_max"] - lane["x_min"]
    height = lane["y_max"] - lane["y_min"]
    mirror_x = lane["orient"] in ("MY", "R180")
    mirror_y = lane["orient"] in ("MX", "R180")
    if lane["orient"] not in ("R0", "MX", "MY", "R180"):
        stop(f"{lane['label']} has orientation {lane['orient']}, which the map does not handle")
    return (lane["x_min"] + (width - x if mirror_x else x), lane["y_min"] + (height - y if mirror_y else y))


def colour(fraction):
    if fraction is None:
        return (64, 64, 64)
    if fraction > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 0)), (0.67, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def fill_gaps(grid):
    filled = [row[:] for row in grid]
    for row, values in enumerate(grid):
        for column, value in enumerate(values):
            if value is not None:
                continue
            around = [grid[r][c] for r in range(max(0, row - 1), min(len(grid), row + 2))
                      for c in range(max(0, column - 1), min(len(values), column + 2)) if grid[r][c] is not None]
            if len(around) >= 3:
                filled[row][column] = max(around)
    return filled


def write_map(path, panels, limit):
    columns = max(len(panel[0]) for panel in panels)
    rows = max(len(panel) for panel in panels)
    gap = 4
    width = columns * len(panels) + gap * (len(panels) - 1)
    pixels = bytearray()
    for row in range(rows - 1, -1, -1):
        for index, panel in enumerate(panels):
            for column in range(columns):
                value = panel[row][column] if row < len(panel) and column < len(panel[row]) else None
                pixels += bytes(colour(None if value is None else value / limit))
            if index < len(panels) - 1:
                pixels += bytes((255, 255, 255)) * gap
    raw = path[:-4] + ".ppm"
    with open(raw, "wb") as handle:
        handle.write(f"P6 {width} {rows} 255\n".encode())
        handle.write(pixels)
    result = subprocess.run(["convert", raw, "-scale", "300%", path], capture_output=True, text=True)
    os.remove(raw)
    if result.returncode != 0 or not os.path.isfile(path):
        stop(f"convert did not write {path}: {result.stderr.strip()}")


lane_power = load_json("lane_power.json")
top_power = load_json("top_power.json")
scale = float(top_power["scale"])
if abs(float(lane_power["scale"]) - scale) > 1e-9:
    stop(f"the lane was analysed at {lane_power['scale']}x and the top at {scale}x")
supply = float(top_power["supply_v"])
lane_supply = float(lane_power["supply_v"])
lane_limit = share_pct("rre_lane") * scale
top_limit = share_pct("rre_top") * scale
flat_limit = FLAT_LIMIT_PCT

lanes = []
with open(os.path.join(arguments.ir, "lanes.csv")) as handle:
    for row in csv.DictReader(handle):
        lanes.append({"name": row["lane"], "label": row["lane"].replace("\\", ""), "orient": row["orient"],
                      **{key: float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max")}})
if not lanes:
    stop("the top's solver run found no lane")

# The lane's own drop, fed at its supply pins, is added at every node to the
# top's drop under that node. The top's nodes on a lane are the points where
# it draws the lane's current, and the nearest one stands for the node.
os.makedirs(arguments.maps, exist_ok=True)
result = {"inputs": arguments.inputs, "scale": scale, "supply_v": supply,
          "limits_pct": {"lane": lane_limit, "top": top_limit, "flat": flat_limit},
          "lane_power_mw": lane_power["power_mw"], "top_power_mw": top_power["top_power_mw"], "placements": {}}
top_cells = {}
for rail in RAILS:
    lane_nodes = read_voltages(f"lane_{rail}.csv")
    top_nodes = read_voltages(f"top_{rail}.csv")
    lane_names = {lane["name"] for lane in lanes}
    own = [drop(rail, node[3], supply) for node in top_nodes if node[0] not in lane_names]
    top_cells[rail] = max(own) / supply * 100 if own else 0.0
    lane_drops = [(x, y, drop(rail, voltage, lane_supply) / lane_supply * 100) for _, x, y, voltage in lane_nodes]
    lane_worst = max(value for _, _, value in lane_drops)
    result.setdefault("lane_own_pct", {})[rail] = lane_worst
    if lane_worst > lane_limit:
        misses.append(f"{rail}: the lane's own drop is {lane_worst:.3f}%, over its share of {lane_limit:.3f}%")
    for lane in lanes:
        points = [(x, y, drop(rail, voltage, supply) / supply * 100)
                  for name, x, y, voltage in top_nodes if name == lane["name"]]
        if not points:
            stop(f"the top's {rail} results hold no node of {lane['label']}")
        top_share = max(value for _, _, value in points)
        columns = math.ceil((lane["x_max"] - lane["x_min"]) / PIXEL_UM)
        rows = math.ceil((lane["y_max"] - lane["y_min"]) / PIXEL_UM)
        grid = [[None] * columns for _ in range(rows)]
        worst = (0.0, 0.0, 0.0)
        for x, y, lane_drop in lane_drops:
            top_x, top_y = place(x, y, lane)
            under = min(points, key=lambda point: (point[0] - top_x) ** 2 + (point[1] - top_y) ** 2)[2] \
                if len(points) > 1 else points[0][2]
            total = under + lane_drop
            if total > worst[0]:
                worst = (total, top_x, top_y)
            column = min(columns - 1, int((top_x - lane["x_min"]) / PIXEL_UM))
            row = min(rows - 1, int((top_y - lane["y_min"]) / PIXEL_UM))
            if grid[row][column] is None or total > grid[row][column]:
                grid[row][column] = total
        record = result["placements"].setdefault(lane["label"], {"orient": lane["orient"],
                                                                 "x_um": lane["x_min"], "y_um": lane["y_min"]})
        record[rail] = {"flat_pct": round(worst[0], 4), "top_share_pct": round(top_share, 4),
                        "worst_at_um": [round(worst[1], 1), round(worst[2], 1)]}
        record.setdefault("grids", []).append(fill_gaps(grid))
        if top_share > top_limit:
            misses.append(f"{lane['label']} {rail}: the top's drop at the lane is {top_share:.3f}%, "
                          f"over its share of {top_limit:.3f}%")
        if worst[0] > flat_limit:
            misses.append(f"{lane['label']} {rail}: flat drop {worst[0]:.3f}% at ({worst[1]:.1f}, {worst[2]:.1f}) um, "
                          f"over {flat_limit:.1f}%")
result["top_cells_pct"] = top_cells
for rail in RAILS:
    if top_cells[rail] > top_limit:
        misses.append(f"{rail}: the top's own cells drop {top_cells[rail]:.3f}%, over its share of {top_limit:.3f}%")

for name, record in result["placements"].items():
    safe = name.replace("[", "").replace("]", "").replace(".", "_")
    path = os.path.join(arguments.maps, f"{safe}.png")
    write_map(path, record.pop("grids"), flat_limit)
    record["map"] = path

result["misses"] = misses
result["pass"] = not misses
with open(arguments.out, "w") as handle:
    json.dump(result, handle, indent=1)

print(f"ir-maps: {len(lanes)} placements at {scale}x, limits {flat_limit:.1f}% flat, "
      f"{top_limit:.3f}% top, {lane_limit:.3f}% lane")
print(f"ir-maps: lane's own drop VDD {result['lane_own_pct']['VDD']:.3f}%, VSS {result['lane_own_pct']['VSS']:.3f}%; "
      f"top's own cells VDD {top_cells['VDD']:.3f}%, VSS {top_cells['VSS']:.3f}%")
for name, record in result["placements"].items():
    print(f"ir-maps: {name:16s} {record['orient']:4s} flat VDD {record['VDD']['flat_pct']:.3f}% "
          f"VSS {record['VSS']['flat_pct']:.3f}%, top share VDD {record['VDD']['top_share_pct']:.3f}% "
          f"VSS {record['VSS']['top_share_pct']:.3f}%, map {record['map']}")
for message in misses:
    print(f"ir-maps: miss: {message}")
print(f"ir-maps: {'PASS' if not misses else 'FAIL'} on {arguments.inputs} inputs")
sys.exit(1 if misses else 0)
