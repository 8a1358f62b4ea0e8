# ============================================================================
# ir_table.py
# Static drop table of the tile instances and the top
# ============================================================================
import csv
import json
import os
import re
import sys
import textwrap

NETS = ("VDD", "VSS")
TILES = [f"u_tile{tile}" for tile in range(8)]


def fail(message):
    print(f"FAIL ir_table: {message}")
    print("ir_table: FAIL")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


def number(name):
    try:
        return float(setting(name))
    except ValueError:
        fail(f"{name} is not a number")


top_dir = setting("TOP_SIGNOFF")
tile_dir = setting("TILE_SIGNOFF")
top_def = setting("TOP_DEF")
table_path = setting("IR_TABLE")
run = setting("IR_RUN")
limit = number("IR_LIMIT")
scale = number("IR_POWER_SCALE")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path} ({error})")


def read_figures(level_dir):
    path = os.path.join(level_dir, "report.json")
    try:
        return json.loads(read_text(path))["figures"]
    except (KeyError, TypeError, ValueError) as error:
        fail(f"no figures in {path} ({error})")


def figure(figures, name, path):
    try:
        return float(figures[name])
    except (KeyError, TypeError, ValueError):
        fail(f"no {name} in {path}")


# The analysis states its supply in the log of the power net.
def read_supply(level_dir):
    path = os.path.join(level_dir, "ir", "VDD.log")
    found = re.search(r"^Supply voltage\s*:\s*([-+.\deE]+)\s*V\s*$", read_text(path), re.M)
    if not found:
        fail(f"no supply voltage in {path}")
    return float(found[1])


# Worst node of each instance that keep() accepts, and of all the others.
# Drop is in mV, a fall below the supply on VDD and a rise above 0 on VSS.
def read_voltages(level_dir, net, supply, keep):
    path = os.path.join(level_dir, "ir", f"{net}.voltage.csv")
    fields = ("Instance", "X location", "Y location", "Voltage")
    worst = {}
    rest = None
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, [])
            if any(name not in header for name in fields):
                fail(f"{path} has no columns {', '.join(fields)}")
            columns = [header.index(name) for name in fields]
            for row in reader:
                try:
                    instance, x, y, volts = (row[column] for column in columns)
                    node = (1000 * (supply - float(volts) if net == "VDD" else float(volts)),
                            instance.replace("\\", ""), float(x), float(y))
                except (IndexError, ValueError):
                    fail(f"{path} line {reader.line_num}: cannot read '{','.join(row)}'")
                if keep(node[1]):
                    worst[node[1]] = max(node, worst.get(node[1], node))
                elif rest is None or node > rest:
                    rest = node
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    if rest is None and not worst:
        fail(f"{path} holds no node")
    return worst, rest


