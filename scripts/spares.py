#!/usr/bin/env python3
# ===========================================================================
# spares.py   Spare cell groups against their grid, and spare maps
# ===========================================================================

import argparse
import os
import re
import sys

ROW_HEIGHT = 3.78
TIE_FANOUT = 8
TIE_CELLS = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}
GROUP_NAME = re.compile(r"^(spare_\d+)_(\d+)$")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Sizes and pin directions of every macro in the LEF files."""
    sizes = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins[name] = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[name][pin.group(1)] = direction.group(1) if direction else "INPUT"
    return sizes, pins


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "nets": {}, "regions": [], "pins": {}}
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["dbu"] = dbu
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / dbu for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count * step) / dbu))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for component in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        name, master, rest = component.groups()
        entry = {"master": master, "status": None}
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / dbu,
                         y=int(place.group(3)) / dbu, orient=place.group(4))
        design["components"][unescape(name)] = entry
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if regions:
        for region in re.finditer(r"^\s*- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", regions.group(1), re.M):
            for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", region.group(2)):
                design["regions"].append((region.group(1), [int(value) / dbu for value in box]))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if pins:
        for pin in re.finditer(r"^\s*- (\S+) \+ NET (\S+)", pins.group(1), re.M):
            design["pins"][unescape(pin.group(1))] = unescape(pin.group(2))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
        name, rest = net.groups()
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
        design["nets"][unescape(name)] = terms
    return design


# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def grid(area, pitch, width, height, keepouts):
    """Points of the spare grid, as the flow places them (spares.tcl)."""
    x0, y0, x1, y1 = area
    pitch_x, pitch_y = (pitch, pitch) if isinstance(pitch, float) else pitch
    columns = max(1, tcl_round((x1 - x0) / pitch_x))
    rows = max(1, tcl_round((y1 - y0) / pitch_y))
    step_x = (x1 - x0) / columns
    step_y = (y1 - y0) / rows
    points = []
    for row in range(rows):
        for column in range(columns):
            x = x0 + (column + 0.5) * step_x
            y = y0 + (row + 0.5) * step_y
            box = (x - width / 2, y - height, x + width / 2, y + height)
            if not any(overlaps(box, keepout) for keepout in keepouts):
                points.append((x, y))
    return points


def tcl_round(value):
    # Halves away from zero, as Tcl rounds, where Python rounds them to even
    return int(value + 0.5) if value >= 0 else -int(-value + 0.5)


def macro_keepouts(design, sizes, masters, halo):
    boxes = []
    for entry in design["components"].values():
        if entry["master"] in masters and entry["status"]:
            width, height = sizes[entry["master"]]
            if entry.get("orient") in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((entry["x"] - halo, entry["y"] - halo, entry["x"] + width + halo, entry["y"] + height + halo))
    return boxes


# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

def groups_of(design):
    groups = {}
    for name, entry in design["components"].items():
        match = GROUP_NAME.match(name)
        if match:
            groups.setdefault(match.group(1), []).append((int(match.group(2)), name, entry))
    return {group: [(name, entry) for _, name, entry in sorted(members)] for group, members in sorted(groups.items())}


def net_index(design):
    if "net_of" not in design:
        design["net_of"] = {term: net for net, terms in design["nets"].items() for term in terms}
    return design["net_of"]


def clock_source(design, net, pins, depth=0, gates=True):
    """The port or cell output that drives a clock net, through buffers,
    delay cells and, where asked, clock gates."""
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            return pin
    for inst, pin in design["nets"].get(net, []):
        master = design["components"].get(inst, {}).get("master", "")
        direction = pins.get(master, {}).get(pin)
        if direction != "OUTPUT":
            continue
        through = r"sg13g2_(buf|inv|dlygate\w*|\w*lgcp)_" if gates else r"sg13g2_(buf|inv|dlygate\w*)_"
        if depth < 40 and re.match(through, master):
            source_pin = "CLK" if "lgcp" in master else "A"
            source_net = net_index(design).get((inst, source_pin))
            if source_net:
                return clock_source(design, source_net, pins, depth + 1, gates)
        return f"{inst}/{pin}"
    return None


class Checks:
    """Prints one line a check, and with a session name also the figure
    line that the own-check runner reads (the number of faults, held at 0)."""

    def __init__(self, session=None):
        self.passed = 0
        self.failed = 0
        self.session = session

    def report(self, name, good, detail, faults=None):
        print(f"{'PASS' if good else 'FAIL'}  {name:<30} {detail}")
        if self.session:
            count = faults if faults is not None else (0 if good else 1)
            key = "spare_" + name.replace("spare ", "").replace("spares ", "").replace(" ", "_")
            print(f"check {key} {count} == 0 faults {self.session} {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def read_used(path):
    """Spare cells that a metal-only change connected, from its change list."""
    used = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "cell":
                used[fields[1]] = fields[2]
            elif fields == ["none"]:
                used = None
    return used


def check_spares(design, sizes, pins, points, cells, clocks, checks, used=None):
    """Holds the spare groups to their grid, mix, placement and ties."""
    used = used or {}
    groups = groups_of(design)
    checks.report("spare groups", len(groups) == len(points) > 0,
                  f"{len(groups)} groups, the grid gives {len(points)}", abs(len(groups) - len(points)) or int(not points))

    net_of = net_index(design)
    expected = sorted(cells)
    wrong_mix, not_fixed, not_abutted, off_grid, bad_ties, bad_outputs, bad_clocks = [], [], [], [], [], [], []
    unmatched = list(points)
    connected, missing, wrong_master = [], [], []
    for group, members in groups.items():
        masters = [entry["master"] for _, entry in members]
        spares = sorted(master for master in masters if master not in TIE_CELLS)
        if spares != expected or not any(master in TIE_CELLS for master in masters):
            wrong_mix.append(group)
        if any(entry["status"] not in ("FIXED", "FIRM") for _, entry in members):
            not_fixed.append(group)
            continue
        row_y = {entry["y"] for _, entry in members}
        placed = sorted((entry["x"], sizes[entry["master"]][0]) for _, entry in members)
        if len(row_y) != 1 or any(abs(x + width - next_x) > 0.005
                                  for (x, width), (next_x, _) in zip(placed, placed[1:])):
            not_abutted.append(group)
        centre_x = (placed[0][0] + placed[-1][0] + placed[-1][1]) / 2
        centre_y = min(row_y) + ROW_HEIGHT / 2
        near = [point for point in unmatched
                if abs(point[0] - centre_x) <= 1.0 and abs(point[1] - centre_y) <= ROW_HEIGHT]
        if near:
            unmatched.remove(near[0])
        else:
            off_grid.append(group)

        ties = {name: TIE_CELLS[entry["master"]] for name, entry in members if entry["master"] in TIE_CELLS}
        tie_nets = {net_of.get((name, pin)): level for name, (pin, level) in ties.items()}
        for net in tie_nets:
            loads = [term for term in design["nets"].get(net, []) if term[0] not in ties]
            if net is None or len(loads) > TIE_FANOUT or any(not GROUP_NAME.match(inst) or
                                                             GROUP_NAME.match(inst).group(1) != group
                                                             for inst, _ in loads):
                bad_ties.append(f"{group}:{net}")
        for name, entry in members:
            if entry["master"] in TIE_CELLS:
                continue
            if name in used:
                # A used spare is held to its list entry and its clock only.
                if used[name] != entry["master"]:
                    wrong_master.append(name)
                any_input_tied = any(tie_nets.get(net_of.get((name, pin))) is not None
                                     for pin, direction in pins[entry["master"]].items()
                                     if direction != "OUTPUT" and pin != "CLK")
                outputs_open = all(net_of.get((name, pin)) is None
                                   for pin, direction in pins[entry["master"]].items() if direction == "OUTPUT")
                if any_input_tied or outputs_open:
                    missing.append(name)
                source = clock_source(design, net_of.get((name, "CLK")), pins, gates=False) if "CLK" in pins[entry["master"]] else None
                if "CLK" in pins[entry["master"]] and source not in clocks:
                    bad_clocks.append(f"{name}:{source}")
                connected.append(name)
                continue
            for pin, direction in pins[entry["master"]].items():
                net = net_of.get((name, pin))
                if direction == "OUTPUT":
                    if net is not None:
                        bad_outputs.append(f"{name}/{pin}")
                elif pin == "CLK":
                    source = clock_source(design, net, pins, gates=False)
                    if source not in clocks:
                        bad_clocks.append(f"{name}:{source}")
                else:
                    level = "high" if pin == "RESET_B" else "low"
                    if tie_nets.get(net) != level:
                        bad_ties.append(f"{name}/{pin}")

    checks.report("spare mix", not wrong_mix, f"{len(groups) - len(wrong_mix)} groups of {' '.join(expected)} and ties {wrong_mix[:3]}", len(wrong_mix))
    checks.report("spares fixed", not not_fixed, f"{len(groups) - len(not_fixed)} groups fixed {not_fixed[:3]}", len(not_fixed))
    checks.report("spares abutted", not not_abutted, f"{len(groups) - len(not_abutted)} groups in one row each {not_abutted[:3]}", len(not_abutted))
    checks.report("spares on grid", not off_grid and not unmatched,
                  f"{len(groups) - len(off_grid)} groups at a grid point, {len(unmatched)} points without a group {off_grid[:3]}", len(off_grid) + len(unmatched))
    checks.report("spare inputs tied", not bad_ties, f"{len(bad_ties)} pins or ties wrong {bad_ties[:3]}", len(bad_ties))
    checks.report("spare outputs open", not bad_outputs, f"{len(bad_outputs)} outputs on a net {bad_outputs[:3]}", len(bad_outputs))
    checks.report("spare clocks", not bad_clocks,
                  f"{len(bad_clocks)} flip-flops not on an ungated clock of {sorted(clocks)} {bad_clocks[:3]}", len(bad_clocks))
    if used:
        unknown = sorted(set(used) - set(connected))
        checks.report("spares used", not missing and not wrong_master and not unknown,
                      f"{len(connected) - len(missing)} of {len(used)} listed spares connected, "
                      f"{len(missing)} with a tied input or no load {missing[:3]}, {len(wrong_master)} of another master {wrong_master[:3]}, "
                      f"{len(unknown)} not in any group {unknown[:3]}", len(missing) + len(wrong_master) + len(unknown))


# ---------------------------------------------------------------------------
# Spare map
# ---------------------------------------------------------------------------

def write_map(design, path, pins, used=None):
    used = used or {}
    with open(path, "w") as output:
        output.write("group\tx_um\ty_um\torient\tclock\tcells" + ("\tused" if used else "") + "\n")
        for group, members in groups_of(design).items():
            first = members[0][1]
            clock = "-"
            for name, entry in members:
                net = net_index(design).get((name, "CLK"))
                if net:
                    clock = f"{clock_source(design, net, pins)} ({net})"
            cells = " ".join(f"{name}:{entry['master']}" for name, entry in members)
            line = f"{group}\t{first['x']:.2f}\t{first['y']:.2f}\t{first['orient']}\t{clock}\t{cells}"
            if used:
                line += "\t" + (" ".join(name for name, _ in members if name in used) or "-")
            output.write(line + "\n")


def kit_lefs(extra=()):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
             os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef")]
    for name in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"):
        paths.append(os.path.join(kit, "sg13g2_sram", "lef", name + ".lef"))
    return paths + list(extra)


def chip_points(design, sizes, pins, settings):
    """The chip's grid over the spine, between the lane rows, as the chip's
    placement derives it."""
    lanes = {name: entry for name, entry in design["components"].items() if entry["master"] == "dsm_lane"}
    lane_height = sizes["dsm_lane"][1]
    spine_y0 = lanes["u_lane2"]["y"] + lane_height
    spine_y1 = lanes["u_lane1"]["y"]
    core_x0 = min(row[0] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    halo = float(settings["macro_halo"])
    keepouts = macro_keepouts(design, sizes, {"RM_IHPSG13_2P_256x32_c2_bm_bist"}, halo)
    width = group_width(sizes, pins, settings["spare_cells"])
    for name, (x0, y0, x1, y1) in design["regions"]:
        if name == "root_cells":
            keepouts.append((x0 - width, y0 - ROW_HEIGHT, x1 + width, y1 + ROW_HEIGHT))
    pitch = settings["spare_pitch"]
    pitch = tuple(float(value) for value in pitch) if isinstance(pitch, list) else float(pitch)
    return grid((core_x0, spine_y0, core_x1, spine_y1), pitch, width, ROW_HEIGHT, keepouts)


def register_clocks(design, pins):
    """Clock sources of the design's own registers, through every gate."""
    sources = set()
    for name, entry in design["components"].items():
        if GROUP_NAME.match(name) or "CLK" not in pins.get(entry["master"], {}):
            continue
        if not re.match(r"sg13g2_s?df", entry["master"]):
            continue
        net = net_index(design).get((name, "CLK"))
        if net:
            sources.add(clock_source(design, net, pins))
    return sources


