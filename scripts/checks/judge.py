#!/usr/bin/env python3
# =============================================================================
# judge.py   Runs the sessions of one check and gives its verdict
# =============================================================================

import argparse
import os
import re
import signal
import subprocess
import sys
import time

CHECK_LINE = re.compile(r"^check\s+(\S+)\s+(\S+)\s+(<=|>=|==)\s+(\S+)\s+(\S+)\s+(\S+)\s*(.*)$")
INFO_LINE = re.compile(r"^info\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*(.*)$")
END_LINE = "session complete"

# Figures are printed with three decimals, so equality holds within half a
# unit of the last one.
EQUAL_TOLERANCE = 0.0005


class Item:
    def __init__(self, key, value, relation, limit, unit, where, detail):
        self.key = key
        self.value = value
        self.relation = relation
        self.limit = limit
        self.unit = unit
        self.where = where
        self.detail = detail

    def passed(self):
        if self.relation == "<=":
            return self.value <= self.limit
        if self.relation == ">=":
            return self.value >= self.limit
        return abs(self.value - self.limit) <= EQUAL_TOLERANCE

    # Larger is worse.
    def excess(self):
        if self.relation == "<=":
            return self.value - self.limit
        if self.relation == ">=":
            return self.limit - self.value
        return abs(self.value - self.limit)

    def text(self):
        return f"{self.key} {self.value:.3f} {self.unit} against {self.relation} {self.limit:.3f} at {self.where} {self.detail}".rstrip()


def parse_arguments():
    parser = argparse.ArgumentParser(usage="%(prog)s NAME --log LOG --session LABEL [...] -- COMMAND ...")
    parser.add_argument("name")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, default=900.0)
    parser.add_argument("--session", action="append", required=True)
    if "--" not in sys.argv:
        parser.error("no command after --")
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    arguments.command = sys.argv[split + 1:]
    if not arguments.command:
        parser.error("no command after --")
    return arguments


def session_command(command, label):
    corner, _, mode = label.partition("/")
    fields = {"{session}": label, "{corner}": corner, "{mode}": mode}
    result = []
    for word in command:
        for field, value in fields.items():
            word = word.replace(field, value)
        result.append(word)
    environment = dict(os.environ, CHECK_SESSION=label)
    if mode:
        environment.update(CHECK_CORNER=corner, CHECK_MODE=mode)
    return result, environment


def run_session(command, environment, timeout, log):
    start = time.time()
    log.write(f"=== session: {' '.join(command)}\n")
    log.flush()
    try:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace",
                                   start_new_session=True)
    except OSError as error:
        return None, [], f"could not start: {error}"
    try:
        output, _ = process.communicate(timeout=timeout)
        status = process.returncode
        fault = None
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        status = None
        fault = f"timed out after {timeout:.0f} s"
    log.write(output)
    log.write(f"=== session end: exit {status}, {time.time() - start:.1f} s\n")
    log.flush()
    return status, output.splitlines(), fault


def judge_lines(lines, label):
    items = []
    faults = []
    complete = False
    for line in lines:
        line = line.rstrip()
        if line == END_LINE:
            complete = True
            continue
        if line.startswith("check ") or line.startswith("check\t"):
            match = CHECK_LINE.match(line)
            try:
                key, value, relation, limit, unit, where, detail = match.groups()
                items.append(Item(key, float(value), relation, float(limit), unit, where, detail))
            except (AttributeError, ValueError):
                faults.append(f"{label}: unparsed line: {line}")
        elif line.startswith("info ") or line.startswith("info\t"):
            match = INFO_LINE.match(line)
            try:
                float(match.group(2))
            except (AttributeError, ValueError):
                faults.append(f"{label}: unparsed line: {line}")
    if not complete:
        faults.append(f"{label}: no '{END_LINE}' line")
    if not items:
        faults.append(f"{label}: no figure")
    return items, faults


def main():
    arguments = parse_arguments()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.log)), exist_ok=True)
    items = []
    faults = []
    with open(arguments.log, "w") as log:
        for label in arguments.session:
            command, environment = session_command(arguments.command, label)
            status, lines, fault = run_session(command, environment, arguments.timeout, log)
            if fault:
                faults.append(f"{label}: {fault}")
            elif status != 0:
                faults.append(f"{label}: exit {status}")
            session_items, session_faults = judge_lines(lines, label)
            items.extend(session_items)
            faults.extend(session_faults)

        # Worst item of each figure
        worst = {}
        for item in items:
            if item.key not in worst or item.excess() > worst[item.key].excess():
                worst[item.key] = item
        report = []
        for key, item in worst.items():
            count = sum(1 for other in items if other.key == key)
            missed = sum(1 for other in items if other.key == key and not other.passed())
            state = "pass" if item.passed() else "FAIL"
            report.append(f"  {key:<24} {item.value:10.3f} {item.relation} {item.limit:8.3f} {item.unit:<3} "
                          f"{state:<4} {missed:4d} of {count:<4d} {item.where} {item.detail}")
        for fault in faults:
            report.append(f"  fault: {fault}")

        failed = [item for item in worst.values() if not item.passed()]
        if faults:
            verdict = f"{arguments.name}: FAIL  could not run: {faults[0]}"
        elif failed:
            first = max(failed, key=lambda item: item.excess())
            verdict = f"{arguments.name}: FAIL  {first.text()}"
        else:
            verdict = f"{arguments.name}: PASS  " + ", ".join(
                f"{item.key} {item.value:.3f} {item.relation} {item.limit:.3f}" for item in worst.values())
        log.write("\n".join(report + [verdict]) + "\n")
    print("\n".join(report + [verdict]))
    return 0 if verdict.startswith(f"{arguments.name}: PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
