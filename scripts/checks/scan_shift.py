#!/usr/bin/env python3
# =============================================================================
# scan_shift.py   Builds and runs one scan shift simulation
# =============================================================================

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys

# Cells with no logic, which the netlists carry for the layout alone
PHYSICAL_CELLS = re.compile(r"^(sg13g2_Filler\w*|sg13g2_Corner|bondpad_\w+|sg13g2_fill_\w+|sg13g2_decap_\w+|sg13g2_antennanp)$")

# The Liberty view has no function for the clock gates, whose models are
# given apart.
GATE_CELLS = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}

SESSIONS = {
    "chip_lanes_disabled": ("chip", 0),
    "chip_lanes_enabled":  ("chip", 1),
    "lane":                ("lane", 0),
}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True, choices=sorted(SESSIONS))
    parser.add_argument("--build", required=True)
    parser.add_argument("--chip-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--chip-chains", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="pad and clock gate models")
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--benches", nargs=2, required=True, metavar=("CHIP", "LANE"))
    parser.add_argument("--synthesis", required=True, help="command that reads Liberty and writes Verilog")
    parser.add_argument("--compiler", required=True, help="command that builds a simulation")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def need(path, what):
    if not os.path.isfile(path):
        sys.exit(f"scan_shift: {what} not found: {path}")


# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------

def lane_lengths(path):
    lengths = {}
    with open(path) as chains:
        for line in chains:
            match = re.match(r"^chain (\d+) scan_in\[(\d+)\] -> scan_out\[(\d+)\] flops (\d+)$", line.strip())
            if match:
                lengths[int(match.group(1))] = int(match.group(4))
            elif line.startswith("chain"):
                sys.exit(f"scan_shift: unparsed line in {path}: {line.strip()}")
    if sorted(lengths) != [0, 1]:
        sys.exit(f"scan_shift: {path} lists chains {sorted(lengths)}, 0 and 1 expected")
    return [lengths[0], lengths[1]]


# A chip chain is its top segment followed by one lane chain.
def chip_lengths(path, lane):
    lengths = {}
    with open(path) as chains:
        for line in chains:
            match = re.match(r"^chain (\d+) host_data\[(\d+)\] -> u_lane(\d)/scan_in\[(\d)\] flops (\d+)$", line.strip())
            if match:
                chain, data, lane_number, lane_chain, flops = map(int, match.groups())
                if data != chain or lane_number != chain // 2 or lane_chain != chain % 2:
                    sys.exit(f"scan_shift: chain {chain} does not take the planned route: {line.strip()}")
                lengths[chain] = flops + lane[lane_chain]
            elif line.startswith("chain"):
                sys.exit(f"scan_shift: unparsed line in {path}: {line.strip()}")
    if sorted(lengths) != list(range(8)):
        sys.exit(f"scan_shift: {path} lists chains {sorted(lengths)}, 0 to 7 expected")
    return [lengths[chain] for chain in range(8)]


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def modules_of(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))


def cell_models(arguments, folder):
    path = os.path.join(folder, "cells.v")
    raw = os.path.join(folder, "cells_liberty.v")
    script = f"read_liberty -ignore_miss_func {arguments.liberty}; write_verilog -noattr {raw}"
    command = shlex.split(arguments.synthesis) + ["-q", "-p", script]
    if subprocess.run(command).returncode != 0 or not os.path.isfile(raw):
        sys.exit("scan_shift: cell models were not written")
    with open(raw) as source:
        text = source.read()
    kept = []
    for block in re.findall(r"^module\s.*?^endmodule\s*$", text, re.MULTILINE | re.DOTALL):
        name = re.match(r"module\s+(\w+)", block).group(1)
        if name not in GATE_CELLS:
            kept.append(block)
    with open(path, "w") as models:
        models.write("`timescale 1ns/1ps\n\n" + "\n\n".join(kept) + "\n")
    return path


# Empty modules for the cells with no logic, with every pin an input.
def physical_stubs(netlists, known, folder):
    pins = {}
    for netlist in netlists:
        with open(netlist) as source:
            for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", source.read(), re.MULTILINE | re.DOTALL):
                cell = match.group(1)
                if cell in known or cell in ("module", "input", "output", "wire", "inout", "assign"):
                    continue
                if not PHYSICAL_CELLS.match(cell):
                    sys.exit(f"scan_shift: no model for cell {cell}")
                pins.setdefault(cell, set()).update(re.findall(r"\.(\w+)\s*\(", match.group(3)))
    path = os.path.join(folder, "stubs.v")
    with open(path, "w") as stubs:
        stubs.write("`timescale 1ns/1ps\n")
        for cell, names in sorted(pins.items()):
            ports = ", ".join(f"input {name}" for name in sorted(names))
            stubs.write(f"\nmodule {cell} ({ports});\nendmodule\n")
    return path


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

def digest(paths, extra):
    hash_value = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as source:
            hash_value.update(source.read())
    return hash_value.hexdigest()


def build(arguments, level):
    folder = os.path.join(arguments.build, level)
    os.makedirs(folder, exist_ok=True)
    netlists = [arguments.lane_netlist] + ([arguments.chip_netlist] if level == "chip" else [])
    bench = arguments.benches[0] if level == "chip" else arguments.benches[1]
    top = os.path.splitext(os.path.basename(bench))[0]
    sources = [arguments.liberty] + arguments.models + arguments.srams + netlists + [bench]
    for path in sources:
        need(path, "input")
    stamp_path = os.path.join(folder, "inputs.sha256")
    binary = os.path.join(folder, "obj", "V" + top)
    stamp = digest(sources, arguments.compiler + arguments.synthesis)
    if os.path.isfile(binary) and os.path.isfile(stamp_path) and open(stamp_path).read() == stamp:
        print(f"scan_shift: {level} simulation is up to date")
        return binary

    models = cell_models(arguments, folder)
    known = set()
    for path in [models] + arguments.models + arguments.srams + netlists:
        with open(path) as source:
            known |= modules_of(source.read())
    stubs = physical_stubs(netlists, known, folder)
    files = [models, stubs] + arguments.models + arguments.srams + netlists + [bench]
    command = shlex.split(arguments.compiler) + ["--top-module", top, "-Mdir", os.path.join(folder, "obj")] + files
    print("scan_shift: building the", level, "simulation")
    sys.stdout.flush()
    with open(os.path.join(folder, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(binary):
        with open(os.path.join(folder, "build.log")) as log:
            print("".join(log.readlines()[-20:]))
        sys.exit(f"scan_shift: the {level} simulation did not build")
    with open(stamp_path, "w") as stamp_file:
        stamp_file.write(stamp)
    return binary


def main():
    arguments = parse_arguments()
    level, preload = SESSIONS[arguments.session]
    lane = lane_lengths(arguments.lane_chains)
    lengths = chip_lengths(arguments.chip_chains, lane) if level == "chip" else lane
    binary = build(arguments, level)
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+preload={preload}", f"+seed={arguments.seed}", f"+label={arguments.session}",
                 "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    print("scan_shift:", " ".join([binary] + plusargs))
    sys.stdout.flush()
    return subprocess.run([binary] + plusargs).returncode


if __name__ == "__main__":
    sys.exit(main())
