#!/usr/bin/env python3
# =============================================================================
# chip_power.py   Idle and full-load power reports of the chip
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

# The shared module leaves no bytecode in the source tree.
sys.dont_write_bytecode = True
import activity  # noqa: E402


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--reuse", nargs="*", default=[], help="folders of activity tables to take if they match")
    parser.add_argument("--bench", nargs="+", required=True, help="bench sources, then the dump wrapper last")
    parser.add_argument("--compiler", required=True, help="command that builds the bench")
    parser.add_argument("--timer", required=True, help="command that runs a timer script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--corners", nargs="+", default=["typ", "slow"])
    parser.add_argument("--full-run", default="workload", choices=sorted(activity.START_FIGURES))
    parser.add_argument("--idle-run", default="idle", choices=sorted(activity.START_FIGURES))
    parser.add_argument("--period-ns", default="8.138")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--timeout", type=float, default=900.0)
    return parser.parse_args()


def session(arguments, run, corner):
    name = f"chip_{run.role}_{corner}"
    report = os.path.join(arguments.build, f"{name}.rpt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_MODE="func", POWER_RUN=run.role,
                       POWER_ACTIVITY=run.table, POWER_REPORT=report, POWER_TEST=run.test,
                       POWER_SEED=str(arguments.seed), POWER_START_NS=f"{run.start_ns:.0f}",
                       POWER_WINDOW_NS=f"{run.window_ns:.0f}", POWER_SIGNALS=str(run.signals),
                       POWER_REVISION=arguments.revision)
    try:
        result = subprocess.run(shlex.split(arguments.timer) + [arguments.script], env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=arguments.timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output, status = str(error.stdout or ""), f"timed out after {arguments.timeout:.0f} s"
    with open(os.path.join(arguments.build, "logs", f"{name}.log"), "w") as log:
        log.write(output)

    lines = output.splitlines()
    figures = {}
    for line in lines:
        match = re.match(rf"^power {run.role} {corner} (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    complete = status == 0 and "session complete" in lines and os.path.isfile(report)
    if not complete or set(figures) != {"total_mw", "standard_cell_mw"}:
        print("\n".join(lines[-20:]))
        print(f"chip_power: FAIL  {name}: the session did not finish (exit {status}), see "
              f"{arguments.build}/logs/{name}.log")
        return None
    print(f"chip_power: {report}  total {figures['total_mw']:.3f} mW, standard cells "
          f"{figures['standard_cell_mw']:.3f} mW")
    return figures


def main():
    arguments = parse_arguments()
    os.makedirs(os.path.join(arguments.build, "logs"), exist_ok=True)
    summary_path = os.path.join(arguments.build, "summary.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)

    # Activity
    runs = []
    try:
        for role, test in (("idle", arguments.idle_run), ("workload", arguments.full_run)):
            run = activity.activity_run(os.path.join(arguments.build, "activity"), role, test, arguments.bench,
                                        arguments.compiler, arguments.seed, arguments.period_ns,
                                        arguments.timeout, arguments.reuse)
            print(f"chip_power: {role} from bench run {run.test}, window {run.start_ns:.0f} ns plus "
                  f"{run.window_ns:.0f} ns, {run.signals} signals, table {run.table}")
            runs.append(run)
    except (activity.ActivityError, subprocess.TimeoutExpired) as error:
        print(f"chip_power: FAIL  {error}")
        return 1

    # Reports
    figures = {}
    failed = []
    for corner in arguments.corners:
        for run in runs:
            result = session(arguments, run, corner)
            if result is None:
                failed.append(f"{run.role}/{corner}")
            else:
                figures[(run.role, corner)] = result
    if failed:
        print(f"chip_power: FAIL  {', '.join(failed)}")
        return 1

    # Summary
    lines = [f"{'Corner':8} {'Idle total':>12} {'Full total':>12} {'Idle cells':>12} {'Full cells':>12} "
             f"{'Idle/full cells':>16}"]
    for corner in arguments.corners:
        idle = figures[("idle", corner)]
        full = figures[("workload", corner)]
        ratio = 100.0 * idle["standard_cell_mw"] / full["standard_cell_mw"]
        lines.append(f"{corner:8} {idle['total_mw']:9.3f} mW {full['total_mw']:9.3f} mW "
                     f"{idle['standard_cell_mw']:9.3f} mW {full['standard_cell_mw']:9.3f} mW {ratio:14.2f} %")
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"chip_power: {len(figures)} reports written in {arguments.build}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
