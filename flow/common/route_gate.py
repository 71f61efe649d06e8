import json
import os
import re
import sys

# Detailed routing starts only from a global route without overflow and with timing
# close enough for the router's own gain (20 to 45 ps of setup on this kit) to cover it.
# The top sets its own floor, since it loses setup from global route to extraction.
SETUP_FLOOR_PS = float(os.environ.get("GATE_SETUP_FLOOR_PS", "-20"))
HOLD_FLOOR_PS = -5.0

failures = []

# The last congestion table of the stage holds the route after repair.
with open(os.environ["GATE_LOG"]) as source:
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)", source.read(), re.M)
if not totals:
    failures.append("no congestion report in the global route log")
else:
    overflow = int(totals[-1][2])
    print(f"route gate: total overflow {overflow}")
    if overflow:
        failures.append(f"global route overflow {overflow}")

with open(os.environ["GATE_JSON"]) as source:
    metrics = json.load(source)

# A flow that repairs in its own hook after the stock metrics prints its figures after
# a marker line, and those replace the metrics.
with open(os.environ["GATE_LOG"]) as source:
    text = source.read()
marker = "route gate figures after repair"
if marker in text:
    tail = text[text.rindex(marker):]
    for key, side in (("globalroute__timing__setup__ws", "max"), ("globalroute__timing__hold__ws", "min")):
        found = re.search(rf"^worst slack {side} (-?[\d.]+)", tail, re.M)
        if found:
            metrics[key] = float(found.group(1))
        else:
            metrics.pop(key, None)
for key, floor in (("globalroute__timing__setup__ws", SETUP_FLOOR_PS),
                   ("globalroute__timing__hold__ws", HOLD_FLOOR_PS)):
    if key not in metrics:
        failures.append(f"{key} missing")
    elif metrics[key] < floor:
        failures.append(f"{key} = {metrics[key]:.1f} ps, below {floor:.0f}")
    else:
        print(f"route gate: {key} = {metrics[key]:.1f} ps")

for failure in failures:
    print(f"route gate: FAIL {failure}")
sys.exit(1 if failures else 0)
