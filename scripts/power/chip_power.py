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
import lane_blocks  # noqa: E402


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
    parser.add_argument("--full-window", default="load", choices=["load", "run"],
                        help="full load from its load window, or from the start of the bench run")
    parser.add_argument("--lane-activity", help="per-pin activity of one lane from sign-off's annotation")
    parser.add_argument("--activity-lane", default="u_lane0")
    return parser.parse_args()


# -----------------------------------------------------------------------------
# Lane activity from a gate-level simulation
# -----------------------------------------------------------------------------

# Sign-off annotates each pin of the lane as a Tcl array entry, named
# instance.pin with Tcl escapes, in transitions per second. The table keeps
# cell/pin in transitions per ns. Port entries are left out, since the
# flat chip drives the lane's ports from the top.
def lane_pin_table(source_path, table_path):
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    count = 0
    with open(source_path) as source, open(table_path, "w") as table:
        for line in source:
            match = entry.match(line.strip())
            if not match:
                continue
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if "." not in name:
                continue
            instance, pin = name.rsplit(".", 1)
            table.write(f"{instance}/{pin} {float(match.group(2)) / 1e9:.6g} {float(match.group(3)):.6g}\n")
            count += 1
    if not count:
        raise activity.ActivityError(f"{source_path} holds no pin activity")
    return count


# -----------------------------------------------------------------------------
# Lane breakdown
# -----------------------------------------------------------------------------

def lane_sections(run, lanes, blocks, lane_activity):
    lines = ["", "5. Lane activity", ""]
    lines.append(f"{'Window':20} {run.start_ns:.0f} ns to {run.start_ns + run.window_ns:.0f} ns "
                 f"({run.window_ns:.0f} ns) of bench run {run.test}")
    lines.append("")
    lines.append(f"{'':16}{'Outputs':>10}{'Simulated':>12}{'Share':>9}")
    lines.append("-" * 47)
    for lane, figures in lanes.items():
        share = 100.0 * figures["simulated"] / figures["outputs"]
        lines.append(f"{lane:16}{figures['outputs']:10,d}{figures['simulated']:12,d}{share:8.2f}%")
    lines.append("")
    lines.append("Registers, clock gates and SRAMs take the activity of the simulation, and every other")
    lines.append("output is propagated from them and from the clocks.")
    if lane_activity:
        lane, path = lane_activity
        lines.append(f"{lane} takes the activity of every pin from {path}.")

    breakdowns = {}
    for lane, figures in lanes.items():
        result = lane_blocks.breakdown(lane_blocks.read_instances(figures["table"]), blocks)
        if abs(result.total_mw() - figures["total_mw"]) > max(0.001, 0.001 * figures["total_mw"]):
            raise lane_blocks.BlockError(f"{lane}: {result.total_mw():.4f} mW by unit against "
                                         f"{figures['total_mw']:.4f} mW in the session")
        breakdowns[lane] = result

    lines += ["", "6. Lane cells by unit and class", ""]
    tables = {lane: lane_blocks.cell_table(result) for lane, result in breakdowns.items()}
    if all(table == tables[next(iter(tables))] for table in tables.values()):
        lines += [f"Every lane ({', '.join(tables)})", ""] + tables[next(iter(tables))]
    else:
        for lane, table in tables.items():
            lines += [lane, ""] + table + [""]
    lines += [""] + lane_blocks.CLASS_LEGEND

    lines += ["", "7. Lane power by unit and class (mW)", ""]
    for lane, result in breakdowns.items():
        lines += [lane, ""] + lane_blocks.power_table(result) + [""] + lane_blocks.share_lines(result) + [""]
    return lines, breakdowns


