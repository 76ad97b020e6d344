#!/usr/bin/env python3
# ==========================================================================
# make_stub.py : one-instance wrapper around a level's module
# ==========================================================================

import argparse
import ast
import operator
import re
import sys
from pathlib import Path

PORT = re.compile(r"^(input|output)\s+logic\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)\s*,?$")
SKIPPED = re.compile(r"^(//.*|import\s+[\w:*]+;|\(|)$")
PARAMETER = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
             ast.FloorDiv: operator.floordiv}


def fail(text):
    print(f"ERROR {text}")
    sys.exit(2)


def evaluate(text, parameters, where):
    # integer widths of the package's parameters, + - * and / only
    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in parameters:
            return parameters[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -value(node.operand)
        fail(f"{where}: width {text} is not a sum of package parameters")

    try:
        tree = ast.parse(text.replace("/", "//"), mode="eval")
    except SyntaxError:
        fail(f"{where}: width {text} does not parse")
    return value(tree.body)


def read_parameters(package):
    parameters = {}
    for number, line in enumerate(package.read_text().splitlines(), 1):
        match = PARAMETER.match(line)
        if match:
            parameters[match.group(1)] = evaluate(match.group(2).split("//")[0].strip(), parameters,
                                                  f"{package}:{number}")
    return parameters


def read_ports(rtl, module, parameters):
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
            where = f"{rtl}:{number}"
            bits = None if msb is None else (evaluate(msb.strip(), parameters, where),
                                             evaluate(lsb.strip(), parameters, where))
            ports.append((direction, bits, name))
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
    parser.add_argument("--package", type=Path, action="append", default=[],
                        help="package whose parameters size the ports")
    args = parser.parse_args()

    parameters = {}
    for path in [args.rtl] + args.package:
        if not path.is_file():
            fail(f"no file {path}")
    for package in args.package:
        parameters.update(read_parameters(package))
    ports = read_ports(args.rtl, args.module, parameters)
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
