#!/usr/bin/env python3
"""Writes the miter of the frame unit and its copy with the top key entry changed."""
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
        sys.exit(f"top_key_entry_miter: port line not understood: {line.strip()}")
    direction, kind, packed, name, unpacked = match.groups()
    ports.append((direction, f"{kind} {packed.strip()}".strip(), name, unpacked.strip()))

# registers, each variable assigned with <= once or more
body = text[text.index(");", start):]

# the module's own sizes, in package terms
sizes = dict(re.findall(r"^\s*localparam int (\w+) = ([^;]+);", body, re.M))


def resolve(expression):
    for _ in range(len(sizes)):
        expression = re.sub(r"\b\w+\b", lambda word: f"({sizes[word.group(0)]})" if word.group(0) in sizes
                            else word.group(0), expression)
    return expression


registers = sorted(set(re.findall(r"^\s+(\w+)(?:\[[^\]]*\])*\s*<=", body, re.M)))
if "window_key_n" not in registers or "ahead" not in registers:
    sys.exit("top_key_entry_miter: window_key_n or ahead is no longer a register")


def unpacked_size(name):
    match = re.search(r"^\s*logic\b[^;]*\b" + name + r"\s*\[(\w+)\]\s*;", body, re.M)
    return resolve(match.group(1)) if match else None


lines = ["// Written by formal/top_key_entry_miter.py from rtl/wfe_lane_frame.sv.",
         "module top_key_entry_miter",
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
lines.append("    // every register but the end window's keys")
for name in registers:
    if name == "window_key_n":
        continue
    size = unpacked_size(name)
    if size:
        lines.append(f"    for (int i = 0; i < {size}; i++) assert (gold.{name}[i] == gate.{name}[i]);")
    else:
        lines.append(f"    assert (gold.{name} == gate.{name});")
lines.append("")
lines.append("    // keys of the recent rows and of the rows ahead, the rest unused")
lines.append(f"    for (int j = 0; j < {resolve('WINDOW')}; j++)")
lines.append(f"      if (j < {resolve('RECENT')} + 32'(gold.ahead)) assert (gold.window_key_n[j] == gate.window_key_n[j]);")
lines.append("")
lines.append("    // refill bound")
lines.append("    assert (gold.read_rows != 2'd3 && gold.load_rows != 2'd3);")
lines.append(f"    assert (32'(gold.ahead) + 32'(gold.pending_rows) <= {resolve('AHEAD')});")
lines.append("  end")
lines.append("")
lines.append("endmodule")
open(target, "w").write("\n".join(lines) + "\n")
