#!/usr/bin/env python3
# =============================================================================
# signoff_lane_power.py   Sign-off lane power by unit and class
# =============================================================================

import argparse
import json
import os
import sys

# The shared module leaves no bytecode in the source tree.
sys.dont_write_bytecode = True
import lane_blocks  # noqa: E402


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder of a lane run")
    parser.add_argument("--netlist", required=True, help="the lane netlist that the run signed off")
    parser.add_argument("--module", default="dsm_lane")
    parser.add_argument("--liberty", nargs="*", help="views for pin directions, else the kit's typical ones")
    parser.add_argument("--run", default="", help="run name for the heading")
    parser.add_argument("--output", help="file to write the tables to as well")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    instances = os.path.join(arguments.folder, "power", "instances.tsv")
    try:
        blocks = lane_blocks.lane_blocks(arguments.netlist, arguments.module, arguments.liberty)
        result = lane_blocks.breakdown(lane_blocks.read_instances(instances), blocks)
    except (lane_blocks.BlockError, OSError, ValueError) as error:
        print(f"signoff_lane_power: {error}")
        return 1

    # Figures of the same run, as sign-off printed them
    figures = {}
    report = os.path.join(arguments.folder, "report.json")
    if os.path.isfile(report):
        with open(report) as source:
            figures = json.load(source).get("figures", {})

    title = f"Sign-off lane power: {arguments.run or os.path.basename(os.path.normpath(arguments.folder))}"
    lines = [title, ""]
    lines.append(f"{'Instance table':20} {instances}")
    lines.append(f"{'Netlist':20} {arguments.netlist}")
    lines.append(f"{'Table sum':20} {result.total_mw():.3f} mW")
    if "power_mw" in figures:
        lines.append(f"{'Sign-off power_mw':20} {figures['power_mw']:.3f} mW")
    lines.append(f"{'Outside the netlist':20} {result.outside_cells:,d} cells (fill, tap, antenna), "
                 f"{result.outside_mw:.3f} mW")

    lines += ["", "Lane cells by unit and class", ""] + lane_blocks.cell_table(result)
    lines += [""] + lane_blocks.CLASS_LEGEND
    lines += ["", "Lane power by unit and class (mW)", ""] + lane_blocks.power_table(result)
    lines += [""] + lane_blocks.share_lines(result)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
