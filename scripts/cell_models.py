#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("kit", help="folder of the kit's RVT cell models")
parser.add_argument("out")
parser.add_argument("--clock-to-output", default="0.02", help="flop output delay in ns")
args = parser.parse_args()

kit = Path(args.kit)
sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
if not sources:
    sys.exit(f"no RVT cell models in {kit}")

# Every file of the kit repeats the primitives, which are kept once.
block = re.compile(r"^(primitive|module)\s+(\w+)\b.*?^end\1\b", re.S | re.M)
primitives = {}
modules = {}
for source in sources:
    for match in block.finditer(source.read_text()):
        kind, name = match.group(1), match.group(2)
        table = primitives if kind == "primitive" else modules
        table.setdefault(name, match.group(0))

# Flop outputs get a delay, because in a zero-delay netlist a flop behind a deeper branch of the
# clock tree would take the new value of a flop on a shallower one.
delayed = 0
for name, text in modules.items():
    if not re.match(r"(SDF|DFF)[HL]", name):
        continue
    text, count = re.subn(r"^(\s*)buf\s*\((QN?),", rf"\1buf #({args.clock_to_output}) (\2,", text, flags=re.M)
    if count != 1:
        sys.exit(f"{name}: expected one output buffer, found {count}")
    modules[name] = text
    delayed += 1

# The kit has models of the RVT cells alone, so each is written again under its LVT name.
lines = ["`timescale 1ns/10ps"]
lines += primitives.values()
for name, text in modules.items():
    lines.append(text)
    if name.endswith("_ASAP7_75t_R"):
        lines.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text, count=1))

# physical cells
for threshold in "RL":
    for name in ["TAPCELL", "FILLER", "FILLERxp5"] + [f"DECAPx{size}" for size in (1, 2, 4, 6, 10)]:
        lines.append(f"module {name}_ASAP7_75t_{threshold};\nendmodule")

Path(args.out).write_text("\n\n".join(lines) + "\n")
print(f"{len(modules)} cells, {len(primitives)} primitives from {len(sources)} files, {delayed} flops delayed")
