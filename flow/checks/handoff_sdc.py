# ============================================================================
# handoff_sdc.py
# Stand-alone top SDCs against the top's sign-off slack
# ============================================================================
import argparse
import hashlib
import json
import os
import subprocess
import sys

LIMIT  = 0.5
CHECKS = ("setup", "output_setup", "hold", "output_hold")

parser = argparse.ArgumentParser()
parser.add_argument("--sdc-dir", required=True)
parser.add_argument("--signoff", required=True, help="the top's sign-off folder")
parser.add_argument("--database", required=True, help="the top's final database")
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True, help="CORNER stands for the corner")
parser.add_argument("--tile-lib", required=True, help="CORNER stands for the corner")
parser.add_argument("--work-dir", required=True)
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--jobs", type=int, default=3)
arguments = parser.parse_args()

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Sign-off figures and the data they were made from
# ----------------------------------------------------------------------------
report_path = os.path.join(arguments.signoff, "report.json")
if not os.path.isfile(report_path):
    sys.exit(f"FAIL no sign-off report {report_path}\nhandoff_sdc: FAIL")
report = json.load(open(report_path))
print(f"read {report_path} (verdict {report.get('verdict')})")

# The comparison holds only for the database, tile views and constraints
# that the sign-off read.
inputs = [arguments.database]
inputs += [arguments.tile_lib.replace("CORNER", corner) for corner in arguments.corners]
inputs += [f"constraints/galatea_cds.{mode}.sdc" for mode in arguments.modes]
for path in inputs:
    if path not in report["inputs"]:
        fail(f"inputs: the sign-off did not read {path}")
    elif not os.path.isfile(path):
        fail(f"inputs: {path} is missing")
    elif sha256(path) != report["inputs"][path]:
        fail(f"inputs: {path} is not the file that the sign-off read")
    else:
        print(f"same as the sign-off read: {path}")

items = report.get("checks", {}).get("slack", {}).get("items", [])
if not items:
    fail("the sign-off report holds no slack items")
signoff = {item["name"]: 1000 * float(item["text"].split()[0]) for item in items}

# ----------------------------------------------------------------------------
# One sta session for each mode and corner
# ----------------------------------------------------------------------------
sessions = []
for mode in arguments.modes:
    for corner in arguments.corners:
        sdc = os.path.join(arguments.sdc_dir, f"galatea_cds.{mode}.{corner}.sdc")
        work_dir = os.path.join(arguments.work_dir, f"{mode}_{corner}")
        os.makedirs(work_dir, exist_ok=True)
        environment = dict(os.environ,
                           HANDOFF_MODE=mode, HANDOFF_CORNER=corner, HANDOFF_SDC=sdc,
                           HANDOFF_WORK_DIR=work_dir, HANDOFF_NETLIST=arguments.netlist,
                           HANDOFF_SPEF=arguments.spef.replace("CORNER", corner),
                           HANDOFF_TILE_LIB=arguments.tile_lib.replace("CORNER", corner))
        command = ["sta", "-no_init", "-no_splash", "-threads", os.environ.get("THREADS", "4"),
                   "-exit", "flow/checks/handoff_sdc.tcl"]
        sessions.append((mode, corner, os.path.join(work_dir, "sta.log"), command, environment))

figures = {}
for start in range(0, len(sessions), arguments.jobs):
    running = []
    for mode, corner, log, command, environment in sessions[start:start + arguments.jobs]:
        running.append((mode, corner, log,
                        subprocess.Popen(command, env=environment, stdout=open(log, "w"),
                                         stderr=subprocess.STDOUT)))
    for mode, corner, log, process in running:
        status = process.wait()
        found = 0
        for line in open(log):
            if line.startswith("FAIL "):
                fail(line[5:].strip())
            if line.startswith("figure "):
                name, value = line.split()[1:3]
                figures[name] = float(value)
                found += 1
        if status != 0 or found != len(CHECKS):
            fail(f"{mode} {corner}: sta ended with status {status} and {found} figures, see {log}")

# ----------------------------------------------------------------------------
# Comparison (ps)
# ----------------------------------------------------------------------------
print(f"{'item':<24} {'stand-alone':>12} {'sign-off':>12} {'difference':>11}")
for mode in arguments.modes:
    for corner in arguments.corners:
        for check in CHECKS:
            name = f"{check}/{mode}/{corner}"
            if name not in figures:
                continue
            if name not in signoff:
                fail(f"{name}: the sign-off report has no such item")
                continue
            difference = figures[name] - signoff[name]
            print(f"{name:<24} {figures[name]:12.3f} {signoff[name]:12.3f} {difference:11.3f}")
            if abs(difference) > LIMIT:
                fail(f"{name}: {figures[name]:.3f} ps against {signoff[name]:.3f} ps in the "
                     f"sign-off, {difference:+.3f} ps (at most {LIMIT})")

print(f"handoff_sdc: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
