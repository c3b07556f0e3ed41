#!/usr/bin/env python3
"""Writes the miter of the frame unit and a mutated copy, every output and register equal."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# ports
start = text.index("module wfe_lane_frame")
header = text[start:text.index(");", start)]
port_pattern = re.compile(r"^\s*(input|output)\s+(\w+)\s*((?:\[[^\]]*\]\s*)*)(\w+)\s*((?:\[[^\]]*\]\s*)*),?\s*$")
ports = []
for line in header.splitlines():
    if not re.match(r"^\s*(input|output)\b", line):
        continue
    match = port_pattern.match(line)
    if not match:
        sys.exit(f"frame_miter: port line not understood: {line.strip()}")
    direction, kind, packed, name, unpacked = match.groups()
    ports.append((direction, f"{kind} {packed.strip()}".strip(), name, unpacked.strip()))

# registers, each variable assigned with <= once or more
body = text[text.index(");", start):]
sizes = dict(re.findall(r"^\s*localparam int (\w+) = ([^;]+);", body, re.M))


def resolve(expression):
    for _ in range(len(sizes)):
        expression = re.sub(r"\b\w+\b", lambda word: f"({sizes[word.group(0)]})" if word.group(0) in sizes
                            else word.group(0), expression)
    return expression


registers = sorted(set(re.findall(r"^\s+(\w+)(?:\[[^\]]*\])*\s*<=", body, re.M)))
if len(registers) < 90:
    sys.exit(f"frame_miter: only {len(registers)} registers found")


def unpacked_size(name):
    match = re.search(r"^\s*logic\b[^;]*\b" + name + r"\s*\[(\w+)\]\s*;", body, re.M)
    return resolve(match.group(1)) if match else None


lines = ["// Written by formal/frame_miter.py from rtl/wfe_lane_frame.sv.",
         "module frame_miter",
         "  import wfe_pkg::*;",
         "("]
inputs = [port for port in ports if port[0] == "input"]
outputs = [port for port in ports if port[0] == "output"]
for number, (direction, kind, name, unpacked) in enumerate(inputs):
    comma = "," if number < len(inputs) - 1 else ""
    lines.append(f"  input {kind} {name} {unpacked}".rstrip() + comma)
lines.append(");")
lines.append("")
for direction, kind, name, unpacked in outputs:
    for side in ("gold", "gate"):
        lines.append(f"  {kind} {side}_{name} {unpacked};".replace(" ;", ";"))
lines.append("")
for module, side in (("wfe_lane_frame", "gold"), ("wfe_lane_frame_mutant", "gate")):
    connections = [f".{name}({name})" for _, _, name, _ in inputs]
    connections += [f".{name}({side}_{name})" for _, _, name, _ in outputs]
    lines.append(f"  {module} {side} (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

lines.append("  always_comb begin")
lines.append("    // every output in every cycle")
for _, _, name, unpacked in outputs:
    if unpacked:
        size = unpacked.strip("[]")
        lines.append(f"    for (int i = 0; i < {size}; i++) assert (gold_{name}[i] == gate_{name}[i]);")
    else:
        lines.append(f"    assert (gold_{name} == gate_{name});")
lines.append("")
lines.append("    // every register")
for name in registers:
    size = unpacked_size(name)
    if size:
        lines.append(f"    for (int i = 0; i < {size}; i++) assert (gold.{name}[i] == gate.{name}[i]);")
    else:
        lines.append(f"    assert (gold.{name} == gate.{name});")
lines.append("  end")
lines.append("")
lines.append("endmodule")
open(target, "w").write("\n".join(lines) + "\n")
print(f"frame_miter: {len(outputs)} outputs and {len(registers)} registers")
