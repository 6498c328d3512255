#!/usr/bin/env python3
# =============================================================================
# judge.py   Runs the four-state check and gives one verdict
# =============================================================================

import argparse
import os
import re
import signal
import subprocess
import sys
import time

DONE_LINE = re.compile(r"^XCHECK DONE unknown (\d+) silent (\d+)")
PHASE_LINE = re.compile(r"^XCHECK PHASE (\w+) cycles (\d+) unknown (\d+)")
UNKNOWN_LINE = re.compile(r"XCHECK UNKNOWN (\S+)")
ERROR_LINE = re.compile(r"(XCHECK (SILENT|TIMEOUT)|error|Error|ERROR|fatal|Fatal)")


def verdict(passed, text):
    print(f"XCHECK {'PASS' if passed else 'FAIL'}  {text}")
    return 0 if passed else 1


def run(command, log_path, limit):
    """Run the simulation into its log and return its exit status and any failure reason."""
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
        except FileNotFoundError:
            return None, f"simulator not found: {command[0]}"
        except PermissionError:
            return None, f"simulator not executable: {command[0]}"
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, f"time-out after {limit} s"
    if status < 0:
        return status, f"simulator crashed ({signal.Signals(-status).name})"
    return status, None


def judge(log_path, status, seconds):
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()

    unknown_pins = sorted({match.group(1) for line in lines for match in [UNKNOWN_LINE.search(line)] if match})
    phases = [PHASE_LINE.match(line) for line in lines]
    phases = [match for match in phases if match]
    done = [DONE_LINE.match(line) for line in lines]
    done = [match for match in done if match]

    if unknown_pins:
        return verdict(False, f"unknown outputs: {', '.join(unknown_pins)}")
    if not done:
        first_error = next((line.strip() for line in lines if ERROR_LINE.search(line)), "no closing line")
        return verdict(False, f"simulation ended without a result (exit {status}): {first_error}")
    unknown, silent = (int(value) for value in done[-1].groups())
    if unknown or silent:
        return verdict(False, f"{unknown} unknown samples, {silent} enabled lanes without a clock")
    if status != 0:
        first_error = next((line.strip() for line in lines if ERROR_LINE.search(line)), "")
        return verdict(False, f"simulator exited {status}: {first_error}")
    cycles = sum(int(match.group(2)) for match in phases)
    names = ", ".join(match.group(1) for match in phases)
    return verdict(True, f"12 outputs known in {cycles} cycles ({names}), {seconds:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Run the four-state output check and judge its log.")
    parser.add_argument("--log", required=True, help="simulation log to write")
    parser.add_argument("--timeout", type=int, default=900, help="wall-clock limit in seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command after --")
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        return verdict(False, "no simulator command given")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.log)), exist_ok=True)
    start = time.monotonic()
    status, reason = run(command, arguments.log, arguments.timeout)
    if reason:
        return verdict(False, reason)
    return judge(arguments.log, status, time.monotonic() - start)


if __name__ == "__main__":
    sys.exit(main())
