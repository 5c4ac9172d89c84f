#!/usr/bin/env python3
"""Copy the hand-off views with cmd_valid moved to the east edge in the LEF and a setup arc of rx_req_valid
cut from the SS model, for check-views to refuse."""
import hashlib
import os
import re
import shutil
import sys

PIN = "cmd_valid"
ARC_PIN = "rx_req_valid"

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    path = os.path.join(target, name)
    if os.path.lexists(path):
        os.remove(path)
    if name in ("mtt.lef", "mtt_ss.lib", "MANIFEST"):
        shutil.copyfile(os.path.join(source, name), path)
    else:
        os.symlink(os.path.abspath(os.path.join(source, name)), path)

# pin onto the east edge, same layer and height
with open(os.path.join(target, "mtt.lef")) as lef:
    text = lef.read()
width = float(re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M).group(1))
pin = re.search(rf"^  PIN {re.escape(PIN)}\n.*?^  END {re.escape(PIN)}\n", text, re.M | re.S)
if not pin:
    sys.exit(f"no pin {PIN} in the LEF")
rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(0))
x0, y0, x1, y1 = map(float, rect.groups())
if x0 > 0.001:
    sys.exit(f"{PIN} is not on the west edge")
moved = pin.group(0).replace(rect.group(0), f"RECT  {width - (x1 - x0):g} {y0:g} {width:g} {y1:g} ;")
with open(os.path.join(target, "mtt.lef"), "w") as lef:
    lef.write(text[:pin.start()] + moved + text[pin.end():])

# setup arc out of the SS model
with open(os.path.join(target, "mtt_ss.lib")) as liberty:
    lines = liberty.readlines()
start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{ARC_PIN}") {{'), None)
if start is None:
    sys.exit(f"no pin {ARC_PIN} in mtt_ss.lib")
cut = None
for index in range(start + 1, len(lines)):
    if lines[index].strip().startswith("pin("):
        break
    if lines[index].strip() == "timing() {":
        depth = 0
        for end in range(index, len(lines)):
            depth += lines[end].count("{") - lines[end].count("}")
            if depth == 0:
                break
        if any("timing_type : setup_rising;" in line for line in lines[index:end + 1]):
            cut = (index, end + 1)
            break
if cut is None:
    sys.exit(f"no setup_rising arc on {ARC_PIN} in mtt_ss.lib")
with open(os.path.join(target, "mtt_ss.lib"), "w") as liberty:
    liberty.writelines(lines[:cut[0]] + lines[cut[1]:])

# list the two changed views again, so that only the pin and the arc are wrong
with open(os.path.join(target, "MANIFEST")) as manifest:
    rows = manifest.read().splitlines()
for index, row in enumerate(rows):
    fields = row.split()
    if fields and fields[0] in ("mtt.lef", "mtt_ss.lib"):
        path = os.path.join(target, fields[0])
        with open(path, "rb") as view:
            digest = hashlib.sha256(view.read()).hexdigest()
        rows[index] = f"{fields[0]:<14s} {os.path.getsize(path):10d}  {digest:<64s}  {' '.join(fields[3:])}"
with open(os.path.join(target, "MANIFEST"), "w") as manifest:
    manifest.write("\n".join(rows) + "\n")
print(f"{target}: {PIN} on the east edge at x {width - (x1 - x0):g} um, setup arc of {ARC_PIN} cut from mtt_ss.lib")
