#!/usr/bin/env python3
# =============================================================================
# power_ratio.py   Idle against full-load standard-cell power
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

# The shared module leaves no bytecode in the source tree.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "power"))
import activity  # noqa: E402

# Idle, with the host link up and every lane disabled, may draw at most this
# share of full load.
RATIO_LIMIT_PCT = 15.0


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="bench sources, then the dump wrapper last")
    parser.add_argument("--compiler", required=True, help="command that builds the bench")
    parser.add_argument("--timer", required=True, help="command that runs a timer script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--period-ns", default="8.138")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--full-run", default="workload", choices=sorted(activity.START_FIGURES))
    parser.add_argument("--idle-run", default="idle", choices=sorted(activity.START_FIGURES))
    parser.add_argument("--timeout", type=float, default=600.0)
    return parser.parse_args()


def fail(text):
    print(f"power_ratio: {text}")
    sys.exit(1)


def main():
    arguments = parse_arguments()
    standard = {}
    for run, test in (("workload", arguments.full_run), ("idle", arguments.idle_run)):
        folder = os.path.join(arguments.build, run)

        # Window
        try:
            window = activity.simulate_run(arguments.build, run, test, arguments.bench, arguments.compiler,
                                           arguments.seed, arguments.period_ns, arguments.timeout)
        except activity.ActivityError as error:
            fail(str(error))
        print(f"power_ratio: {run} from bench run {test}, window {window.start_ns:.0f} ns plus "
              f"{window.window_ns:.0f} ns, {window.signals} signals")

        # Power
        environment = dict(os.environ, CHECK_CORNER="slow", CHECK_MODE="func", CHECK_RUN=run,
                           CHECK_ACTIVITY=window.table, CHECK_REPORT=os.path.join(folder, f"{run}_power.rpt"))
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
