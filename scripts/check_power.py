#!/usr/bin/env python3
"""The workload test of the top-level testbench runs with the level's netlist in place of its
RTL, its flops started at random values, since registers that no reset reaches would otherwise
stay unknown and count no toggles. The simulator records every net's activity in the loaded and
the idle window that the test reports. It lists a net once, under the net's own name, which
the timer matches to no cell pin, so each pin is given its net's activity in a SAIF file of its
own. The timer then sums the standard cells of each instance, clock tree included."""
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from verilog_netlist import net_bits, read_netlist

WINDOWS = ("loaded", "idle")
CLOCK_SLEW_PS = 60

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--instances", required=True, help="paths of the level's instances under the testbench")
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--libs", required=True, help="Liberty files of the power corner")
parser.add_argument("--rtl", required=True, help="RTL of the design, less the level's own module")
parser.add_argument("--bench", required=True)
parser.add_argument("--models", required=True, help="cell and memory models")
parser.add_argument("--sim", required=True, help="gate-level run line: TOP [--random-start] [--activity SAIF SCOPE FROM UNTIL] FILE...")
parser.add_argument("--timer", required=True, help="timer command line that runs a Tcl script")
parser.add_argument("--limit", type=float, help="largest idle share of each instance, percent")
parser.add_argument("--summary", help="JSON of each instance's loaded and idle power, in W")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()
level = args.level
work = Path(args.work)


def stop(message):
    print(f"FAIL idle_power {level}: {message}")
    sys.exit(1)


def run(command, log, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, **options)
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} ran past {args.timeout} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    return result


# simulation
def simulate(files):
    full = run(["sh", args.sim, "uoc_tb", "--random-start"] + files, work / "workload.log")
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", full.stdout, re.M))
    if full.returncode != 0 or not re.search(r"^BENCH PASS$", full.stdout, re.M):
        stop(f"the workload run failed (exit {full.returncode}), see {work / 'workload.log'}")
    bounds = {}
    for window, name in zip(WINDOWS, ("load", "idle")):
        try:
            bounds[window] = (int(figures[f"{name}_start_ns"]) * 1000, int(figures[f"{name}_end_ns"]) * 1000)
        except KeyError:
            stop(f"the workload run reports no {name} window")
    if not bounds["loaded"][0] < bounds["loaded"][1] <= bounds["idle"][0] < bounds["idle"][1]:
        stop(f"windows out of order: {bounds}")

    def record(window):
        start, end = bounds[window]
        saif = work / f"{window}.saif"
        command = ["sh", args.sim, "uoc_tb", "--random-start", "--activity", str(saif), "uoc_tb.dut", str(start), str(end)]
        result = run(command + files, work / f"{window}.log")
        if result.returncode != 0 or not saif.is_file():
            stop(f"the {window} activity run failed (exit {result.returncode}), see {work / f'{window}.log'}")
        return saif

    with ThreadPoolExecutor(len(WINDOWS)) as pool:
        saifs = dict(zip(WINDOWS, pool.map(record, WINDOWS)))
    return saifs, bounds


# activity
def read_saif(path, scope):
    duration = None
    records = {}
    stack = []
    entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(line.split()[1].replace("\\", ""))
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            elif stack and stack[-1] is None and stack[:-1] == scope:
                match = entry.match(line)
                if match:
                    records[match.group(1).replace("\\", "")] = tuple(int(value) for value in match.groups()[1:])
    return duration, records


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_pin_saif(path, instance, module, duration, records):
    ports, instances, assigns = module
    aliases = {}
    for target, source in assigns:
        aliases.setdefault(target, []).append(source)
        aliases.setdefault(source, []).append(target)

    def record(net):
        if net in records:
            return records[net]
        for alias in aliases.get(net, []):
            if alias in records:
                return records[alias]
        if re.fullmatch(r"1'b[01]", net):
            value = int(net[-1])
            return (0, duration, 0, 0) if value else (duration, 0, 0, 0)
        return None

    def line(pin, values):
        return f"({escape(pin)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))"

    missing = []
    unknown_time = 0
    nets = 0
    out = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
           "(TIMESCALE 1 ps)", f"(DURATION {duration})", f"(INSTANCE {escape(instance)}", "(NET"]
    for port, (_, high, low) in ports.items():
        bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for bit in bits:
            values = record(bit)
            if values:
                out.append(line(bit, values))
    out.append(")")
    for cell, name, pins in instances:
        entries = []
        for pin, connection in pins.items():
            bits = net_bits(connection)
            for index, net in enumerate(bits):
                pin_bit = pin if len(bits) == 1 and not connection.strip().startswith("{") else f"{pin}[{len(bits) - 1 - index}]"
                values = record(net)
                if values is None:
                    missing.append(f"{name}/{pin_bit}")
                    continue
                entries.append(line(pin_bit, values))
                unknown_time += values[2]
                nets += 1
        if entries:
            out += [f"(INSTANCE {escape(name)}", "(NET"] + entries + [")", ")"]
    out += [")", ")"]
    Path(path).write_text("\n".join(out) + "\n")
    return missing, unknown_time / max(1, nets * duration)


