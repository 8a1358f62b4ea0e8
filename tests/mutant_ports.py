#!/usr/bin/env python3
# ============================================================================
# mutant_ports.py
# Port traces of mutants against the design's
# ============================================================================
import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

VERILATOR = [
    "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
    "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "3", "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
]

# The mutant check's run options. The error limit keeps a run going past a
# failed assertion, so that its ports are traced to the end like the
# design's.
RUN_OPTIONS = ["+verilator+seed+1", "+verilator+rand+reset+1", "+verilator+error+limit+1000000"]

RUN_SECONDS = 120

PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*,?\s*$")
INSTANCE_HEAD = r"\b(\w+)\s*(#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?\s*"


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def read_modules(files):
    modules = {}
    for name in files:
        text = (ROOT / name).read_text()
        found = re.findall(r"^module\s+(\w+)", text, re.M)
        if len(found) != 1:
            raise Failure(f"{name}: expected one module, found {len(found)}")
        modules[found[0]] = {"file": name, "text": text}
    return modules


def instance_type(text, instance, parent):
    pattern = re.compile(INSTANCE_HEAD + re.escape(instance) + r"\s*\(")
    types = {match.group(1) for match in pattern.finditer(text)}
    if len(types) != 1:
        raise Failure(f"{parent}: instance {instance} has module types {sorted(types) or 'none'}")
    return types.pop()


def retarget(text, instance, new_type):
    pattern = re.compile(INSTANCE_HEAD + re.escape(instance) + r"\s*\(")
    return pattern.sub(lambda match: new_type + (" " + match.group(2) if match.group(2) else "")
                       + " " + instance + " (", text)


def ports_of(text, module):
    header = re.search(r"^module\s+" + module + r"\b.*?\(\s*\n(.*?)^\);", text, re.M | re.S)
    if not header:
        raise Failure(f"{module}: no port list found")
    body = header.group(1)
    if re.search(r"^\) \($", body, re.M):
        body = re.split(r"^\) \($", body, maxsplit=1, flags=re.M)[1]
    ports = []
    for line in body.splitlines():
        line = re.sub(r"//.*", "", line).strip()
        if not line:
            continue
        match = PORT_LINE.match(line)
        if not match:
            raise Failure(f"{module}: port line not understood: {line}")
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high is not None else 1
        ports.append((direction, width, name))
    if not ports:
        raise Failure(f"{module}: no ports")
    return ports


# ----------------------------------------------------------------------------
# Scratch copy with the mutants
# ----------------------------------------------------------------------------
def specialise(modules, dut, mutants):
    # A path starts at its level's top module, so every instance of that
    # module carries the mutant, as in the mutant check. The tile level is
    # edited first so that the top's copies of the tile inherit its edits.
    texts = {name: module["text"] for name, module in modules.items()}
    copies = {}
    ordered = sorted(mutants, key=lambda mutant: mutant["root"] == dut)
    for mutant in ordered:
        root = mutant["root"]
        if root not in texts:
            raise Failure(f"{mutant['name']}: module {root} is not among the sources")
        copies.setdefault((root,), root)
        for depth in range(1, len(mutant["path"]) + 1):
            path = (root,) + tuple(mutant["path"][:depth])
            if path in copies:
                continue
            parent = copies[path[:-1]]
            current = instance_type(texts[parent], path[-1], parent)
            if current not in texts:
                raise Failure(f"{'.'.join(path)}: module {current} is not among the sources")
            base = current.split("__")[0]
            name = base + "__" + "_".join(part.removeprefix("u_") for part in path[1:])
            if name in texts:
                raise Failure(f"{'.'.join(path)}: module copy {name} exists already")
            texts[name] = re.sub(r"^module\s+" + current + r"\b", "module " + name,
                                 texts[current], count=1, flags=re.M)
            texts[parent] = retarget(texts[parent], path[-1], name)
            copies[path] = name
        leaf = copies[(root,) + tuple(mutant["path"])]
        base = leaf.split("__")[0]
        if mutant["module"] != base:
            raise Failure(f"{mutant['name']}: path ends in {base}, not {mutant['module']}")
        count = texts[leaf].count(mutant["from"])
        if count != 1:
            raise Failure(f"{mutant['name']}: the text to change occurs {count} times in {base}")
        change = mutant["to"].replace("MUTANT", f"(cds_mutant_select::number == {mutant['number']})")
        texts[leaf] = texts[leaf].replace(mutant["from"], change)
    if dut not in texts:
        raise Failure(f"module {dut} is not among the sources")
    return texts, copies


