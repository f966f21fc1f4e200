#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CHAINS = 32
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][\w]+|\d+|\S")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# NETLIST
def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(words, index):
    name = words[index]
    index += 1
    if index + 2 < len(words) and words[index] == "[" and words[index + 2] == "]":
        name = f"{name}[{words[index + 1]}]"
        index += 3
    return name, index


def read_netlist(path, top):
    words = tokens(path)
    instances = {}
    aliases = {}
    index = words.index(top, words.index("module")) + 1
    while words[index] != ";":
        index += 1
    index += 1
    while index < len(words) and words[index] != "endmodule":
        word = words[index]
        if word in ("input", "output", "inout", "wire"):
            while words[index] != ";":
                index += 1
        elif word == "assign":
            target, index = net_name(words, index + 1)
            if words[index] != "=":
                raise ValueError(f"assign to {target} not understood")
            source, index = net_name(words, index + 1)
            aliases[target] = source
        else:
            cell = word
            name = words[index + 1]
            if words[index + 2] != "(":
                raise ValueError(f"instance {name} of {cell} not understood")
            index += 3
            pins = {}
            while words[index] != ")":
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != ".":
                    raise ValueError(f"pin list of {name} not understood at '{words[index]}'")
                pin = words[index + 1]
                index += 3
                if words[index] == ")":
                    pins[pin] = None
                elif words[index] == "{":
                    depth = 0
                    while True:
                        depth += {"{": 1, "}": -1}.get(words[index], 0)
                        index += 1
                        if depth == 0:
                            break
                    pins[pin] = None
                else:
                    pins[pin], index = net_name(words, index)
                if words[index] != ")":
                    raise ValueError(f"pin {pin} of {name} not understood")
                index += 1
            index += 1
            if words[index] != ";":
                raise ValueError(f"instance {name} not closed")
            instances[name] = (cell, pins)
        index += 1
    if index >= len(words):
        raise ValueError(f"module {top} has no endmodule")
    return instances, aliases


# CHAINS
def trace_chains(instances, aliases):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and pin in OUTPUT_PINS:
                drivers[net] = (name, cell, pin)

    chains = []
    problems = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        while True:
            while net in aliases:
                net = aliases[net]
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                if int(match.group(1)) != chain:
                    problems.append(f"chain {chain} starts at {net}")
                break
            if net in seen or net not in drivers:
                problems.append(f"chain {chain} has {'a loop at' if net in seen else 'no driver on'} net {net}")
                break
            seen.add(net)
            name, cell, pin = drivers[net]
            base = CELL.match(cell).group(1) if CELL.match(cell) else cell
            if base.startswith(("BUF", "HB")):
                net = instances[name][1].get("A")
            elif base.startswith(("INV", "CKINV")):
                inversions += 1
                net = instances[name][1].get("A")
            elif base.startswith(("DLL", "DHL")):
                net = instances[name][1].get("D")
            elif base.startswith(("SDFH", "SDFL")) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = instances[name][1].get("SI")
            else:
                problems.append(f"chain {chain} reaches {cell} {name} at pin {pin}")
                break
            if net is None:
                problems.append(f"chain {chain} has an open input on {name}")
                break
        chains.append((flops, inversions % 2))
    return chains, problems


# SIMULATION
def cell_models(kit, folder):
    """Kit models exist for RVT only, so the LVT and SLVT cells are renamed copies of them.

    Register and latch outputs get 10 ps in the copies. The clock trees have no delay in this
    simulation, so a flop deeper in a tree would otherwise sample its neighbour's new state."""
    files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not files:
        raise FileNotFoundError(f"no cell models in {kit}")
    files.append(os.path.join(kit, "empty.v"))
    os.makedirs(folder, exist_ok=True)
    models = []
    for flavor in ("R", "L", "SL"):
        for source in files:
            text = open(source).read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
            target = os.path.join(folder, os.path.basename(source).replace(".v", f"_{flavor}.v"))
            open(target, "w").write(text)
            models.append(target)
    return models


def simulate(args, table):
    """Compile and run in one call of the command given by --run, which takes a file list."""
    try:
        models = cell_models(args.kit, os.path.join(args.build, "cells"))
    except OSError as error:
        fail(f"cannot prepare the cell models: {error}")
    if not args.run:
        fail("no simulator command given (--run)")
    files = os.path.join(args.build, "files.f")
    with open(files, "w") as out:
        out.write("\n".join([args.netlist, *args.models, *models, args.bench]) + "\n")
    command = shlex.split(args.run.replace("@FILES@", files)) + [f"+chains={table}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish in 3600 s")
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    open(os.path.join(args.build, "run.log"), "w").write(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="thirsk_mcs")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", default="tb/scan/scan_shift_tb.sv")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--build", default="build/own_scan")
    parser.add_argument("--run", default="", help="simulator command; @FILES@ stands for the file list")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    try:
        instances, aliases = read_netlist(args.netlist, args.top)
    except (ValueError, IndexError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    chains, problems = trace_chains(instances, aliases)

    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith(("SDFH", "SDFL"))}
    stitched = [flop for flops, _ in chains for flop in flops]
    if not scan_flops or not any(flops for flops, _ in chains):
        fail(f"no scan chains found in {args.netlist}")
    if len(set(stitched)) != len(stitched):
        problems.append(f"{len(stitched) - len(set(stitched))} scan flops are on two chains")
    if scan_flops - set(stitched):
        problems.append(f"{len(scan_flops - set(stitched))} of {len(scan_flops)} scan flops are on no chain")

    for chain, (flops, parity) in enumerate(chains):
        print(f"FIGURE scan_chain_{chain:02d}_length {len(flops)}")
    print(f"FIGURE scan_flops {len(scan_flops)}")
    print(f"FIGURE scan_chains_inverting {sum(parity for _, parity in chains)}")

    os.makedirs(args.build, exist_ok=True)
    table = os.path.join(args.build, "chains.txt")
    with open(table, "w") as out:
        for chain, (flops, parity) in enumerate(chains):
            out.write(f"{chain} {len(flops)} {parity}\n")

    status, lines = simulate(args, table)
    passed = [line for line in lines if line.startswith("CHAIN") and line.endswith("PASS")]
    for line in lines:
        if line.startswith(("FAIL", "SHIFT")):
            print(line)
    for problem in problems:
        print(f"FAIL {problem}")
    if status != 0:
        print(f"FAIL simulation ended with exit {status}, see {args.build}/run.log")
    if len(passed) != CHAINS:
        print(f"FAIL {len(passed)} of {CHAINS} chains shifted their pattern back")
    if problems or status != 0 or len(passed) != CHAINS:
        sys.exit(1)
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
