#!/usr/bin/env python3
# ==========================================================================
# scanshift_mixed_clock.py : netlist copy with one flop on another clock
# ==========================================================================
"""usage: scanshift_mixed_clock.py NETLIST.v OUT.v

The middle flop of those clocked straight from the busiest clock port is
moved to the clock port that clocks the fewest flops, so its chain mixes
two clock domains. It needs clock ports that reach flops unbuffered, as
before clock tree synthesis."""

import re
import sys

INSTANCE = re.compile(r"^ (SDFH\w+) (\\\S+|\S+) +\((.*?)\);", re.MULTILINE | re.DOTALL)


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    inputs = set()
    for declaration in re.findall(r"^ input\s+(?:\[[^\]]*\]\s*)?([^;]*);", text, re.MULTILINE):
        inputs.update(name.strip() for name in declaration.split(","))

    by_clock = {}
    for match in INSTANCE.finditer(text):
        pin = re.search(r"\.CLK\(([^()]*)\)", match.group(3))
        if pin and pin.group(1) in inputs:
            by_clock.setdefault(pin.group(1), []).append((match, pin))
    if len(by_clock) < 2:
        sys.exit(f"{source}: fewer than two clock ports reach scan flops directly")

    ranked = sorted(by_clock, key=lambda clock: len(by_clock[clock]))
    busiest, other = ranked[-1], ranked[0]
    match, pin = by_clock[busiest][len(by_clock[busiest]) // 2]
    start = match.start(3) + pin.start()
    end = match.start(3) + pin.end()
    with open(target, "w") as handle:
        handle.write(text[:start] + f".CLK({other})" + text[end:])
    print(f"{source}: {match.group(2)} moved from {busiest} to {other}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
