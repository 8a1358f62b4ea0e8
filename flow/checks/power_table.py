# ============================================================================
# power_table.py
# Drain-burst power by group and unit, both levels
# ============================================================================
import argparse
import collections
import gzip
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="the tile's sign-off folder")
parser.add_argument("--top", required=True, help="the top's sign-off folder")
parser.add_argument("--run", required=True, help="name of the run that the table comes from")
parser.add_argument("--codes", type=float, default=96.0, help="results per cycle in the burst")
parser.add_argument("--out", required=True)
parser.add_argument("liberty", nargs="+", help="Liberty files of the kit cells")
args = parser.parse_args()


def fail(message):
    print(f"FAIL power_table: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Pin directions
# ----------------------------------------------------------------------------
directions = {}
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        cell = None
        pin = None
        for line in stream:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found[1]
                directions.setdefault(cell, {})
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                pin = found[1]
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and cell and pin:
                directions[cell][pin] = found[1]
if not directions:
    fail("no cell in the Liberty files")

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
token = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\S")


def read_netlist(path):
    """Ports and leaf instances of the top module of a flat netlist."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        modules[found[1]] = found[2]
    return modules


def clean(name):
    return name.strip().replace("\\", "")


def token_list(text):
    """Nets of a concatenation, escaped names kept whole."""
    names = []
    for found in re.finditer(r"\\\S+\s|[^,\s]+", text):
        names.append(found[0])
    return names


def parse_module(body):
    ports = {}
    for found in re.finditer(r"\b(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
        names = [clean(name) for name in found[5].split(",")]
        for name in names:
            if found[2]:
                high, low = int(found[3]), int(found[4])
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = found[1]
            else:
                ports[name] = found[1]
    instances = {}
    statement = re.compile(r"(\w+)\s+(\\\S+\s|[\w$\[\]\.]+)\s*\((.*?)\)\s*;", re.S)
    for found in statement.finditer(body):
        cell, name, pins = found[1], clean(found[2]), found[3]
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
            if pin[2].startswith("{"):
                bits = [clean(bit) for bit in token_list(pin[2][1:-1])]
                for index, bit in enumerate(bits):
                    connections[f"{pin[1]}[{len(bits) - 1 - index}]"] = bit
            elif pin[2]:
                connections[pin[1]] = clean(pin[2])
        instances[name] = (cell, connections)
    for found in re.finditer(r"\bassign\s+(\\\S+\s|[\w\[\]\.]+)\s*=\s*(\\\S+\s|[\w\[\]\.']+)\s*;", body):
        instances[f"assign {clean(found[1])}"] = ("ASSIGN", {"A": clean(found[2]), "Y": clean(found[1])})
    return ports, instances


def read_power(folder):
    rows = {}
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: unexpected header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    rows[fields[0]] = tuple(float(value) * 1000.0 for value in fields[2:5])
                except (IndexError, ValueError):
                    fail(f"{path} line {number}: cannot read {line.strip()}")
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    try:
        with open(os.path.join(folder, "report.json")) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no figures in {folder}/report.json ({error})")
    return rows, figures


def is_register(cell):
    return re.match(r"(SDF|DFF|ASYNC_DFF)", cell) is not None


def is_gate(cell):
    return cell.startswith("ICG")


def is_buffer(cell):
    return re.match(r"(BUF|HB|INV)", cell) is not None


# ----------------------------------------------------------------------------
# Classification of one level
# ----------------------------------------------------------------------------
def classify(folder, macro_ports, register_unit, port_unit, macro_unit, clock_ports):
    modules = read_netlist(os.path.join(folder, "layout", "final.v"))
    top_name = [name for name in modules if name not in macro_ports]
    if len(top_name) != 1:
        fail(f"{folder}/layout/final.v: expected one module besides the macros, found {top_name}")
    ports, instances = parse_module(modules[top_name[0]])

    def direction(cell, pin):
        if cell in macro_ports:
            return macro_ports[cell].get(pin)
        if cell == "ASSIGN":
            return "output" if pin == "Y" else "input"
        return directions.get(cell, {}).get(pin)

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        if cell not in macro_ports and cell != "ASSIGN" and cell not in directions:
            fail(f"cell {cell} of {name} is in no Liberty file")
        for pin, net in connections.items():
            kind = direction(cell, pin)
            if kind == "output":
                drivers[net] = (name, pin)
            elif kind == "input":
                loads[net].append((name, pin))

    # Clock network: buffers and gates reached from the clock ports
    clock = set()
    frontier = [net for net in clock_ports if net in loads]
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            cell = instances[name][0]
            if name in clock or cell in macro_ports or is_register(cell):
                continue
            if is_gate(cell) and pin != "CLK":
                continue
            if not (is_gate(cell) or is_buffer(cell) or cell == "ASSIGN"):
                continue
            clock.add(name)
            for out_pin, out_net in instances[name][1].items():
                if direction(cell, out_pin) == "output":
                    frontier.append(out_net)

    # Unit of every register, through its clock gate where it has one
    gate_of_net = {}
    for name in clock:
        cell, connections = instances[name]
        if is_gate(cell):
            gate_of_net[connections.get("GCLK")] = name
    for name in sorted(clock, key=lambda item: 0 if is_gate(instances[item][0]) else 1):
        cell, connections = instances[name]
        if is_buffer(cell) and connections.get("A") in gate_of_net:
            gate_of_net[connections.get("Y")] = gate_of_net[connections["A"]]
    changed = True
    while changed:
        changed = False
        for name in clock:
            cell, connections = instances[name]
            if is_buffer(cell) and connections.get("A") in gate_of_net and connections.get("Y") not in gate_of_net:
                gate_of_net[connections["Y"]] = gate_of_net[connections["A"]]
                changed = True

    unit_of = {}
    for name, (cell, connections) in instances.items():
        if is_register(cell):
            unit_of[name] = register_unit(name, gate_of_net.get(connections.get("CLK")))
        elif is_gate(cell):
            unit_of[name] = register_unit(name, name)

    # Other cells: the units of the endpoints of their fan-out cone
    endpoint_memo = {}

    def endpoints(name):
        if name in endpoint_memo:
            return endpoint_memo[name]
        endpoint_memo[name] = frozenset()
        found = set()
        cell, connections = instances[name]
        for pin, net in connections.items():
            if direction(cell, pin) != "output":
                continue
            if net in ports and ports[net] == "output":
                found.add(port_unit(net))
            for load, load_pin in loads.get(net, []):
                load_cell = instances[load][0]
                if load_cell in macro_ports:
                    found.add(macro_unit(load_pin))
                elif is_register(load_cell) or is_gate(load_cell):
                    found.add("scan" if load_pin in ("SE", "SI") else unit_of[load])
                elif load not in clock:
                    found |= endpoints(load)
        endpoint_memo[name] = frozenset(found)
        return endpoint_memo[name]

    sys.setrecursionlimit(100000)
    return instances, clock, unit_of, endpoints, drivers, loads, ports, direction


def tally(rows, instances, clock, unit_of, endpoints, extra_unit=None):
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0.0, 0, ""])
    missing = [name for name in instances if instances[name][0] not in ("ASSIGN",) and name not in rows
               and not re.match(r"(TAPCELL|FILLER|DECAP|TIE)", instances[name][0])]
    for name, (internal, switching, leakage) in rows.items():
        if name not in instances:
            continue
        cell = instances[name][0]
        if name in clock:
            group = "clock network"
            unit = "clock tree"
        elif is_register(cell):
            group = "registers"
            unit = unit_of[name]
        else:
            group = "combinational"
            unit = extra_unit(name, cell) if extra_unit else None
            if unit is None:
                found = endpoints(name)
                reached = sorted(found - {"scan"}) or (["scan"] if found else ["no endpoint"])
                share = 1.0 / len(reached)
                for target in reached:
                    units[target][0] += (internal + switching + leakage) * share
                    units[target][1] += 1
                groups[group][0] += internal
                groups[group][1] += switching
                groups[group][2] += leakage
                continue
        groups[group][0] += internal
        groups[group][1] += switching
        groups[group][2] += leakage
        units[unit][0] += internal + switching + leakage
        units[unit][1] += 1
    return groups, units, missing


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
tile_rows, tile_figures = read_power(args.tile)
tile_modules = read_netlist(os.path.join(args.tile, "layout", "final.v"))
if "cds_tile" not in tile_modules:
    fail(f"{args.tile}/layout/final.v holds no cds_tile")
tile_ports, _ = parse_module(tile_modules["cds_tile"])
tile_port_names = {re.sub(r"\[\d+\]$", "", name) for name in tile_ports}

tile_gate_units = [("u_unload.", "unload port"), ("u_rotator.", "rotator"), ("u_decoder.", "decoder"),
                   ("u_subtractor.", "subtractor"), ("u_output.", "output stage"), ("u_address.", "control")]


def tile_register_unit(name, gate):
    for prefix, unit in tile_gate_units:
        if gate and gate.startswith(prefix):
            return unit
    if re.match(r"(unload_ready|miss|u_control\.unload_full)_reg", name):
        return "unload port"
    return "control"


def tile_port_unit(port):
    if port.startswith("unload"):
        return "unload port"
    if port.startswith("out_data"):
        return "output stage"
    if port.startswith("scan_out"):
        return "scan"
    return "control"


tile = classify(args.tile, {}, tile_register_unit, tile_port_unit, lambda pin: "control", ["clk"])
tile_groups, tile_units, tile_missing = tally(tile_rows, tile[0], tile[1], tile[2], tile[3])

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
top_rows, top_figures = read_power(args.top)
macro_ports = {"cds_tile": tile_ports}


def top_register_unit(name, gate):
    if re.match(r"u_bank\d", name) or (gate and re.match(r"u_bank\d", gate)):
        return "bank ports, skid entries" if ".g_skid" in name + (gate or "") else "bank ports, head"
    if name.startswith("u_arbiter"):
        return "arbiter"
    if name.startswith("u_sequencer"):
        return "sequencer"
    if re.match(r"(u_regs|u_cfg_cdc|cfg_|offset|u_sync)", name):
        return "AHB registers and configuration"
    return "reset and control"


def top_port_unit(port):
    if port.startswith("bank"):
        return "output-port buffers"
    if port.startswith("ahb"):
        return "output-port buffers"
    if port.startswith("unload"):
        return "tiles' unload inputs"
    if port.startswith("scan"):
        return "scan"
    return "reset and control"


def top_macro_unit(pin):
    if pin.startswith("unload"):
        return "tiles' unload inputs"
    if pin.startswith("scan") or pin in ("scan_en", "test_mode"):
        return "scan"
    return "tiles' control inputs"


top = classify(args.top, macro_ports, top_register_unit, top_port_unit, top_macro_unit, ["clk", "hclk"])
instances, clock, unit_of, endpoints, drivers, loads, ports, direction = top

# Cells in the fan-out of the tiles' outputs: the tiles' output buses
bus_cells = set()
frontier = []
for name, (cell, connections) in instances.items():
    if cell in macro_ports:
        for pin, net in connections.items():
            if macro_ports[cell].get(pin) == "output" and not pin.startswith("scan"):
                frontier.append(net)
while frontier:
    net = frontier.pop()
    for load, load_pin in loads.get(net, []):
        cell = instances[load][0]
        if load in bus_cells or load in clock or cell in macro_ports or is_register(cell) or is_gate(cell):
            continue
        bus_cells.add(load)
        for pin, out_net in instances[load][1].items():
            if direction(cell, pin) == "output":
                frontier.append(out_net)


def top_extra_unit(name, cell):
    reached = endpoints(name) - {"scan"}
    if name in bus_cells and reached <= {"bank ports, skid entries", "bank ports, head", "arbiter"}:
        return "tiles' output buses" if is_buffer(cell) else "crossbar"
    if reached == {"output-port buffers"} and is_buffer(cell):
        return "output-port buffers"
    if reached and reached <= {"tiles' unload inputs"}:
        return "tiles' unload inputs"
    return None


top_groups, top_units, top_missing = tally(top_rows, instances, clock, unit_of, endpoints, top_extra_unit)

# ----------------------------------------------------------------------------
# Totals against the sign-off's figures
# ----------------------------------------------------------------------------
for level, groups, figures, missing in (("tile", tile_groups, tile_figures, tile_missing),
                                         ("top", top_groups, top_figures, top_missing)):
    total = sum(sum(values) for values in groups.values())
    own = figures["power_mw"] - figures.get("macro_power_mw", 0.0)
    if abs(total - own) > 0.005 * own:
        fail(f"{level}: instances sum to {total:.3f} mW, the sign-off gives {own:.3f} mW of own power")
    if missing:
        fail(f"{level}: {len(missing)} instances have no power row, first {missing[:3]}")
    print(f"{level}: {total:.3f} mW in {sum(1 for _ in groups)} groups, sign-off {own:.3f} mW")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
tile_power = tile_figures["power_mw"]
top_own = top_figures["power_mw"] - top_figures.get("macro_power_mw", 0.0)
macro = top_figures.get("macro_power_mw", 0.0)
total = top_own + 8 * tile_power
window = top_figures.get("workload_ns")
period_ns = 0.941
energy = total * period_ns / args.codes

lines = [
    f".. Generated by flow/checks/power_table.py from the sign-off of run {args.run}",
    f".. (power/instances.tsv and report.json of both levels). Do not edit.",
    "",
    f"Power by group, in mW at TT over {window:.3f} ns of the drain burst (run {args.run}).",
    "Each tile counts eight times in the total.",
    "",
]
rows = []
for group in ("clock network", "registers", "combinational"):
    tile_values = tile_groups[group]
    top_values = top_groups[group]
    rows.append((group, tile_values[0], tile_values[1], 8 * (tile_values[0] + tile_values[1]),
                 top_values[0], top_values[1]))
tile_leak = sum(values[2] for values in tile_groups.values())
top_leak = sum(values[2] for values in top_groups.values())
header = f"{'Group':<16}  {'Tile int.':>9}  {'Tile sw.':>9}  {'8 tiles':>9}  {'Top int.':>9}  {'Top sw.':>9}  {'Total':>9}"
rule = "  ".join("=" * width for width in (16, 9, 9, 9, 9, 9, 9))
lines += [rule, header, rule]
for group, tile_internal, tile_switching, tiles, top_internal, top_switching in rows:
    lines.append(f"{group:<16}  {tile_internal:9.3f}  {tile_switching:9.3f}  {tiles:9.3f}  "
                 f"{top_internal:9.3f}  {top_switching:9.3f}  {tiles + top_internal + top_switching:9.3f}")
lines.append(f"{'leakage':<16}  {tile_leak:9.3f}  {'':>9}  {8 * tile_leak:9.3f}  {top_leak:9.3f}  {'':>9}  "
             f"{8 * tile_leak + top_leak:9.3f}")
lines.append(f"{'total':<16}  {tile_power:9.3f}  {'':>9}  {8 * tile_power:9.3f}  {top_own:9.3f}  {'':>9}  {total:9.3f}")
lines += [rule, ""]
if macro:
    lines += [f"The top's own run counted the tiles at {macro:.3f} mW.", ""]

lines += [f"Power by unit, in mW at TT over the same window (run {args.run}). A combinational cell",
          "counts for the units of the registers, ports and tile pins that its fan-out reaches,",
          "in equal shares. The share is of the total, with the tile's units counted eight times.", ""]
rule = "  ".join("=" * width for width in (6, 32, 8, 9, 9))
lines += [rule, f"{'Level':<6}  {'Unit':<32}  {'Cells':>8}  {'mW':>9}  {'Share %':>9}", rule]
for level, units, scale in (("tile", tile_units, 1), ("top", top_units, 1)):
    for unit, (power, cells, _) in sorted(units.items(), key=lambda item: -item[1][0]):
        lines.append(f"{level:<6}  {unit:<32}  {cells:8d}  {power:9.3f}  {100 * power * (8 if level == 'tile' else 1) / total:9.1f}")
lines += [rule, ""]
lines += [f"At 96 results per cycle and {period_ns} ns per cycle, the burst takes "
          f"{energy:.3f} pJ per result ({total:.2f} mW in all)."]

with open(args.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
