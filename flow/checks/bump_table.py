# ============================================================================
# bump_table.py
# Bump map table with the straps under each bump
# ============================================================================
import csv
import os
import sys
import textwrap
import tomllib


def fail(message):
    print(f"FAIL bump_table: {message}")
    print("bump_table: FAIL")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


map_path = setting("BUMP_MAP")
config_path = setting("SIGNOFF_CONFIG")
table_path = setting("BUMP_TABLE")

# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------
try:
    with open(map_path, newline="") as stream:
        lines = stream.read().splitlines()
except OSError as error:
    fail(f"cannot read {map_path} ({error})")

bumps = []
reader = csv.DictReader(line for line in lines if line and not line.startswith("#"))
for row in reader:
    try:
        bumps.append({"name": row["bump"], "net": row["net"], "x": float(row["x_um"]), "y": float(row["y_um"]),
                      "footprint": float(row["footprint_um"]), "count": int(row["source_points"]), "points": []})
    except (KeyError, TypeError, ValueError):
        fail(f"{map_path} line {reader.line_num}: cannot read {dict(row)}")
if not bumps:
    fail(f"{map_path} holds no bump")

# ----------------------------------------------------------------------------
# Sources of the sign-off configuration, each under its bump
# ----------------------------------------------------------------------------
try:
    with open(config_path, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]
except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
    fail(f"no [power] sources in {config_path} ({error})")

layers = set()
for net, points in sources.items():
    for point in points:
        try:
            layer, x, y = point[0], float(point[1]), float(point[2])
        except (IndexError, TypeError, ValueError):
            fail(f"{config_path}: cannot read the {net} source {point}")
        under = [bump for bump in bumps if bump["net"] == net
                 and abs(x - bump["x"]) <= bump["footprint"] / 2 and abs(y - bump["y"]) <= bump["footprint"] / 2]
        if len(under) != 1:
            fail(f"{config_path}: the {net} source at ({x:.3f}, {y:.3f}) lies under {len(under)} {net} bumps")
        under[0]["points"].append((x, y))
        layers.add(layer)

for bump in bumps:
    if len(bump["points"]) != bump["count"]:
        fail(f"bump {bump['name']} lists {bump['count']} source points in {map_path}, "
             f"and {config_path} has {len(bump['points'])} under it")

# ----------------------------------------------------------------------------
# Straps: the points of one strap share its centre line
# ----------------------------------------------------------------------------
for bump in bumps:
    xs = sorted({x for x, _ in bump["points"]})
    ys = sorted({y for _, y in bump["points"]})
    if len(xs) <= len(ys):
        bump["straps"] = "x " + ", ".join(f"{x:.3f}" for x in xs)
    else:
        bump["straps"] = "y " + ", ".join(f"{y:.3f}" for y in ys)

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
layer = "/".join(sorted(layers))
header = ["Bump", "Net", "Centre x", "Centre y", "Footprint", f"{layer} straps (um)", "Points"]
rows = [[bump["name"], bump["net"], f"{bump['x']:.3f}", f"{bump['y']:.3f}", f"{bump['footprint']:g}",
         bump["straps"], str(len(bump["points"]))] for bump in bumps]
widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)


def table_line(cells):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


counts = {net: sum(1 for bump in bumps if bump["net"] == net) for net in sources}
points = {net: sum(len(bump["points"]) for bump in bumps if bump["net"] == net) for net in sources}
summary = " and ".join(f"{counts[net]} {net} bumps with {points[net]} source points" for net in sorted(sources))
text = [
    ".. " + "=" * 76,
    ".. " + os.path.basename(table_path),
    ".. Bump map with the straps under each bump, generated",
    ".. " + "=" * 76,
    ".. Written by flow/checks/bump_table.py (make bump-table) from",
    f".. {map_path} and the [power] table of {config_path}.",
    ".. Edit the script, not this file.",
    "",
    textwrap.fill(f"The map holds {summary}. Each bump is given in the following table. "
                  f"Coordinates are in um from the die's lower left corner, and each strap is named "
                  f"by the coordinate of its centre line.", width=78),
    "",
    rule,
    table_line(header),
    rule,
] + [table_line(row) for row in rows] + [rule, ""]

os.makedirs(os.path.dirname(os.path.abspath(table_path)), exist_ok=True)
with open(table_path, "w") as stream:
    stream.write("\n".join(text))

print(summary)
print(f"{len(bumps)} bumps from {map_path} and {config_path} in {table_path}")
print("bump_table: PASS")
