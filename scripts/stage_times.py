#!/usr/bin/env python3
"""Wall time, CPU time and peak memory of each flow stage, from logs of a run made with
OPENROAD="/usr/bin/time -v openroad" and YOSYS="/usr/bin/time -v yosys"."""
import os
import re
import sys

STAGES = ["1_synth", "2_floorplan", "3_1_global", "3_place", "4_cts", "5_1_global_route",
          "5_route", "5_route_extract", "5_2_eco", "5_2_eco_route_1",
          "5_2_eco_route_2", "5_2_eco_route_3", "5_3_repair", "5_4_touchup", "6_final", "6_gds",
          "6_views_ss", "6_views_ff", "6_views_func", "6_views_shift", "6_views_manifest"]


def seconds(text):
    parts = [float(part) for part in text.split(":")]
    total = 0.0
    for part in parts:
        total = total * 60 + part
    return total


def clock(value):
    value = int(round(value))
    return "%d:%02d:%02d" % (value // 3600, value % 3600 // 60, value % 60)


logs = sys.argv[1] if len(sys.argv) > 1 else "build/mtt/logs"
rows = []
for stage in STAGES:
    path = os.path.join(logs, stage + ".log")
    if not os.path.exists(path):
        rows.append((stage, "not run", "", ""))
        continue
    text = open(path, errors="replace").read()
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
    user = re.search(r"User time \(seconds\): (\S+)", text)
    system = re.search(r"System time \(seconds\): (\S+)", text)
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    if not (wall and user and system and peak):
        rows.append((stage, "no time record", "", ""))
        continue
    cpu = float(user.group(1)) + float(system.group(1))
    rows.append((stage, clock(seconds(wall.group(1))), clock(cpu), "%.1f" % (int(peak.group(1)) / 1048576)))

print("%-18s %10s %10s %8s" % ("stage", "wall", "cpu", "peak GB"))
for row in rows:
    print("%-18s %10s %10s %8s" % row)
missing = [row[0] for row in rows if row[2] == ""]
sys.exit(1 if missing else 0)
