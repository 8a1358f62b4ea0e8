# ============================================================================
# ir_instances_sag.py
# Top drop results with one tile 20 mV low
# ============================================================================
import csv
import os
import shutil

source = os.environ["IR_RESULTS"]
target = os.environ["CASE_RESULTS"]
os.makedirs(target, exist_ok=True)
shutil.copy(os.path.join(source, "VSS.voltage.csv"), target)

# Every VDD node of u_tile6 sags by 20 mV, about 2.9% of a 0.7 V supply.
with open(os.path.join(source, "VDD.voltage.csv")) as stream:
    reader = csv.DictReader(stream)
    fields = reader.fieldnames
    rows = list(reader)
for row in rows:
    if row["Instance"].replace("\\", "") == "u_tile6":
        row["Voltage"] = f"{float(row['Voltage']) - 0.020:.6f}"
with open(os.path.join(target, "VDD.voltage.csv"), "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=fields)
    writer.writeheader()
    writer.writerows(rows)
