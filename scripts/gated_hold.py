#!/usr/bin/env python3
"""Worst hold among registers clocked through a clock gate, from sign-off's slack tables."""
import collections
import re
import sys

netlist, *tables = sys.argv[1:]
text = open(netlist).read()

# Instances and their pin connections in the flat netlist view
instance_re = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
pin_re = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)?\s*\)')
cells = {}
outputs = {}
loads = collections.defaultdict(list)
for match in instance_re.finditer(text):
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    if cell in ('module', 'input', 'output', 'wire'):
        continue
    name = name.lstrip('\\')
    cells[name] = cell
    for pin_match in pin_re.finditer(body):
        pin, net = pin_match.group(1), (pin_match.group(2) or '').strip().lstrip('\\')
        if not net:
            continue
        if pin in ('Y', 'GCLK', 'QN', 'Q'):
            outputs[(name, pin)] = net
        else:
            loads[net].append((name, pin))

# Registers reached from a gate's GCLK through buffers and inverters only
gate_of = {}
for name, cell in cells.items():
    if not cell.startswith('ICG'):
        continue
    nets = [outputs.get((name, 'GCLK'))]
    while nets:
        net = nets.pop()
        for load, pin in loads.get(net, []):
            if re.match(r'(BUF|INV|HB)', cells[load]) and pin == 'A':
                nets.append(outputs.get((load, 'Y')))
            elif pin == 'CLK':
                gate_of[load] = name
if not gate_of:
    sys.exit(f"gated_hold: no register behind a clock gate in {netlist}")
gates = sum(1 for cell in cells.values() if cell.startswith('ICG'))
print(f"gated_hold: {len(gate_of)} registers behind {gates} clock gates")

# Worst hold over those endpoints, and over scan links between registers of different gates
for table in tables:
    worst = {}
    rows = 0
    for line in open(table):
        fields = line.rstrip('\n').split('\t')
        if fields[:3] != ['slack', 'min', 'hold']:
            continue
        rows += 1
        slack, end, start = float(fields[4]), fields[5], fields[6]
        end_instance = end.rsplit('/', 1)[0]
        start_instance = start.rsplit('/', 1)[0]
        if end_instance not in gate_of:
            continue
        kinds = ['behind a gate']
        if end.endswith('/SI') and gate_of.get(start_instance, gate_of[end_instance]) != gate_of[end_instance]:
            kinds.append('scan link between gates')
        for kind in kinds:
            if kind not in worst or slack < worst[kind][0]:
                worst[kind] = (slack, end, start)
    if not rows:
        sys.exit(f"gated_hold: no hold rows in {table}")
    for kind, (slack, end, start) in worst.items():
        print(f"{table}: {kind}: {slack * 1000:+.1f} ps at {end} from {start}")
