#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist back from scan_out and write their lengths for scan_tb.v."""
import re
import sys

CHAINS = 9

netlist_path, header_path = sys.argv[1:3]
with open(netlist_path) as netlist:
    text = netlist.read()

# instances and the nets their outputs drive
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s)]+)\s*\)")
driver = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(pin_pattern.findall(body))
    for output in ("Y", "QN"):
        if output in pins:
            driver[pins[output]] = (cell, name, pins)
for alias, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    driver.setdefault(alias, ("assign", alias, {"A": net}))

# from each scan_out back through buffers and inverters to scan_in
lengths = []
inversions = []
failed = 0
for index in range(CHAINS):
    net = f"scan_out[{index}]"
    flops = 0
    inverted = 0
    seen = set()
    while net != f"scan_in[{index}]":
        cell, name, pins = driver.get(net, ("", "", {}))
        if net in seen:
            print(f"FAIL scan chain {index} loops back on net {net}")
            failed += 1
            break
        seen.add(net)
        if re.match(r"(BUF|HB|assign)", cell):
            net = pins.get("A", "")
        elif re.match(r"(INV|CKINV)", cell):
            inverted ^= 1
            net = pins.get("A", "")
        elif cell.startswith("SDFH"):
            flops += 1
            inverted ^= 1
            net = pins.get("SI", "")
        else:
            print(f"FAIL scan chain {index} is cut at net {net} after {flops} flops"
                  + (f" ({cell} {name})" if cell else ", which has no driver"))
            failed += 1
            break
    lengths.append(flops)
    inversions.append(inverted)
    print(f"chain {index}: {flops} flops, {'inverting' if inverted else 'not inverting'}")

with open(header_path, "w") as header:
    header.write(f"// written by scripts/scan_chains.py from {netlist_path}\n")
    header.write(f"localparam integer CHAINS = {CHAINS};\n")
    header.write("localparam [32*CHAINS-1:0] LENGTHS = {%s};\n"
                 % ", ".join(f"32'd{length}" for length in reversed(lengths)))
    header.write("localparam [CHAINS-1:0] INVERTED = %d'b%s;\n"
                 % (CHAINS, "".join(str(bit) for bit in reversed(inversions))))
    header.write(f"localparam integer LONGEST = {max(lengths)};\n")
sys.exit(1 if failed else 0)
