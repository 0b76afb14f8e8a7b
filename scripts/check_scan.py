#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

from verilog_netlist import net_bits, read_netlist, width

CHAINS = 4
COMPARED_BITS = 128
PERIOD_NS = 10

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--sim", required=True, help="run line of the simulator: TOP FILE...")
parser.add_argument("--timeout", type=int, default=900)
parser.add_argument("--netlist", action="append", required=True,
                    help="the level's netlist, then those of the blocks that it instantiates")
parser.add_argument("models", nargs="+", help="cell and memory models")
args = parser.parse_args()
level = args.level


def stop(message):
    print(f"FAIL scan {level}: {message}")
    sys.exit(1)


# chains
def is_flop(cell):
    return re.match(r"SDF[HL]x", cell) is not None


def trace_module(name, modules, traced):
    if name in traced:
        return traced[name]
    ports, instances, assigns = modules[name]
    sinks = {}
    for cell, instance, pins in instances:
        block = modules.get(cell)
        for pin, connection in pins.items():
            if block and pin in block[0]:
                bits = net_bits(connection, width(block[0][pin]))
                high = width(block[0][pin]) - 1
                for index, net in enumerate(bits):
                    sinks.setdefault(net, []).append((cell, instance, pins, f"{pin}[{high - index}]" if high else pin))
            else:
                for net in net_bits(connection):
                    sinks.setdefault(net, []).append((cell, instance, pins, pin))
    aliases = {}
    for target, source in assigns:
        aliases.setdefault(source, []).append(target)

    # A chain's nets also feed the functional logic, which is passed over, so the next element
    # is the one scan input, partition scan input or chain end reached through buffers and
    # inverters.
    def next_stops(net, end):
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == end:
                stops.append(("end", None, inverted))
            for target in aliases.get(net, []):
                pending.append((target, inverted))
            for cell, instance, pins, pin in sinks.get(net, []):
                if pin == "SI" and is_flop(cell):
                    stops.append(("flop", (instance, pins), inverted))
                elif cell in modules and pin.startswith("scan_in["):
                    stops.append(("block", (cell, instance, pins, int(pin[8:-1])), inverted))
                elif pin == "A" and re.match(r"(BUF|INV|HB|CKINVDC)", cell) and "Y" in pins:
                    pending.append((net_bits(pins["Y"])[0], inverted ^ bool(re.match(r"(INV|CKINVDC)", cell))))
        return stops

    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        end = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        flops = 0
        own = 0
        inverted = 0
        segments = []
        blocks_passed = set()
        while True:
            stops = next_stops(net, end)
            where = f"net {net} after {flops} flops"
            if not stops:
                stop(f"chain {chain} of {name} ends at {where}, short of {end}")
            if len(stops) > 1:
                stop(f"chain {chain} of {name} forks at {where} into {len(stops)} scan inputs or outputs")
            kind, target, inversion = stops[0]
            inverted ^= inversion
            if kind == "end":
                break
            if kind == "flop":
                instance, pins = target
                if instance in on_chain:
                    stop(f"chain {chain} of {name} meets {instance} a second time")
                on_chain.add(instance)
                net = net_bits(pins.get("QN", ""))[0]
                if not net:
                    stop(f"scan flop {instance} of {name} has no output")
                flops += 1
                own += 1
                inverted ^= 1
                continue
            cell, instance, pins, index = target
            if index != chain:
                stop(f"chain {chain} of {name} enters {instance} at scan_in[{index}]")
            if instance in blocks_passed:
                stop(f"chain {chain} of {name} meets {instance} a second time")
            blocks_passed.add(instance)
            inner_flops, inner_inverted, _ = trace_module(cell, modules, traced)[index]
            if own:
                segments.append(f"{own}")
                own = 0
            segments.append(f"{instance} {inner_flops}")
            flops += inner_flops
            inverted ^= inner_inverted
            out = net_bits(pins.get("scan_out", ""), width(modules[cell][0]["scan_out"]))
            net = out[len(out) - 1 - index]
        if own:
            segments.append(f"{own}")
        if flops == 0:
            stop(f"chain {chain} of {name} holds no scan flop")
        chains.append((flops, inverted, segments))

    # Every scan flop is on one chain, and every block on each chain.
    stray = [instance for cell, instance, _ in instances if is_flop(cell) and instance not in on_chain]
    if stray:
        stop(f"{len(stray)} scan flops of {name} are on no chain, first {stray[0]}")
    blocks = [instance for cell, instance, _ in instances if cell in modules]
    for chain, (_, _, segments) in enumerate(chains):
        missing = [block for block in blocks if not any(part.startswith(block + " ") for part in segments)]
        if missing:
            stop(f"chain {chain} of {name} passes no chain of {' '.join(missing)}")
    traced[name] = chains
    return chains


