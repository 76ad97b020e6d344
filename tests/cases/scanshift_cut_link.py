#!/usr/bin/env python3
# ==========================================================================
# scanshift_cut_link.py : netlist copy with one scan link cut
# ==========================================================================
"""usage: scanshift_cut_link.py NETLIST.v OUT.v

The scan input of the middle scan flop in file order is tied low, so the
chain that holds it ends at the flop before and passes no pattern."""

import re
import sys

INSTANCE = re.compile(r"^ (SDFH\w+) (\\\S+|\S+) +\((.*?)\);", re.MULTILINE | re.DOTALL)


def main(source, target):
    with open(source) as handle:
        text = handle.read()

    links = []
    for match in INSTANCE.finditer(text):
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(3))
        if pin and not pin.group(1).startswith("scan_in"):
            links.append((match, pin))
    if not links:
        sys.exit(f"{source}: no scan flop fed by another")

    match, pin = links[len(links) // 2]
    start = match.start(3) + pin.start()
    end = match.start(3) + pin.end()
    with open(target, "w") as handle:
        handle.write(text[:start] + ".SI(1'b0)" + text[end:])
    print(f"{source}: scan input of {match.group(2)} cut from {pin.group(1)}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
