# ----------------------------------------------------------------------
# cut_reset.py    Netlist copy with one output flop's reset cut
# ----------------------------------------------------------------------

import re
import sys

source_path, target_path, port = sys.argv[1], sys.argv[2], sys.argv[3]

output_pins = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
passing = re.compile(r"^(BUF|INV|HB)")
flop = re.compile(r"^(DFF|SDF)")
instance = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\S+(?: (?=\)))?)\s*\)")
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}

with open(source_path) as handle:
    text = handle.read()

# Drivers and pins of every instance
drivers = {}
pins = {}
aliases = {}
for statement in text.split(";"):
    body = statement.strip()
    if body.startswith("assign"):
        left, right = body[len("assign"):].split("=")
        aliases[left.strip()] = right.strip()
        continue
    if body.startswith("endmodule"):
        body = body[len("endmodule"):].strip()
    found = instance.match(body)
    if not found or found.group(1) in keywords:
        continue
    master, name = found.group(1), found.group(2)
    pins[name] = (master, dict(connection.findall(found.group(3))))
    for pin, net in pins[name][1].items():
        if pin in output_pins:
            drivers[net.strip()] = name

# Back from the port through buffers and inverters to its flop
net = port
chain = []
while True:
    net = aliases.get(net, net)
    if net not in drivers:
        sys.exit(f"cut_reset.py: no driver of {net} on the way back from {port}")
    name = drivers[net]
    master, connections = pins[name]
    chain.append(f"{name} ({master})")
    if flop.match(master):
        break
    if not passing.match(master) or "A" not in connections:
        sys.exit(f"cut_reset.py: {port} is driven through {master} {name}, not a buffer or a flop")
    net = connections["A"].strip()

# The flop's data input takes its own output, so the flop keeps the unknown
# value it starts with, as if its reset were cut.
output_net = connections.get("QN", connections.get("Q")).strip()
data_net = connections["D"]
pattern = re.compile(r"(\s" + re.escape(master) + r"\s+" + re.escape(name) + r"\s*\([^;]*?\.D\s*\()" +
                     re.escape(data_net) + r"\)")
doctored, count = pattern.subn(lambda match: match.group(1) + output_net + " )", text)
if count != 1:
    sys.exit(f"cut_reset.py: data input of {name} found {count} times")

with open(target_path, "w") as handle:
    handle.write(doctored)
print(f"cut_reset.py: {port} comes from {' <- '.join(chain)}, whose D now takes {output_net}")