# Origin and orientation of each tile instance, from the DEF's components.
def read_placements(path):
    placements = {}
    units = None
    pattern = re.compile(r"^\s*-\s+(u_tile[0-7])\s+cds_tile\b.*?\+\s+(?:FIXED|PLACED)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    try:
        with open(path) as stream:
            for line in stream:
                if units is None:
                    found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                    units = int(found[1]) if found else None
                found = pattern.match(line)
                if found:
                    placements[found[1]] = (int(found[2]), int(found[3]), found[4])
                if line.startswith("END COMPONENTS"):
                    break
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    if units is None:
        fail(f"{path} states no UNITS DISTANCE MICRONS")
    missing = [name for name in TILES if name not in placements]
    if missing:
        fail(f"{path} places no {', '.join(missing)}")
    return {name: (x / units, y / units, orientation) for name, (x, y, orientation) in placements.items()}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
supply = read_supply(top_dir)
tile_supply = read_supply(tile_dir)
if abs(supply - tile_supply) > 1e-6:
    fail(f"the top was analysed at {supply:g} V and the tile at {tile_supply:g} V")

top_figures = read_figures(top_dir)
tile_figures = read_figures(tile_dir)
top_power = figure(top_figures, "power_mw", top_dir)
tile_power = figure(tile_figures, "power_mw", tile_dir)
window = figure(top_figures, "workload_ns", top_dir)
tile_width = figure(tile_figures, "die_width_um", tile_dir)
tile_height = figure(tile_figures, "die_height_um", tile_dir)

placements = read_placements(top_def)

top_nodes = {}
top_cells = {}
tile_worst = {}
for net in NETS:
    top_nodes[net], top_cells[net] = read_voltages(top_dir, net, supply, lambda name: name in TILES)
    _, tile_worst[net] = read_voltages(tile_dir, net, supply, lambda name: False)
    missing = [name for name in TILES if name not in top_nodes[net]]
    if missing:
        fail(f"no {net} node of {', '.join(missing)} in {top_dir}/ir")
    if top_cells[net] is None:
        fail(f"no {net} node of the top's own cells in {top_dir}/ir")

# ----------------------------------------------------------------------------
# Tile points in die coordinates
# ----------------------------------------------------------------------------
FLIPS = {"N": (False, False), "FS": (False, True), "FN": (True, False), "S": (True, True)}


def die_point(instance, x, y):
    origin_x, origin_y, orientation = placements[instance]
    if orientation not in FLIPS:
        fail(f"{instance} has orientation {orientation}, which this table does not map")
    flip_x, flip_y = FLIPS[orientation]
    return (origin_x + (tile_width - x if flip_x else x), origin_y + (tile_height - y if flip_y else y))


# The top's node of each instance must lie on it, or the DEF and the
# results come from different builds.
for net in NETS:
    for instance in TILES:
        _, _, x, y = top_nodes[net][instance]
        origin_x, origin_y, _ = placements[instance]
        if not (origin_x <= x <= origin_x + tile_width and origin_y <= y <= origin_y + tile_height):
            fail(f"the {net} node of {instance} at ({x:.3f}, {y:.3f}) lies outside its place in {top_def}")

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
millivolts = 1000 * supply
rows = []
for instance in TILES:
    for net in NETS:
        top_mv = top_nodes[net][instance][0]
        tile_mv, cell, x, y = tile_worst[net]
        x, y = die_point(instance, x, y)
        rows.append((instance, net, top_mv, tile_mv, f"{instance}/{cell} ({x:.2f}, {y:.2f})"))
for net in NETS:
    top_mv, cell, x, y = top_cells[net]
    rows.append(("top cells", net, top_mv, None, f"{cell} ({x:.2f}, {y:.2f})"))

lines = []
failed = []
for instance, net, top_mv, tile_mv, place in rows:
    total = top_mv + (tile_mv or 0.0)
    percent = 100 * total / millivolts
    scaled = scale * percent
    verdict = "met" if scaled <= limit else "missed"
    if verdict == "missed":
        failed.append(f"{instance} {net} {scaled:.2f}% at {scale:g} times the power, limit {limit:g}%")
    lines.append([instance, net, f"{top_mv:.2f}", "--" if tile_mv is None else f"{tile_mv:.2f}",
                  f"{total:.2f}", f"{percent:.2f}", f"{scaled:.2f}", verdict, place])

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
header = ["Instance", "Net", "Top mV", "Tile mV", "Sum mV", "At P %", f"At {scale:g} P %", "Verdict",
          "Worst point (um)"]
widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)


def table_line(cells):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


table = [rule, table_line(header), rule] + [table_line(line) for line in lines] + [rule]
text = [
    ".. " + "=" * 76,
    ".. " + os.path.basename(table_path),
    ".. Static drop by tile instance and net, generated",
    ".. " + "=" * 76,
    ".. Written by flow/checks/ir_table.py (make ir-table) from the sign-off",
    f".. results of run {run}. Edit the script, not this file.",
    "",
    textwrap.fill(f"The drops of run {run} at the drain-burst power P, averaged over the "
                  f"{window:.3f} ns of the workload run in which all four bank ports transfer "
                  f"({top_power:.2f} mW at the top, of which {tile_power:.2f} mW in each tile) and a "
                  f"supply of {supply:g} V are given in the following table, against {limit:g}% of "
                  f"the supply at {scale:g} P.", width=78),
    "",
] + table + [""]

os.makedirs(os.path.dirname(os.path.abspath(table_path)), exist_ok=True)
with open(table_path, "w") as stream:
    stream.write("\n".join(text))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
print(f"top {top_dir}, tile {tile_dir}, placements {top_def}")
print(f"supply {supply:g} V, power {top_power:.2f} mW (tile {tile_power:.2f} mW), run {run}")
print("\n".join(table))
for item in failed:
    print(f"FAIL ir_table {item}")
print(f"table {table_path}")
print(f"ir_table: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
