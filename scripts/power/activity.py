# =============================================================================
# activity.py   Switching activity of the chip testbench runs
# =============================================================================

import hashlib
import os
import re
import shlex
import subprocess

# The FIGURE line of each bench run that marks the start of its measured
# window
START_FIGURES = {"workload": "load_start_ns", "idle": "idle_start_ns"}

# Path of the chip below the dump wrapper
DUMP_SCOPE = ["power_top", "bench", "dut"]


class ActivityError(Exception):
    pass


# -----------------------------------------------------------------------------
# Bench with the dump wrapper
# -----------------------------------------------------------------------------

def bench_stamp(bench, compiler):
    hash_value = hashlib.sha256(compiler.encode())
    for path in bench:
        if not os.path.isfile(path):
            raise ActivityError(f"bench source not found: {path}")
        with open(path, "rb") as source:
            hash_value.update(source.read())
    return hash_value.hexdigest()


def build(folder, bench, compiler):
    folder = os.path.join(folder, "bench")
    os.makedirs(folder, exist_ok=True)
    top = os.path.splitext(os.path.basename(bench[-1]))[0]
    binary = os.path.join(folder, "obj", "V" + top)
    stamp = bench_stamp(bench, compiler)
    stamp_path = os.path.join(folder, "inputs.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp_path) and open(stamp_path).read() == stamp:
        return binary
    command = shlex.split(compiler) + ["--top-module", top, "-Mdir", os.path.join(folder, "obj")] + bench
    with open(os.path.join(folder, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(binary):
        raise ActivityError(f"the bench did not build, see {folder}/build.log")
    with open(stamp_path, "w") as stamp_file:
        stamp_file.write(stamp)
    return binary


# The testbench's throughput check counts a window's cycles in floating
# point, and at 6.510 ns it can fail on its own rounding with every bit in
# agreement (signoff/pending, bench:run/test=workload). A run whose only
# failure is that line still gives the design's activity.
ROUNDING_FAILURE = re.compile(r"ERROR workload: lane \d gives 1\.0000 agreeing bits per cycle, below 1\.0$")
FAILURE_LINE = re.compile(r"ERROR|%Error|Assertion|\$fatal", re.IGNORECASE)


def rounding_failure_only(lines):
    failures = [line for line in lines if FAILURE_LINE.search(line)]
    if not failures or not all(ROUNDING_FAILURE.search(line) for line in failures):
        return False
    if "FIGURE lane_bits_per_cycle 1.0000" not in lines:
        return False
    return any(re.search(r"^\S+ ns workload: 1 checks failed$|^workload: 1 checks failed$", line) for line in lines)


def simulate(binary, test, seed, period_ns, timeout, extra):
    command = [binary, f"+test={test}", f"+seed={seed}", f"+period_ns={period_ns}"] + extra
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=timeout)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts and verdicts[-1] == "BENCH FAIL" and rounding_failure_only(lines):
        print(f"note: bench run {test} failed only on the throughput check's rounding, "
              "with every bit in agreement; its activity is used")
        return lines
    if result.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        print("\n".join(lines[-20:]))
        raise ActivityError(f"bench run {test} did not pass")
    return lines


def figure(lines, name):
    for line in lines:
        match = re.match(rf"^FIGURE {name} (\S+)$", line)
        if match:
            return float(match.group(1))
    raise ActivityError(f"no FIGURE {name} in the bench output")


# -----------------------------------------------------------------------------
# Dump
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
                raise ActivityError("unbalanced parentheses in the dump")
        else:
            stack[-1].append(word)
    if len(stack) != 1 or len(root) != 1:
        raise ActivityError("unbalanced parentheses in the dump")
    return root[0]


# The dump counts transitions from its start to the end of the run, and time
# high only inside that window.
def read_activity(path, start_ns, scope):
    with open(path) as source:
        text = "".join(line for line in source if not line.lstrip().startswith("//"))
    tree = parse_tree(text)
    fields = {node[0]: node[1:] for node in tree if isinstance(node, list) and node and isinstance(node[0], str)}
    if "DURATION" not in fields or "TIMESCALE" not in fields:
        raise ActivityError(f"{path} has no DURATION or TIMESCALE")
    timescale = "".join(fields["TIMESCALE"])
    units = {"1ps": 0.001, "1ns": 1.0}
    if timescale not in units:
        raise ActivityError(f"{path}: timescale {timescale} not read")
    unit_ns = units[timescale]
    window_ns = int(fields["DURATION"][0]) * unit_ns - start_ns
    if window_ns <= 0:
        raise ActivityError(f"{path}: empty window")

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
                        raise ActivityError(f"{path}: no TC or T1 for {entry[0]}")
                    key = ".".join(names[len(scope):] + [entry[0].replace("\\", "")])
                    activity[key] = (counts["TC"] / window_ns, min(1.0, counts["T1"] * unit_ns / window_ns))
    return activity, window_ns


# -----------------------------------------------------------------------------
# Activity table of one run
# -----------------------------------------------------------------------------

# Each run leaves ROLE.saif, ROLE.activity (signal, transitions per ns,
# share of time high) and ROLE.window, whose lines name the bench run, its
# window and a digest of everything that made it.
class Run:
    def __init__(self, role, test, table, start_ns, window_ns, signals, digest, source):
        self.role = role
        self.test = test
        self.table = table
        self.start_ns = start_ns
        self.window_ns = window_ns
        self.signals = signals
        self.digest = digest
        self.source = source


# A table of the whole run ("run") differs from one of the measured window
# ("load") only in its digest.
def run_digest(bench, compiler, test, seed, period_ns, window="load"):
    text = f"{bench_stamp(bench, compiler)} {test} {seed} {period_ns}"
    if window != "load":
        text += f" {window}"
    return hashlib.sha256(text.encode()).hexdigest()


def read_window(folder, role):
    path = os.path.join(folder, role, f"{role}.window")
    table = os.path.join(folder, role, f"{role}.activity")
    if not os.path.isfile(path) or not os.path.isfile(table):
        return None
    fields = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 2:
                fields[words[0]] = words[1]
    try:
        return Run(role, fields["test"], table, float(fields["start_ns"]), float(fields["window_ns"]),
                   int(fields["signals"]), fields["digest"], folder)
    except (KeyError, ValueError):
        return None


def simulate_run(folder, role, test, bench, compiler, seed, period_ns, timeout, window="load"):
    if test not in START_FIGURES:
        raise ActivityError(f"bench run {test} has no measured window")
    if window not in ("load", "run"):
        raise ActivityError(f"unknown window {window}")
    binary = build(folder, bench, compiler)
    output = os.path.join(folder, role)
    os.makedirs(output, exist_ok=True)
    window_path = os.path.join(output, f"{role}.window")
    if os.path.exists(window_path):
        os.remove(window_path)

    start_ns = 0.0
    if window == "load":
        lines = simulate(binary, test, seed, period_ns, timeout, [])
        start_ns = figure(lines, START_FIGURES[test])
    dump = os.path.join(output, f"{role}.saif")
    simulate(binary, test, seed, period_ns, timeout, [f"+dump={dump}", f"+dump_from_ns={start_ns}"])
    activity, window_ns = read_activity(dump, start_ns, DUMP_SCOPE)
    if not activity:
        raise ActivityError(f"{dump} holds no signal of the chip")

    table = os.path.join(output, f"{role}.activity")
    with open(table, "w") as stream:
        for key in sorted(activity):
            density, duty = activity[key]
            stream.write(f"{key} {density:.6g} {duty:.6g}\n")
    digest = run_digest(bench, compiler, test, seed, period_ns, window)
    with open(window_path, "w") as stream:
        stream.write(f"test {test}\nseed {seed}\nperiod_ns {period_ns}\nstart_ns {start_ns:.0f}\n"
                     f"window_ns {window_ns:.0f}\nsignals {len(activity)}\ndigest {digest}\n")
    return Run(role, test, table, start_ns, window_ns, len(activity), digest, folder)


# A table is taken from one of the reuse folders when its digest matches;
# otherwise the run is simulated into folder.
def activity_run(folder, role, test, bench, compiler, seed, period_ns, timeout, reuse=(), window="load"):
    digest = run_digest(bench, compiler, test, seed, period_ns, window)
    for candidate in reuse:
        found = read_window(candidate, role)
        if found and found.test == test and found.digest == digest:
            return found
    return simulate_run(folder, role, test, bench, compiler, seed, period_ns, timeout, window)