def lane_points(design, sizes, pins, settings):
    """The lane's grid over its core, as the lane's placement derives it."""
    x0, y0, x1, y1 = design["die"]
    master = settings["lane_macro_master"]
    keepouts = macro_keepouts(design, sizes, {master}, float(settings["lane_macro_halo"]))
    width = group_width(sizes, pins, settings["lane_spare_cells"])
    return grid((x0, y0, x1, y1), float(settings["lane_spare_pitch"]), width, ROW_HEIGHT, keepouts)


def group_width(sizes, pins, cells):
    """Width of a group with its ties, as spares.tcl counts them."""
    low = high = 0
    for cell in cells:
        inputs = [pin for pin, direction in pins[cell].items() if direction == "INPUT" and pin != "CLK"]
        high += inputs.count("RESET_B")
        low += len(inputs) - inputs.count("RESET_B")
    ties = -(-low // TIE_FANOUT) * ["sg13g2_tielo"] + -(-high // TIE_FANOUT) * ["sg13g2_tiehi"]
    return sum(sizes[cell][0] for cell in list(cells) + ties)



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["check-lane", "check-chip", "map"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--settings")
    parser.add_argument("--out")
    parser.add_argument("--session", help="prints figure lines for the own-check runner under this name")
    parser.add_argument("--used", help="change list of a metal-only change: its 'cell NAME MASTER' lines")
    arguments = parser.parse_args()

    needed = [arguments.def_file] + arguments.lef + ([arguments.settings] if arguments.settings else [])
    needed += [arguments.used] if arguments.used else []
    for path in needed:
        if not os.path.isfile(path):
            print(f"FAIL  inputs                         {path} is missing")
            print("0 passed, 1 failed")
            return 1
    sizes, pins = read_lef(kit_lefs(arguments.lef))
    design = read_def(arguments.def_file)
    used = read_used(arguments.used) if arguments.used else {}
    if arguments.used and used == {}:
        print(f"FAIL  inputs                         no used cells, nor 'none', in {arguments.used}")
        print("0 passed, 1 failed")
        return 1
    used = used or {}

    if arguments.command == "map":
        groups = groups_of(design)
        write_map(design, arguments.out, pins, used)
        print(f"{len(groups)} groups in {arguments.out}")
        return 0 if groups else 1

    settings = read_settings(arguments.settings)
    checks = Checks(arguments.session)
    if arguments.command == "check-lane":
        points = lane_points(design, sizes, pins, settings)
        cells = settings["lane_spare_cells"]
        clocks = {settings["lane_clock_port"]}
    else:
        points = chip_points(design, sizes, pins, settings)
        cells = settings["spare_cells"]
        clocks = register_clocks(design, pins)
    check_spares(design, sizes, pins, points, cells, clocks, checks, used)
    print(f"{checks.passed} passed, {checks.failed} failed")
    if arguments.session:
        # The runner judges the figure lines, so a session that ran ends well.
        print("session complete")
        return 0
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
