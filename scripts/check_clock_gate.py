#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--gate", default="u_clock_gate")
parser.add_argument("--frames", type=int, default=1)
parser.add_argument("--work", required=True)
parser.add_argument("--rounds", type=int, default=8)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("sources", nargs="+")
args = parser.parse_args()


def fail(message):
    print(f"FAIL clock_gate {args.top}: {message}")
    sys.exit(1)


def yosys(script, log):
    path = os.path.join(args.work, script[0])
    with open(path, "w") as handle:
        handle.write(script[1])
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", path], capture_output=True,
                                text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail("yosys is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{script[0]} ran past {args.timeout} s, so the proof is undecided")
    return result.returncode


os.makedirs(args.work, exist_ok=True)
for source in args.sources:
    if not os.path.isfile(source):
        fail(f"cannot read {source}")

# ungated design, one flop cell a bit slice
design = os.path.join(args.work, "design.il")
elaborate = f"""read_slang --ignore-assertions --unroll-limit 1000000 --top {args.top} {' '.join(args.sources)}
hierarchy -top {args.top}
proc
flatten
memory_map
opt
dffunmap
opt_clean
write_rtlil {design}
"""
if yosys(("elaborate.ys", elaborate), os.path.join(args.work, "elaborate.log")) != 0:
    fail("the design did not elaborate, see elaborate.log")

with open(design) as handle:
    text = handle.read()
module = re.search(r"^module \\" + re.escape(args.top) + r"\n(.*?)^end\n", text, re.S | re.M)
if not module:
    fail(f"no module {args.top} after elaboration")
body = module.group(1)

cells = re.findall(r"^  cell (\S+) (\S+)\n(.*?)^  end\n", body, re.S | re.M)
gates = [(kind, name, pins) for kind, name, pins in cells
         if name.startswith("\\" + args.gate + ".") and kind.startswith("\\ICG")]
if len(gates) != 1:
    fail(f"found {len(gates)} clock gate cells under {args.gate}")
gate_pins = dict(re.findall(r"^    connect \\(\w+) (.*)$", gates[0][2], re.M))
gated_clock = gate_pins.get("GCLK")
enable = gate_pins.get("ENA")
if not gated_clock or not enable:
    fail("the clock gate cell has no GCLK or ENA connection")

# registers on the gated clock, and the flops on the free clock for the count
gated = []
free = 0
for kind, name, pins in cells:
    if kind in ("$dff", "$adff", "$dffe", "$sdff", "$dffsr", "$aldff", "$dlatch"):
        connections = dict(re.findall(r"^    connect \\(\w+) (.*)$", pins, re.M))
        if kind != "$dff":
            fail(f"register {name} is a {kind} after unmapping")
        if connections["CLK"] == gated_clock:
            width = int(re.search(r"parameter \\WIDTH (\d+)", pins).group(1))
            gated.append((name, width, connections["D"], connections["Q"]))
        else:
            free += 1
if not gated:
    fail("no register is on the gated clock")

# One check bit a register: the gate is open, or the next state equals the current one.
def check_cells(registers):
    cells = [f"  wire width {len(registers)} \\hold_ok\n"]
    for index, (name, width, next_state, state) in enumerate(registers):
        cells.append(f"""  wire $hold_same_{index}
  cell $eq $hold_eq_{index}
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH {width}
    parameter \\B_WIDTH {width}
    parameter \\Y_WIDTH 1
    connect \\A {next_state}
    connect \\B {state}
    connect \\Y $hold_same_{index}
  end
  cell $or $hold_or_{index}
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH 1
    parameter \\B_WIDTH 1
    parameter \\Y_WIDTH 1
    connect \\A {enable}
    connect \\B $hold_same_{index}
    connect \\Y \\hold_ok [{index}]
  end
""")
    cells.append(f"""  wire $hold_all
  cell $reduce_and $hold_reduce
    parameter \\A_SIGNED 0
    parameter \\A_WIDTH {len(registers)}
    parameter \\Y_WIDTH 1
    connect \\A \\hold_ok
    connect \\Y $hold_all
  end
  cell $assert $hold_assert
    connect \\A $hold_all
    connect \\EN 1'1
  end
""")
    return "".join(cells)


# Theorem 2 of the reference: from any state, the ungated design runs the given number of
# frames, and in the frame after them every gated register must hold while the gate is closed.
# Reset and every input stay free in all frames. A counterexample names the registers that
# change in it, and those leave the next round, so that every such register is listed.
frames = args.frames + 1
gate_cell = gates[0][1][1:]
end = module.end(1)
checked = os.path.join(args.work, "checked.il")
log = os.path.join(args.work, "prove.log")
prove = f"""read_rtlil {checked}
delete {args.top}/{gate_cell}
sat -seq {frames} -prove-skip {args.frames} -prove-asserts -show hold_ok -verify {args.top}
"""
summary = (f"{len(gated)} register slices on the gated clock ({free} on the free clock), "
           f"{args.frames} free frames before the checked one")


def base(register):
    return register[3].split(" ")[0].lstrip("\\")


remaining = list(gated)
broken = []
for round in range(args.rounds):
    with open(checked, "w") as handle:
        handle.write(text[:end] + check_cells(remaining) + text[end:])
    status = yosys(("prove.ys", prove), log)
    with open(log) as handle:
        proof = handle.read()
    if status == 0 and "no model found: SUCCESS" in proof:
        break
    values = re.findall(r"\\hold_ok\s+\S+\s+\S+\s+([01x]+)", proof)
    if "model found: FAIL" not in proof or not values or len(values[-1]) != len(remaining):
        fail(f"the proof ended without a verdict (exit {status}), see {log}")
    held = values[-1][::-1]
    failed = {base(register) for register, value in zip(remaining, held) if value == "0"}
    broken += [register for register in remaining if base(register) in failed]
    remaining = [register for register in remaining if base(register) not in failed]
else:
    names = sorted({base(register) for register in broken})
    fail(f"registers change while {args.gate} is closed, and the proof stopped after {args.rounds} "
         f"rounds: {', '.join(names)}; {summary}")

if not broken:
    print(f"PASS clock_gate {args.top}: every register holds while {args.gate} is closed, {summary}")
    sys.exit(0)
names = sorted({base(register) for register in broken})
fail(f"{len(broken)} register slices change while {args.gate} is closed: {', '.join(names)}; {summary}")