# power
def report(instance, window, saif):
    name = f"{instance}_{window}"
    environment = {"POWER_LEVEL": level, "POWER_NETLIST": args.netlist, "POWER_SPEF": args.spef,
                   "POWER_SDC": args.sdc, "POWER_LIBS": args.libs, "POWER_SAIF": str(saif),
                   "POWER_SCOPE": instance, "POWER_JSON": str(work / f"{name}.json"),
                   "POWER_GROUPS_JSON": str(work / f"{name}_groups.json")}
    command = args.timer.split() + [str(Path(__file__).with_suffix(".tcl"))]
    result = run(command, work / f"{name}_timer.log", env={**os.environ, **environment})
    if result.returncode != 0 or not all((work / f"{name}{part}.json").is_file() for part in ("", "_groups")):
        stop(f"the timer failed on {name}, see {work / f'{name}_timer.log'}")
    counts = [re.search(rf"^{kind}\s+(\d+)$", result.stdout, re.M) for kind in ("saif", "unannotated")]
    if not all(counts):
        stop(f"no annotation count for {name}, see {work / f'{name}_timer.log'}")
    annotated, unannotated = (int(count.group(1)) for count in counts)

    # A layout without its clock tree drives every flop from one net, whose slew makes the
    # flops' internal power meaningless.
    slew = re.search(r"^clock pin slew ([\d.]+)$", result.stdout, re.M)
    if not slew or float(slew.group(1)) > CLOCK_SLEW_PS:
        stop(f"clock pins of {instance} reach {slew.group(1) if slew else 'an unknown'} ps of slew against "
             f"{CLOCK_SLEW_PS} ps, so the layout has no clock tree to measure")
    cells = json.loads((work / f"{name}.json").read_text())
    clock = json.loads((work / f"{name}_groups.json").read_text())["Clock"]["total"]
    return sum(cell["total"] for cell in cells), clock, annotated, unannotated


def main():
    work.mkdir(parents=True, exist_ok=True)
    files = args.bench.split() + args.rtl.split() + [args.netlist] + args.models.split() + ["+test=workload"]
    for path in files[:-1] + [args.spef, args.sdc] + args.libs.split():
        if not Path(path).is_file():
            stop(f"cannot read {path}")
    modules = {}
    try:
        read_netlist(args.netlist, modules)
    except ValueError as error:
        stop(str(error))
    if level not in modules:
        stop(f"{args.netlist} has no module {level}")

    saifs, bounds = simulate(files)

    shares = []
    lines = []
    summary = {}
    for path in args.instances.split():
        instance = path.split("/")[-1]
        power = {}
        for window in WINDOWS:
            duration, records = read_saif(saifs[window], ["uoc_tb"] + path.split("/"))
            if not records or not duration:
                stop(f"{saifs[window]} holds no activity of {instance}")
            pin_saif = work / f"{instance}_{window}_pins.saif"
            missing, unknown = write_pin_saif(pin_saif, instance, modules[level], duration, records)
            if missing:
                stop(f"{len(missing)} pins of {instance} have no activity in the {window} window, first {missing[0]}")
            cells, clock, annotated, unannotated = report(instance, window, pin_saif)
            if unannotated:
                stop(f"{instance} {window}: the timer annotated {annotated} pins and left {unannotated}")
            power[window] = (cells, clock, unknown)
        share = 100 * power["idle"][0] / power["loaded"][0]
        shares.append((share, instance))
        summary[instance] = {"loaded": power["loaded"][0], "idle": power["idle"][0]}
        lines.append(f"{instance}: loaded {power['loaded'][0] * 1e3:.3f} mW (clock {power['loaded'][1] * 1e3:.3f}), "
                     f"idle {power['idle'][0] * 1e3:.3f} mW (clock {power['idle'][1] * 1e3:.3f}), "
                     f"share {share:.1f}%, unknown net time {100 * power['loaded'][2]:.0f}% loaded, "
                     f"{100 * power['idle'][2]:.0f}% idle")
    print("\n".join(lines))
    worst, where = max(shares)
    windows = ", ".join(f"{window} {bounds[window][0] // 1000}-{bounds[window][1] // 1000} ns" for window in WINDOWS)
    if args.summary:
        Path(args.summary).write_text(json.dumps({"level": level, "windows": windows, "instances": summary}, indent=1) + "\n")
    # Without a limit the level is only measured, and the block's total is judged elsewhere.
    if args.limit is None:
        print(f"PASS idle_power {level}: measured, idle standard-cell power at most {worst:.1f}% of loaded "
              f"({where}), windows {windows}")
        sys.exit(0)
    verdict = "PASS" if worst <= args.limit else "FAIL"
    print(f"{verdict} idle_power {level}: idle standard-cell power at most {worst:.1f}% of loaded "
          f"({where}), limit {args.limit:g}%, windows {windows}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
