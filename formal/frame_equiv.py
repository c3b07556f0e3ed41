#!/usr/bin/env python3
"""Writes the frame unit of an earlier commit and the current one for Yosys's equivalence passes."""
import re
import sys

base_path, current_path, gold_path, gate_path = sys.argv[1:5]
base = open(base_path).read()
current = open(current_path).read()

# Registers that only the current unit has, each with its value in terms of
# the earlier unit's registers. The earlier unit gets a wire of that name.
ADDED = {
    "back_gap": "e - b",
}

# Relations of the earlier unit that the current one relies on, as a wire of
# one name in both units: its value in the earlier unit, then in the current.
KEPT = {
    "floor_check": ("floor_row - e - 1'b1", "floor_ahead"),
    "left_check": ("b - s", "front_left"),
}


def ports(text):
    start = text.index("module wfe_lane_frame")
    header = text[start:text.index(");", start)]
    found = [line.split("//")[0].strip().rstrip(",") for line in header.splitlines()
             if re.match(r"^\s*(input|output)\b", line)]
    return found, text[text.index(");", start):]


base_ports, base_body = ports(base)
current_ports, current_body = ports(current)
if base_ports != current_ports:
    sys.exit("frame_equiv: the two units do not have the same ports")


def registers(body):
    return set(re.findall(r"^\s+(\w+)(?:\[[^\]]*\])*\s*<=", body, re.M))


shared = registers(base_body)
if len(shared) < 90:
    sys.exit(f"frame_equiv: only {len(shared)} registers found")
missing = sorted(shared - registers(current_body))
if missing:
    sys.exit(f"frame_equiv: registers gone from the current unit: {' '.join(missing)}")
added = sorted(registers(current_body) - shared)
unknown = [name for name in added if name not in ADDED]
if unknown:
    sys.exit(f"frame_equiv: added registers without a stated value: {' '.join(unknown)}")


def append(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + "  // names for the equivalence check\n" + "".join(lines) + "\n" + text[end:]


gold_lines = []
gate_lines = []
for name in added:
    width = re.search(r"^\s*logic\s*(\[[^\]]*\])\s*" + name + r"\s*;", current_body, re.M).group(1)
    gold_lines.append(f"  (* keep *) logic {width} {name};\n  assign {name} = {ADDED[name]};\n")
for name, (gold_value, gate_value) in KEPT.items():
    for lines, value in ((gold_lines, gold_value), (gate_lines, gate_value)):
        lines.append(f"  (* keep *) logic [ROW_BITS-1:0] {name};\n  assign {name} = {value};\n")

gold = append(base.replace("module wfe_lane_frame\n", "module gold\n", 1), gold_lines)
gate = append(current.replace("module wfe_lane_frame\n", "module gate\n", 1), gate_lines)
open(gold_path, "w").write(gold)
open(gate_path, "w").write(gate)

# what the log must show as matched: every output and every register
outputs = [re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*$", port)[0] for port in base_ports if port.startswith("output")]
with open(gate_path.rsplit("/", 1)[0] + "/matched.txt", "w") as listing:
    listing.write("\n".join(sorted(set(outputs) | shared | set(added) | set(KEPT))) + "\n")
print(f"frame_equiv: {len(outputs)} outputs, {len(shared)} shared and {len(added)} added registers, "
      f"{len(KEPT)} kept relations")