def session(arguments, run, corner, blocks, lane_activity):
    name = f"chip_{run.role}_{corner}"
    report = os.path.join(arguments.build, f"{name}.rpt")
    if os.path.exists(report):
        os.remove(report)
    lane_tables = os.path.join(arguments.build, "lanes", name)
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_MODE="func", POWER_RUN=run.role,
                       POWER_ACTIVITY=run.table, POWER_REPORT=report, POWER_TEST=run.test,
                       POWER_SEED=str(arguments.seed), POWER_START_NS=f"{run.start_ns:.0f}",
                       POWER_WINDOW_NS=f"{run.window_ns:.0f}", POWER_SIGNALS=str(run.signals),
                       POWER_REVISION=arguments.revision, POWER_LANE_TABLES=lane_tables,
                       POWER_LANE_ACTIVITY="", POWER_ACTIVITY_LANE="")
    if lane_activity:
        environment.update(POWER_ACTIVITY_LANE=lane_activity[0], POWER_LANE_ACTIVITY=lane_activity[2])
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
    lanes = {}
    for line in lines:
        match = re.match(rf"^power {run.role} {corner} (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = re.match(rf"^lane {run.role} (\S+) outputs (\d+) simulated (\d+) total_mw (\S+) table (\S+)$", line)
        if match:
            lanes[match.group(1)] = {"outputs": int(match.group(2)), "simulated": int(match.group(3)),
                                     "total_mw": float(match.group(4)), "table": match.group(5)}
    complete = status == 0 and "session complete" in lines and os.path.isfile(report)
    if not complete or set(figures) != {"total_mw", "standard_cell_mw"} or len(lanes) != 4:
        print("\n".join(lines[-20:]))
        print(f"chip_power: FAIL  {name}: the session did not finish (exit {status}), see "
              f"{arguments.build}/logs/{name}.log")
        return None

    try:
        sections, breakdowns = lane_sections(run, lanes, blocks, lane_activity[:2] if lane_activity else None)
    except (lane_blocks.BlockError, OSError, ValueError) as error:
        print(f"chip_power: FAIL  {name}: {error}")
        return None
    with open(report, "a") as stream:
        stream.write("\n".join(sections) + "\n")
    print(f"chip_power: {report}  total {figures['total_mw']:.3f} mW, standard cells "
          f"{figures['standard_cell_mw']:.3f} mW")
    for lane, result in breakdowns.items():
        print(f"chip_power: {name} {lane} {result.total_mw():.3f} mW, SRAMs "
              f"{sum(values[3] for (row, key), values in result.power.items() if key == 'srams'):.3f} mW")
    return figures


def main():
    arguments = parse_arguments()
    for folder in ("logs", "lanes", "activity"):
        os.makedirs(os.path.join(arguments.build, folder), exist_ok=True)
    summary_path = os.path.join(arguments.build, "summary.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)

    # Lane cells by unit and class
    netlist = os.environ.get("CHECK_LANE_NETLIST", "")
    try:
        blocks = lane_blocks.lane_blocks(netlist)
    except (lane_blocks.BlockError, OSError) as error:
        print(f"chip_power: FAIL  lane netlist {netlist or '(CHECK_LANE_NETLIST unset)'}: {error}")
        return 1

    # Activity
    runs = []
    lane_activity = None
    try:
        for role, test in (("idle", arguments.idle_run), ("workload", arguments.full_run)):
            window = arguments.full_window if role == "workload" else "load"
            run = activity.activity_run(os.path.join(arguments.build, "activity"), role, test, arguments.bench,
                                        arguments.compiler, arguments.seed, arguments.period_ns,
                                        arguments.timeout, arguments.reuse, window=window)
            print(f"chip_power: {role} from bench run {run.test}, window {run.start_ns:.0f} ns plus "
                  f"{run.window_ns:.0f} ns, {run.signals} signals, table {run.table}")
            runs.append(run)
        if arguments.lane_activity:
            table = os.path.join(arguments.build, "activity", f"{arguments.activity_lane}_pins.activity")
            count = lane_pin_table(arguments.lane_activity, table)
            lane_activity = (arguments.activity_lane, arguments.lane_activity, table)
            print(f"chip_power: {arguments.activity_lane} full load from {arguments.lane_activity}, {count} pins")
    except (activity.ActivityError, subprocess.TimeoutExpired, OSError) as error:
        print(f"chip_power: FAIL  {error}")
        return 1

    # Reports
    figures = {}
    failed = []
    for corner in arguments.corners:
        for run in runs:
            result = session(arguments, run, corner, blocks, lane_activity if run.role == "workload" else None)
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