# testbench
def write_bench(path, ports, chains, cycles, seed):
    rng = random.Random(seed)
    patterns = [[rng.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  logic clk = 1'b0;"]
    for port, (direction, high, low) in sorted(ports.items()):
        bus = f"[{high}:{low}] " if high is not None else ""
        if port == "clk":
            continue
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {bus}{port};")
    lines.append("  int errors [%d] = '{default: 0};" % CHAINS)
    lines.append("  int unknown [%d] = '{default: 0};" % CHAINS)
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in sorted(ports))
    lines.append(f"  {level} dut (\n{connections}\n  );")
    lines.append("")
    for chain in range(CHAINS):
        bits = "".join(str(bit) for bit in reversed(patterns[chain]))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{chain} = {cycles}'b{bits};")
    lines.append("")
    lines.append(f"  always #{PERIOD_NS / 2} clk = !clk;")
    lines.append("")
    lines.append("  // every input low but the scan enable")
    lines.append("  initial begin")
    for port, (direction, _, _) in sorted(ports.items()):
        if direction == "input" and port != "clk":
            lines.append(f"    {port} = '0;")
    lines.append("    scan_en = 1'b1;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      #1;")
    for chain in range(CHAINS):
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[cycle];")
    lines.append("      #3;")
    for chain, (flops, inverted, _) in enumerate(chains):
        expected = f"PATTERN_{chain}[cycle - {flops}] ^ 1'b{inverted}"
        lines.append(f"      if (cycle >= {flops} && scan_out[{chain}] !== ({expected})) begin")
        lines.append(f"        if (errors[{chain}] < 4) $display(\"chain {chain} cycle %0d: scan_out %b, expected %b\",")
        lines.append(f"            cycle, scan_out[{chain}], {expected});")
        lines.append(f"        if ($isunknown(scan_out[{chain}])) unknown[{chain}]++;")
        lines.append(f"        errors[{chain}]++;")
        lines.append("      end")
    lines.append("      @(posedge clk);")
    lines.append("    end")
    for chain in range(CHAINS):
        lines.append(f"    $display(\"SCAN chain {chain} mismatches %0d unknown %0d\", errors[{chain}], unknown[{chain}]);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    for path in args.netlist + args.models + [args.sim]:
        if not Path(path).is_file():
            stop(f"cannot read {path}")
    modules = {}
    try:
        for path in args.netlist:
            read_netlist(path, modules)
    except ValueError as error:
        stop(str(error))
    if level not in modules:
        stop(f"{args.netlist[0]} has no module {level}")
    ports = modules[level][0]
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in ports:
            stop(f"no port {port}")
    for cell, instance, _ in modules[level][1]:
        if cell.startswith("uoc_") and cell not in modules:
            stop(f"no netlist of {cell}, which {instance} instantiates")
    chains = trace_module(level, modules, {})

    # The pattern fills the longest chain, then gives every output COMPARED_BITS bits or more.
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cycles = max(flops for flops, _, _ in chains) + COMPARED_BITS
    bench = work / "scan_tb.sv"
    write_bench(bench, ports, chains, cycles, seed=1)
    command = ["sh", args.sim, "scan_tb", str(bench)] + args.netlist + args.models
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop(f"the shift simulation ran past {args.timeout} s")
    (work / "sim.log").write_text(run.stdout + run.stderr)
    print(run.stdout[-3000:])
    results = re.findall(r"^SCAN chain (\d+) mismatches (\d+) unknown (\d+)$", run.stdout, re.M)
    if run.returncode != 0 or len(results) != CHAINS:
        stop(f"the simulator gave exit {run.returncode} and {len(results)} of {CHAINS} chain results, see {work / 'sim.log'}")

    summary = "; ".join(f"chain {chain} {flops}{' inverted' if inverted else ''} ({', '.join(segments)})"
                        for chain, (flops, inverted, segments) in enumerate(chains))
    print(f"traced {summary}")
    failed = [(int(chain), int(errors), int(unknown)) for chain, errors, unknown in results if int(errors)]
    if failed:
        misses = ", ".join(f"chain {chain} {errors} of {cycles - chains[chain][0]} bits ({unknown} unknown)"
                           for chain, errors, unknown in failed)
        stop(f"scan outputs miss their pattern: {misses}")
    lengths = ", ".join(f"{flops}{' inverted' if inverted else ''}" for flops, inverted, _ in chains)
    print(f"PASS scan {level}: chains of {lengths} flops shift {cycles} cycles, "
          f"at least {COMPARED_BITS} bits a chain compared")


if __name__ == "__main__":
    main()