def recorder(module, ports, clocks):
    lines = [
        "// Generated by tests/mutant_ports.py",
        "package cds_mutant_select;",
        "    function automatic int chosen();",
        "        if (!$value$plusargs(\"cds_mutant=%d\", chosen)) chosen = 0;",
        "    endfunction",
        "    int number = chosen();",
        "endpackage",
        "",
        "module port_recorder (",
        ",\n".join(f"    input logic [{width - 1}:0] {name}" for _, width, name in ports),
        ");",
        "    timeunit 1ps;",
        "    timeprecision 1ps;",
        "    int file;",
        "    bit first = 1'b1;",
    ]
    lines += [f"    logic [{width - 1}:0] last_{name};" for _, width, name in ports]
    lines += [
        "    initial begin",
        "        string trace;",
        "        if (!$value$plusargs(\"port_trace=%s\", trace)) $fatal(1, \"no +port_trace\");",
        "        file = $fopen(trace, \"w\");",
        "        if (file == 0) $fatal(1, \"cannot open %s\", trace);",
        "    end",
        "    task automatic sample();",
    ]
    for _, _, name in ports:
        lines += [
            f"        if (first || {name} != last_{name}) begin",
            f"            $fwrite(file, \"%0t {name} %h\\n\", $time, {name});",
            f"            last_{name} = {name};",
            "        end",
        ]
    lines += ["        first = 1'b0;", "        $fflush(file);", "    endtask"]
    for clock in clocks:
        lines.append(f"    always @(posedge {clock} or negedge {clock}) #1 sample();")
    lines += ["    final $fclose(file);", "endmodule", "", f"bind {module} port_recorder u_port_recorder (.*);", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
def benches():
    top = json.loads((ROOT / "design.json").read_text())
    tile = json.loads((ROOT / "designs/cds_tile.json").read_text())
    tile_config = tomllib.loads((ROOT / "signoff/cds_tile.toml").read_text())
    extra = tile_config["extra_bench"][0]
    return {
        "main": {
            "top": top["bench"]["top"],
            "dut": top["top"],
            "files": top["files"],
            "bench": top["bench"]["files"],
            "clocks": [clock["port"] for clock in top["clocks"]],
            "period": top["clocks"][0]["period_ns"],
            "runs": {"top": top["bench"]["plusargs"], "tile": tile["bench"]["plusargs"]},
            "roots": {"top": top["top"], "tile": tile["top"]},
        },
        "tile": {
            "top": extra["top"],
            "dut": tile["top"],
            "files": tile["files"],
            "bench": extra["files"],
            "clocks": [clock["port"] for clock in tile["clocks"]],
            "period": tile["clocks"][0]["period_ns"],
            "runs": {"tile": extra["plusargs"]},
            "roots": {"tile": tile["top"]},
        },
    }


# Assertions of the design's requirements, added to the scratch copy only:
# the mutant check simulates a netlist that Yosys writes without them, and
# an assertion in the RTL itself changed the synthesized netlist.
def add_checks(modules):
    for path in sorted((ROOT / "tests/cases/mutant_checks").glob("*.toml")):
        check = tomllib.loads(path.read_text())
        for key in ("module", "from", "to"):
            if key not in check:
                raise Failure(f"{path}: no '{key}'")
        if check["module"] not in modules:
            raise Failure(f"{path}: module {check['module']} is not among the sources")
        text = modules[check["module"]]["text"]
        if text.count(check["from"]) != 1:
            raise Failure(f"{path}: the text to change occurs {text.count(check['from'])} times "
                          f"in {check['module']}")
        modules[check["module"]]["text"] = text.replace(check["from"], check["to"])


def build(name, bench, mutants, out):
    modules = read_modules(bench["files"])
    add_checks(modules)
    texts, copies = specialise(modules, bench["dut"], mutants)
    shutil.rmtree(out, ignore_errors=True)
    source = out / "rtl"
    source.mkdir(parents=True, exist_ok=True)
    files = []
    for module_name, text in texts.items():
        path = source / (module_name + ".sv")
        origin = modules[module_name.split("__")[0]]["file"]
        path.write_text(f"// Generated by tests/mutant_ports.py from {origin}\n" + text)
        files.append(str(path))
    ports = ports_of(modules[bench["dut"]]["text"], bench["dut"])
    harness = out / "port_recorder.sv"
    harness.write_text(recorder(bench["dut"], ports, bench["clocks"]))
    command = VERILATOR + ["-j", "3", "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench",
                           str(harness), str(ROOT / "tb/cells/ICGx1_ASAP7_75t_L.v")] + files \
        + [str(ROOT / name) for name in bench["bench"]]
    log = out / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (out / "obj/bench").exists():
        raise Failure(f"{name} bench does not build, see {log}")
    copied = sorted(".".join(path) for path in copies if len(path) > 1)
    return ports, copied


def run(binary, plusargs, period, number, trace, log):
    command = [str(binary)] + RUN_OPTIONS + plusargs.split() + [f"+period_ns={period}",
                                                                f"+cds_mutant={number}", f"+port_trace={trace}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    text = Path(log).read_text(errors="replace")
    lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
    return {
        "status": status,
        "passed": status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text,
        "assertions": re.findall(r"%Error: (\S+?):\d+: Assertion failed", text),
    }


def compare(design, mutant):
    if not design.exists() or not mutant.exists():
        return "trace missing"
    with open(design) as left, open(mutant) as right:
        for design_line, mutant_line in zip(left, right):
            if design_line != mutant_line:
                design_time, design_port = design_line.split()[:2]
                mutant_time, mutant_port = mutant_line.split()[:2]
                if (int(design_time), design_port) <= (int(mutant_time), mutant_port):
                    return f"{design_port} at {design_time} ps"
                return f"{mutant_port} at {mutant_time} ps"
        if left.readline():
            return "the mutant's trace ends early"
        if right.readline():
            return "the design's trace ends early"
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", type=Path)
    parser.add_argument("--out", type=Path, default=ROOT / "build/mutant_ports")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    arguments = parser.parse_args()

    started = time.time()
    cases = arguments.cases or sorted((ROOT / "tests/cases/mutants").glob("*.toml"))
    if not cases:
        raise Failure("no mutant descriptions")

    mutants = []
    for number, path in enumerate(cases, 1):
        description = tomllib.loads(Path(path).read_text())
        for key in ("role", "level", "benches", "mutant", "path", "module", "from", "to"):
            if key not in description:
                raise Failure(f"{path}: no '{key}'")
        if description["role"] not in ("survivor", "control"):
            raise Failure(f"{path}: role is {description['role']}")
        if "MUTANT" not in description["to"]:
            raise Failure(f"{path}: the changed text never uses MUTANT")
        description.update(name=Path(path).stem, number=number)
        mutants.append(description)
    if not any(mutant["role"] == "control" for mutant in mutants):
        raise Failure("no control mutant")

    all_benches = benches()
    arguments.out.mkdir(parents=True, exist_ok=True)
    results = []
    for bench_name, bench in all_benches.items():
        chosen = []
        for mutant in mutants:
            if bench_name not in mutant["benches"]:
                continue
            if mutant["level"] not in bench["roots"]:
                raise Failure(f"{mutant['name']}: the {bench_name} bench has no {mutant['level']} level")
            chosen.append(dict(mutant, root=bench["roots"][mutant["level"]]))
        if not chosen:
            continue

        out = arguments.out / bench_name
        build_start = time.time()
        ports, copied = build(bench_name, bench, chosen, out)
        print(f"{bench_name} bench: {len(ports)} ports of {bench['dut']} traced at every edge of "
              f"{', '.join(bench['clocks'])}, {len(copied)} module copies, built in "
              f"{time.time() - build_start:.0f} s")

        jobs = {}
        runs = {}
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            for mutant in [None] + chosen:
                level_runs = (bench["runs"][mutant["level"]] if mutant
                              else sorted({p for runs_of in bench["runs"].values() for p in runs_of}))
                for plusargs in level_runs:
                    label = re.sub(r"[^a-z0-9=]+", "_", plusargs.lstrip("+"))
                    variant = mutant["name"] if mutant else "design"
                    stem = out / "runs" / variant / label
                    stem.parent.mkdir(parents=True, exist_ok=True)
                    number = mutant["number"] if mutant else 0
                    key = (variant, plusargs)
                    runs[key] = stem
                    jobs[key] = pool.submit(run, out / "obj/bench", plusargs, bench["period"], number,
                                            stem.with_suffix(".trace"), stem.with_suffix(".log"))
        outcome = {key: job.result() for key, job in jobs.items()}

        for key, result in outcome.items():
            trace = runs[key].with_suffix(".trace")
            if result["status"] == "time-out" or result["status"] < 0 or not trace.exists() \
                    or trace.stat().st_size == 0:
                raise Failure(f"{bench_name} bench, {key[0]}, {key[1]}: run cannot complete "
                              f"({result['status']}), see {runs[key].with_suffix('.log')}")
            if key[0] == "design" and (not result["passed"] or result["assertions"]):
                raise Failure(f"{bench_name} bench, design, {key[1]}: run fails ({result['status']}), "
                              f"see {runs[key].with_suffix('.log')}")
        changes = sum(sum(1 for _ in open(runs[key].with_suffix(".trace"))) for key in runs if key[0] == "design")
        print(f"{bench_name} bench: {len(runs)} runs, {changes} port changes in the design's traces")

        for mutant in chosen:
            level_runs = bench["runs"][mutant["level"]]
            differences = []
            fired = 0
            for plusargs in level_runs:
                result = outcome[(mutant["name"], plusargs)]
                fired += sum(Path(source).name.startswith(mutant.get("assertion", "-"))
                             for source in result["assertions"])
                difference = compare(runs[("design", plusargs)].with_suffix(".trace"),
                                     runs[(mutant["name"], plusargs)].with_suffix(".trace"))
                if difference:
                    differences.append((plusargs, difference, result["passed"]))
            results.append({"bench": bench_name, "mutant": mutant, "runs": len(level_runs),
                            "differences": differences, "fired": fired})

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------
    print()
    print(f"{'mutant':<28} {'role':<9} {'bench':<6} {'equal':>7} {'asserts':>8}  verdict")
    failed = []
    for result in results:
        mutant = result["mutant"]
        equal = result["runs"] - len(result["differences"])
        if mutant["role"] == "survivor":
            good = not result["differences"]
            verdict = "ports equal" if good else "ports differ"
        else:
            good = bool(result["differences"])
            verdict = "ports differ" if good else "no difference, the comparison is blind"
        if mutant.get("assertion") and result["fired"] == 0:
            good = False
            verdict += f", no failure of the {mutant['assertion']} assertion"
        print(f"{mutant['name']:<28} {mutant['role']:<9} {result['bench']:<6} "
              f"{equal:>3}/{result['runs']:<3} {result['fired']:>8}  {'PASS' if good else 'FAIL'} {verdict}")
        for plusargs, difference, passed in result["differences"][:3]:
            print(f"{'':<28} {plusargs}: {difference}{'' if passed else ', bench fails'}")
        if not good:
            failed.append(f"{mutant['name']} ({result['bench']})")

    print()
    print(f"run time {time.time() - started:.0f} s")
    if failed:
        print("MUTANT_PORTS FAIL " + ", ".join(failed))
        return 1
    print("MUTANT_PORTS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"MUTANT_PORTS FAIL {error}")
        sys.exit(1)
