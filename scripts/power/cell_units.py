#!/usr/bin/env python3
# Unit of each cell of a flat netlist
import collections
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: cell_units.py NETLIST.v MODULE OUTPUT.txt")
netlist_path, module, output_path = sys.argv[1:]
output_pins = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
small_net = 16


def unit_of(name):
    name = name.lstrip("{ \\").strip()
    name = re.sub(r"^clknet_\w*?_(?=u_)", "", name)
    if "." not in name:
        return None
    return re.sub(r"\[.*", "", name.split(".", 1)[0])


# read the module's cells and the nets on their pins
text = open(netlist_path).read()
match = re.search(r"^module %s\b(.*?)^endmodule" % re.escape(module), text, re.M | re.S)
if not match:
    sys.exit("cell units: no module %s in %s" % (module, netlist_path))
cells = []
for cell in re.finditer(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);$", match.group(1), re.M | re.S):
    kind, name, body = cell.groups()
    if kind in ("input", "output", "wire", "assign"):
        continue
    pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+ |[^()])*?)\)", body)]
    cells.append((name.lstrip("\\"), kind, pins))

# put the clock network's buffers in units of their own
# The tree builder names its buffers after the net that they drive
# (clkbuf_3_2__f_u_store), which reads as a unit of its own, and its dummy
# loads take the unit of the gated clock that they load. The flow's trunk to
# the slices and its delay buffers are named by the flow.
clock_units = [(r"block_clk_", "clock_trunk"), (r"(delaybuf_|sram_clkdly)", "clock_delay"),
               (r"(clkbuf_|clkload|sram_clkbuf)", "clock_tree")]
units = {}
for name, _, _ in cells:
    for pattern, unit in clock_units:
        if re.match(pattern, name):
            units[name] = unit
            break

# name each cell's unit from its own names
# Synthesis keeps the unit's instance path in the names of registers and of
# many nets (u_seq.g_entry[3].u_entry.state), but most gates get a number.
# A gate takes the unit named by its own name, else by the net it drives,
# else by most of its named inputs.
for name, _, pins in cells:
    if name in units:
        continue
    unit = unit_of(name)
    if unit is None:
        driven = [unit_of(net) for pin, net in pins if pin in output_pins]
        driven = [unit for unit in driven if unit]
        if driven:
            unit = driven[0]
    if unit is None:
        inputs = collections.Counter(unit_of(net) for pin, net in pins if pin not in output_pins)
        inputs.pop(None, None)
        if inputs:
            unit = inputs.most_common(1)[0][0]
    if unit:
        units[name] = unit

# spread the units over small nets
# Gates still without a unit take the one that most of their neighbours on
# small nets have. Cells left over belong to the module itself.
members = collections.defaultdict(list)
for name, _, pins in cells:
    for _, net in pins:
        if net:
            members[net].append(name)
neighbours = collections.defaultdict(dict)
for net, names in members.items():
    if len(names) <= small_net and not net.startswith("clknet_"):
        for name in names:
            neighbours[name].update(dict.fromkeys(names))
for _ in range(20):
    found = {}
    for name, _, _ in cells:
        if name not in units:
            votes = collections.Counter(units[other] for other in neighbours[name] if other in units)
            if votes:
                found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    units.update(found)

# write one line for each cell
counts = collections.Counter()
with open(output_path, "w") as output:
    for name, _, _ in cells:
        unit = units.get(name, module)
        counts[unit] += 1
        output.write("%s %s\n" % (name, unit))
print("cell units: %d cells of %s in %d units (%s)" % (len(cells), module, len(counts),
      ", ".join("%s %d" % item for item in counts.most_common())))
