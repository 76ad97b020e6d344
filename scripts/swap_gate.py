#!/usr/bin/env python3
# ==========================================================================
# swap_gate.py : netlist copy with one AND2 made an OR2
# ==========================================================================
# The gate taken is the first AND2 in the file, spares aside, whose output
# drives a flop's D pin or an output port, so the change reaches a compare
# point whatever the state.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

statement = re.compile(r'^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);\n', re.M | re.S)
pin = re.compile(r'\.(\w+)\(([^()]*)\)')

outputs = set()
for match in re.finditer(r'^ *output +(?:\[[^\]]*\] *)?([^;]+);', text, re.M):
    outputs.update(name.strip() for name in match.group(1).split(','))

instances = []
for match in statement.finditer(text):
    master, name, pins = match.groups()
    nets = {key: net.strip() for key, net in pin.findall(pins)}
    instances.append((match, master, name.strip(), nets))

# nets read at a compare point
observed = {nets['D'] for _, master, _, nets in instances
            if re.match(r'S?DF', master) and 'D' in nets}
observed |= {net for _, _, _, nets in instances for net in nets.values()
             if net.split('[')[0] in outputs}

for match, master, name, nets in instances:
    swapped = re.sub(r'^AND2(x\d+_ASAP7_75t_\w+)$', r'OR2\1', master)
    if swapped == master or name.startswith('spare_') or nets.get('Y') not in observed:
        continue
    start = match.start(1)
    text = text[:start] + swapped + text[start + len(master):]
    open(target, 'w').write(text)
    print(f'{name}: {master} made {swapped}, output {nets["Y"]}')
    break
else:
    sys.exit(f'{source}: no AND2 drives a flop or an output port')
