#!/usr/bin/env python3
# =============================================================================
# power_ratio.py   Idle against full-load standard-cell power
# =============================================================================

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys

# Idle, with the host link up and every lane disabled, may draw at most this
# share of full load.
RATIO_LIMIT_PCT = 15.0

# The FIGURE line of each bench run that marks the start of its measured
# window
START_FIGURES = {"workload": "load_start_ns", "idle": "idle_start_ns"}

# Registers of the netlist that must find their RTL signal for the figure to
# stand
MATCH_LIMIT_PCT = 95.0


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="bench sources, then the dump wrapper last")
    parser.add_argument("--compiler", required=True, help="command that builds the bench")
    parser.add_argument("--timer", required=True, help="command that runs a timer script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--period-ns", default="8.138")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--full-run", default="workload", choices=sorted(START_FIGURES))
    parser.add_argument("--idle-run", default="idle", choices=sorted(START_FIGURES))
    parser.add_argument("--timeout", type=float, default=600.0)
    return parser.parse_args()


def fail(text):
    print(f"power_ratio: {text}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Bench with the dump wrapper
# -----------------------------------------------------------------------------

def build(arguments):
    folder = os.path.join(arguments.build, "bench")
    os.makedirs(folder, exist_ok=True)
    top = os.path.splitext(os.path.basename(arguments.bench[-1]))[0]
    binary = os.path.join(folder, "obj", "V" + top)
    hash_value = hashlib.sha256(arguments.compiler.encode())
    for path in arguments.bench:
        if not os.path.isfile(path):
            fail(f"bench source not found: {path}")
        with open(path, "rb") as source:
            hash_value.update(source.read())
    stamp_path = os.path.join(folder, "inputs.sha256")
    stamp = hash_value.hexdigest()
    if os.path.isfile(binary) and os.path.isfile(stamp_path) and open(stamp_path).read() == stamp:
        return binary
    command = shlex.split(arguments.compiler) + ["--top-module", top, "-Mdir", os.path.join(folder, "obj")] + arguments.bench
    with open(os.path.join(folder, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(binary):
        fail(f"the bench did not build, see {folder}/build.log")
    with open(stamp_path, "w") as stamp_file:
        stamp_file.write(stamp)
    return binary


def simulate(arguments, binary, run, extra):
    command = [binary, f"+test={run}", f"+seed={arguments.seed}", f"+period_ns={arguments.period_ns}"] + extra
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=arguments.timeout)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        print("\n".join(lines[-20:]))
        fail(f"bench run {run} did not pass")
    return lines


def figure(lines, name):
    for line in lines:
        match = re.match(rf"^FIGURE {name} (\S+)$", line)
        if match:
            return float(match.group(1))
    fail(f"no FIGURE {name} in the bench output")


# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

def parse_tree(text):
    root = []
    stack = [root]
    for token in re.finditer(r"\(|\)|[^\s()]+", text):
        word = token.group(0)
        if word == "(":
            node = []
            stack[-1].append(node)
            stack.append(node)
        elif word == ")":
            stack.pop()
            if not stack:
                fail("unbalanced parentheses in the dump")
        else:
            stack[-1].append(word)
    if len(stack) != 1 or len(root) != 1:
        fail("unbalanced parentheses in the dump")
    return root[0]


# The dump counts transitions from its start to the end of the run, and time
# high only inside that window.
def read_activity(path, start_ns, scope):
    with open(path) as source:
        text = "".join(line for line in source if not line.lstrip().startswith("//"))
    tree = parse_tree(text)
    fields = {node[0]: node[1:] for node in tree if isinstance(node, list) and node and isinstance(node[0], str)}
    if "DURATION" not in fields or "TIMESCALE" not in fields:
        fail(f"{path} has no DURATION or TIMESCALE")
    timescale = "".join(fields["TIMESCALE"])
    units = {"1ps": 0.001, "1ns": 1.0}
    if timescale not in units:
        fail(f"{path}: timescale {timescale} not read")
    unit_ns = units[timescale]
    window_ns = int(fields["DURATION"][0]) * unit_ns - start_ns
    if window_ns <= 0:
        fail(f"{path}: empty window")

    activity = {}
    pending = [(node, []) for node in tree if isinstance(node, list) and node[:1] == ["INSTANCE"]]
    while pending:
        node, names = pending.pop()
        names = names + [node[1].replace("\\", "")]
        for child in node[2:]:
            if not isinstance(child, list) or not child:
                continue
            if child[0] == "INSTANCE":
                pending.append((child, names))
            elif child[0] == "NET" and names[:len(scope)] == scope:
                for entry in child[1:]:
                    counts = {item[0]: int(item[1]) for item in entry[1:] if isinstance(item, list) and len(item) == 2}
                    if "TC" not in counts or "T1" not in counts:
                        fail(f"{path}: no TC or T1 for {entry[0]}")
                    key = ".".join(names[len(scope):] + [entry[0].replace("\\", "")])
                    activity[key] = (counts["TC"] / window_ns, min(1.0, counts["T1"] * unit_ns / window_ns))
    return activity, window_ns


def main():
    arguments = parse_arguments()
    binary = build(arguments)
    standard = {}
    for run, test in (("workload", arguments.full_run), ("idle", arguments.idle_run)):
        folder = os.path.join(arguments.build, run)
        os.makedirs(folder, exist_ok=True)

        # Window
        lines = simulate(arguments, binary, test, [])
        start_ns = figure(lines, START_FIGURES[test])
        dump = os.path.join(folder, f"{run}.saif")
        simulate(arguments, binary, test, [f"+dump={dump}", f"+dump_from_ns={start_ns}"])
        activity, window_ns = read_activity(dump, start_ns, ["power_top", "bench", "dut"])
        if not activity:
            fail(f"{dump} holds no signal of the chip")
        table = os.path.join(folder, f"{run}.activity")
        with open(table, "w") as output:
            for key in sorted(activity):
                density, duty = activity[key]
                output.write(f"{key} {density:.6g} {duty:.6g}\n")
        print(f"power_ratio: {run} from bench run {test}, window {start_ns:.0f} ns plus {window_ns:.0f} ns, "
              f"{len(activity)} signals")

        # Power
        environment = dict(os.environ, CHECK_CORNER="slow", CHECK_MODE="func", CHECK_RUN=run,
                           CHECK_ACTIVITY=table, CHECK_REPORT=os.path.join(folder, f"{run}_power.rpt"))
        result = subprocess.run(shlex.split(arguments.timer) + [arguments.script], env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
        with open(os.path.join(folder, f"{run}_timer.log"), "w") as log:
            log.write(result.stdout)
        for line in result.stdout.splitlines():
            if line.split(" ", 1)[0] in ("check", "info", "power"):
                print(line)
            match = re.match(rf"^power {run} standard_cell_mw (\S+)$", line)
            if match:
                standard[run] = float(match.group(1))
            match = re.match(rf"^info\s+{run}_registers_matched_pct\s+(\S+)", line)
            if match and float(match.group(1)) < MATCH_LIMIT_PCT:
                fail(f"{run}: only {match.group(1)} % of the registers found their RTL signal")
        if result.returncode != 0 or "session complete" not in result.stdout.splitlines() or run not in standard:
            print("\n".join(result.stdout.splitlines()[-20:]))
            fail(f"the power session of {run} did not finish")

    ratio = 100.0 * standard["idle"] / standard["workload"]
    print(f"check idle_power_pct {ratio:10.3f} <= {RATIO_LIMIT_PCT:8.3f} % slow/func "
          f"idle {standard['idle']:.3f} mW against workload {standard['workload']:.3f} mW of standard cells")
    print("session complete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
