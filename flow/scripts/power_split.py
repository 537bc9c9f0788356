#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_split.py  Sign-off's workload power by group and leakage by Vt flavour
# ----------------------------------------------------------------------------
# Usage: power_split.py POWER_DIR
# POWER_DIR is the power folder of a signoff run (build/signoff/NAME/power):
# instances.tsv (instance, cell, internal, switching, leakage, total, in W)
# and clocks.log, whose 'GROUP clock NAME' lines name the clock network's
# cells. Prints the clock network, the macros (their Liberty power; the
# power that power.macro_mw states comes on top in signoff's figure) and
# the rest ("logic"), then leakage by flavour. A missing file, a line that
# does not parse or a cell of no known flavour stops the script.
import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: power_split.py POWER_DIR")
folder = sys.argv[1]
clock = set()
with open(folder + "/clocks.log") as f:
    for line in f:
        m = re.match(r"GROUP clock (\S+)", line)
        if m:
            clock.add(m.group(1))
if not clock:
    sys.exit("power_split.py: no 'GROUP clock' line in clocks.log")
total = collections.Counter()
leak = collections.Counter()
cells = collections.Counter()
rows = 0
with open(folder + "/instances.tsv") as f:
    next(f)
    for number, line in enumerate(f, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"power_split.py: instances.tsv line {number} has {len(fields)} fields")
        inst, cell, _internal, _switching, leakage, tot = fields
        rows += 1
        if cell.startswith("fakeram"):
            group, flavour = "macro", "macro"
        else:
            m = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
            if not m:
                sys.exit(f"power_split.py: cell {cell} of {inst} has no known flavour")
            group = "clock" if inst in clock else "logic"
            flavour = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[m.group(1)]
        total[group] += float(tot)
        leak[flavour] += float(leakage)
        cells[group] += 1
s = sum(total.values())
print(f"instances {rows}, clock group names {len(clock)}")
for g in sorted(total):
    print(f"{g:6s} {cells[g]:7d} cells {total[g]*1e3:8.3f} mW {100*total[g]/s:5.1f}%")
print(f"total  {s*1e3:8.3f} mW (Liberty power only)")
ls = sum(leak.values())
for fl in sorted(leak):
    print(f"leakage {fl:6s} {leak[fl]*1e3:8.4f} mW {100*leak[fl]/ls:5.1f}%")
print(f"leakage total {ls*1e3:.4f} mW")
