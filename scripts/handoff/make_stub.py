#!/usr/bin/env python3
# ==========================================================================
# make_stub.py : one-instance chip wrapper around wds_top
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?$")
SKIPPED = re.compile(r"^(//.*|import\s+[\w:*]+;|\(|)$")


def fail(text):
    print(f"ERROR {text}")
    sys.exit(2)


def read_ports(rtl, module):
    lines = rtl.read_text().splitlines()
    start = next((number for number, line in enumerate(lines)
                  if re.match(rf"^module\s+{module}\b", line.strip())), None)
    if start is None:
        fail(f"{rtl}: no module {module}")

    ports = []
    for number, line in enumerate(lines[start + 1:], start + 2):
        text = line.strip()
        if text == ");":
            return ports
        match = PORT.match(text)
        if match:
            direction, msb, lsb, name = match.groups()
            ports.append((direction, None if msb is None else (int(msb), int(lsb)), name))
        elif not SKIPPED.match(text):
            fail(f"{rtl}:{number}: unparsed port line: {text}")
    fail(f"{rtl}: port list of {module} has no end")


def write_stub(ports, module, stub, instance, path):
    names = [name for _, _, name in ports]
    text = [f"module {stub} ("]
    text += [f"  {name}{',' if index < len(names) - 1 else ''}" for index, name in enumerate(names)]
    text.append(");")

    for direction, bits, name in ports:
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        text.append(f"  {direction} {width}{name};")

    text.append("")
    text.append(f"  {module} {instance} (")
    text += [f"    .{name}({name}){',' if index < len(names) - 1 else ''}"
             for index, name in enumerate(names)]
    text.append("  );")
    text.append("endmodule")
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the one-instance chip wrapper")
    parser.add_argument("rtl", type=Path)
    parser.add_argument("--module", default="wds_top")
    parser.add_argument("--stub", default="wds_chip_stub")
    parser.add_argument("--instance", default="u_wds_top")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--ports", type=Path, required=True, help="port bits, one a line")
    args = parser.parse_args()

    if not args.rtl.is_file():
        fail(f"no file {args.rtl}")
    ports = read_ports(args.rtl, args.module)
    if not ports:
        fail(f"{args.rtl}: {args.module} has no ports")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    write_stub(ports, args.module, args.stub, args.instance, args.out)

    bits = []
    for direction, width, name in ports:
        if width is None:
            bits.append(f"{direction} {name}")
        else:
            step = -1 if width[0] >= width[1] else 1
            bits += [f"{direction} {name}[{index}]"
                     for index in range(width[0], width[1] + step, step)]
    args.ports.write_text("\n".join(bits) + "\n")
    print(f"{args.stub}: {len(ports)} ports, {len(bits)} bits, instance {args.instance} of {args.module}")


if __name__ == "__main__":
    main()
