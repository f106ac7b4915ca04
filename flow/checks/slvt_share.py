# ----------------------------------------------------------------------
# slvt_share.py    SLVT share of a level's final netlist
# ----------------------------------------------------------------------

import os
import re
import sys

level, netlist = sys.argv[1], sys.argv[2]
limit = float(os.environ.get("SLVT_LIMIT_PCT", "25"))


def verdict(ok, text):
    print(f"{'slvt':<12} {level:<11} {'pass' if ok else 'FAIL'} {text}")
    sys.exit(0 if ok else 1)


if not os.path.isfile(netlist):
    verdict(False, f"no final netlist {netlist}")

# Every instance is a kit cell, a register file or a partition copy.
# Taps, fill and decaps have no function and are not counted.
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.S)
kit_cell = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
others = {"fakeregfile_128x64", "sre_bucket"}
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1", "reg"}

with open(netlist) as handle:
    text = handle.read()

count = {"R": 0, "L": 0, "SL": 0}
excluded = 0
unknown = set()
modules = re.findall(r"^module\s+(\w+)", text, re.M)
for statement in text.split(";"):
    body = re.sub(r"^\s*(endmodule\s*)+", "", statement)
    found = instance.match(body)
    if not found or found.group(1) in keywords:
        continue
    master = found.group(1)
    cell = kit_cell.match(master)
    if cell and physical.match(master):
        excluded += 1
    elif cell:
        count[cell.group(2)] += 1
    elif master not in others and master not in modules:
        unknown.add(master)

total = sum(count.values())
if unknown:
    verdict(False, f"{netlist} holds instances of unknown cells: {' '.join(sorted(unknown)[:5])}")
if total == 0:
    verdict(False, f"{netlist} holds no standard cell")

share = 100.0 * count["SL"] / total
verdict(share <= limit,
        f"SLVT {count['SL']} of {total} standard cells, {share:.1f}% (RVT {count['R']}, LVT {count['L']}; "
        f"{excluded} tap, fill and decap cells not counted), limit {limit:g}%")
