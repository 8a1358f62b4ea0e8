# ============================================================================
# power_window.py
# Power window of each level against the drain burst
# ============================================================================
import argparse
import json
import math
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="log of the bench's +test=workload run")
parser.add_argument("--design", default="design.json")
parser.add_argument("configs", nargs="+", help="sign-off configurations whose [power] window is judged")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Burst from the workload log
# ----------------------------------------------------------------------------
pattern = re.compile(r"^workload: (\d+) transfers in cycles (\d+) to (\d+)$")
spans = []
with open(args.log) as stream:
    for line in stream:
        match = pattern.match(line.strip())
        if match:
            spans.append(tuple(int(group) for group in match.groups()))
if len(spans) != 1:
    sys.exit(f"FAIL {args.log}: {len(spans)} lines giving the burst's cycles, where one is expected")
transfers, first_cycle, last_cycle = spans[0]

# The bench holds clk low for the first part of each period and counts a
# cycle at every rising edge, checking the ports at the falling edge. The
# transfers that it counts in cycle N are launched at rising edge N and
# taken at rising edge N + 1.
with open(args.design) as stream:
    period_ns = json.load(stream)["clocks"][0]["period_ns"]
high_ns = math.floor(period_ns * 500.0 + 0.5) / 1000.0
low_ns = period_ns - high_ns


def rising_edge_ns(number):
    return low_ns + (number - 1) * period_ns


burst_from = rising_edge_ns(first_cycle)
burst_to = rising_edge_ns(last_cycle + 1)
print(f"burst: {transfers} transfers in cycles {first_cycle} to {last_cycle} of {period_ns} ns, "
      f"{burst_from:.3f} to {burst_to:.3f} ns ({args.log})")

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
# A window must lie inside the burst and reach within one period of each
# end, so that it holds the burst and nothing else.
tolerance_ns = 0.0005
failures = 0
for path in args.configs:
    with open(path, "rb") as stream:
        power = tomllib.load(stream).get("power", {})
    window_from = power.get("from_ns")
    window_to = power.get("to_ns")
    if not isinstance(window_from, (int, float)) or not isinstance(window_to, (int, float)):
        print(f"FAIL {path}: [power] from_ns and to_ns must both be times in ns")
        failures += 1
        continue
    problems = []
    if window_from < burst_from - tolerance_ns:
        problems.append(f"starts {burst_from - window_from:.3f} ns before the burst")
    if window_to > burst_to + tolerance_ns:
        problems.append(f"ends {window_to - burst_to:.3f} ns after the burst")
    if window_from > burst_from + period_ns + tolerance_ns:
        problems.append(f"starts {window_from - burst_from:.3f} ns into the burst")
    if window_to < burst_to - period_ns - tolerance_ns:
        problems.append(f"ends {burst_to - window_to:.3f} ns before the burst's end")
    verdict = "FAIL" if problems else "PASS"
    detail = "; ".join(problems) if problems else "inside the burst, within one period of each end"
    print(f"{verdict} {path}: {window_from} to {window_to} ns, {detail}")
    failures += bool(problems)

sys.exit(1 if failures else 0)
