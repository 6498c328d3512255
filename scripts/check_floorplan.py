#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py   Placed lane against its floorplan and scan targets
# ===========================================================================

import argparse
import os
import re
import sys

import spares

UTILISATION = 0.52
UTILISATION_TOLERANCE = 0.005
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TRACK_PITCH = {"X": 0.48, "Y": 0.42}
SCAN_CHAINS = 2
SCAN_FLOP = "sg13g2_sdfrbp_1"
EAST_END_SHARE = 0.10
SUPPLY_LAYER = "TopMetal1"
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48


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


def read_lef_sizes(paths):
    sizes = {}
    pin_edges = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            ys = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                for rect in re.findall(r"RECT ([-\d. ]+);", pin.group(2)):
                    x0, y0, x1, y1 = map(float, rect.split())
                    ys.extend([y0, y1])
            if ys:
                pin_edges[name] = (min(ys), max(ys))
    return sizes, pin_edges


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "tracks": [], "components": {}, "pins": {}, "nets": {}}
    text = open(path).read()
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / dbu for value in die.groups()]

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / dbu, int(y) / dbu, int(count_x) * int(step_x) / dbu))

    for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = track.groups()
        design["tracks"].append((axis, int(step) / dbu, layer))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for component in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        name, master, rest = component.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        entry = {"master": master, "status": None}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / dbu,
                         y=int(place.group(3)) / dbu, orient=place.group(4))
        design["components"][unescape(name)] = entry

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for pin in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", section, re.S | re.M):
        name, net, rest = pin.groups()
        entry = {"net": unescape(net), "special": "+ SPECIAL" in rest,
                 "direction": (re.search(r"DIRECTION (\w+)", rest) or [None, None])[1],
                 "layers": re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)}
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            entry.update(x=int(place.group(1)) / dbu, y=int(place.group(2)) / dbu)
        design["pins"][unescape(name)] = entry

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
        name, rest = net.groups()
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
        design["nets"][unescape(name)] = terms
    return design


def read_netlist_cells(path):
    counts = {}
    for master in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+\S", open(path).read(), re.M):
        counts[master] = counts.get(master, 0) + 1
    return counts


def read_chain_counts(path):
    counts = []
    for line in open(path):
        match = re.match(r"chain (\d+) \S+ -> \S+ flops (\d+)", line)
        if match:
            counts.append(int(match.group(2)))
    return counts


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, detail, faults=None):
        print(f"{'PASS' if good else 'FAIL'}  {name:<30} {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def macro_pin_side(orient, pin_edges, height):
    low, high = pin_edges
    side = "south" if high < height / 2 else "north"
    if orient in ("FS", "S"):
        side = {"south": "north", "north": "south"}[side]
    return side


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def trace_chain(design, head, tail):
    """Follows the chain from its head port to its tail port through the scan
    data pins, and through buffers and lockup latches on the way."""
    loads = {}
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            loads.setdefault(net, []).append((inst, pin))
            net_of[(inst, pin)] = net

    def master(inst):
        return design["components"].get(inst, {}).get("master", "")

    def next_hop(net, depth=0):
        terms = loads.get(net, [])
        if ("PIN", tail) in terms:
            return "tail", None
        for inst, pin in terms:
            if pin == "SCD":
                return inst, net_of.get((inst, "Q"))
            if master(inst).startswith("sg13g2_dllrq") and pin == "D":
                return None, net_of.get((inst, "Q"))
        if depth < 4:
            for inst, pin in terms:
                if master(inst).startswith("sg13g2_buf_") and pin == "A":
                    found = next_hop(net_of.get((inst, "X")), depth + 1)
                    if found != (None, None):
                        return found
        return None, None

    net = design["pins"][head]["net"] if head in design["pins"] else None
    flops = []
    visited = set()
    while net and net not in visited:
        visited.add(net)
        flop, net = next_hop(net)
        if flop == "tail":
            return flops, True
        if flop:
            flops.append(flop)
    return flops, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.netlist, arguments.settings, arguments.chains):
        if not os.path.isfile(path):
            print(f"FAIL  inputs                         {path} is missing")
            print("0 passed, 1 failed")
            return 1

    settings = read_settings(arguments.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    macro_master = settings["lane_macro_master"]
    sizes, pin_edges = read_lef_sizes([
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", macro_master + ".lef")])
    _, pins = spares.read_lef(spares.kit_lefs())
    design = read_def(arguments.def_file)
    checks = Checks()

    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    height = y1 - y0

    # Outline
    # The starting utilisation counts the synthesised cells and SRAMs, flops
    # at the size of their scan twin, and the spare cells of the placed
    # lane. The buffers, ties and latches that placement adds come later.
    cells = read_netlist_cells(arguments.netlist)
    cell_area = 0.0
    for master, count in cells.items():
        counted = SCAN_FLOP if master.startswith("sg13g2_dfrbp") else master
        cell_area += count * sizes[counted][0] * sizes[counted][1]
    spare_area = sum(sizes[entry["master"]][0] * sizes[entry["master"]][1]
                     for members in spares.groups_of(design).values() for _, entry in members)
    utilisation = (cell_area + spare_area) / (width * height)
    sites, rows = (int(value) for value in settings["lane_frozen_outline"])
    frozen_width = sites * SITE_WIDTH
    frozen_height = rows * ROW_HEIGHT
    checks.report("frozen outline", abs(width - frozen_width) < 0.005 and abs(height - frozen_height) < 0.005,
                  f"{width:.2f} x {height:.2f} um, frozen {frozen_width:.2f} x {frozen_height:.2f} um")
    checks.report("start utilisation", abs(utilisation - UTILISATION) <= UTILISATION_TOLERANCE,
                  f"{utilisation:.4f} of {width:.2f} x {height:.2f} um with {spare_area:.1f} um2 of spares, "
                  f"target {UTILISATION} +/- {UTILISATION_TOLERANCE}")
    aspect = width / height
    checks.report("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                  f"{aspect:.4f}, target {ASPECT} +/- {ASPECT_TOLERANCE:.0%}")

    # Macros
    macros = {name: entry for name, entry in design["components"].items() if entry["master"] == macro_master}
    roles = settings["lane_macro_order"]
    found = {role: next((name for name in macros if role in name), None) for role in roles}
    checks.report("macro count", len(macros) == len(roles) and all(found.values()),
                  f"{len(macros)} of {macro_master}, roles {found}")
    macro_width, macro_height = sizes[macro_master]
    halo = float(settings["lane_macro_halo"])
    keepouts = []
    for role, name in found.items():
        if not name:
            continue
        macro = macros[name]
        fixed = macro["status"] in ("FIXED", "FIRM")
        checks.report(f"macro {role} strip", fixed and abs(macro["y"] - y0) < 0.01,
                      f"{name} {macro['status']} at ({macro['x']:.2f}, {macro['y']:.2f}), south edge at {y0:.2f}")
        side = macro_pin_side(macro["orient"], pin_edges[macro_master], macro_height)
        checks.report(f"macro {role} pins", side == "north",
                      f"orientation {macro['orient']}, pins face {side}, interior is north")
        keepouts.append((macro["x"] - halo, macro["y"] - halo,
                         macro["x"] + macro_width + halo, macro["y"] + macro_height + halo))
    if all(found.values()):
        xs = [macros[found[role]]["x"] for role in roles]
        checks.report("macro order", xs == sorted(xs), f"west to east {roles} at {xs}")

    # Keep-outs
    rows_inside = [row for row in design["rows"]
                   if any(overlaps((row[0], row[1], row[0] + row[2], row[1] + 3.78), box) for box in keepouts)]
    checks.report("keep-out rows", not rows_inside, f"{len(rows_inside)} rows inside macro halos of {halo} um")
    cells_inside = []
    for name, entry in design["components"].items():
        if entry["master"] == macro_master or entry["status"] is None or entry["master"] not in sizes:
            continue
        size = sizes[entry["master"]]
        box = (entry["x"], entry["y"], entry["x"] + size[0], entry["y"] + size[1])
        if any(overlaps(box, keepout) for keepout in keepouts):
            cells_inside.append(name)
    checks.report("keep-out cells", not cells_inside,
                  f"{len(cells_inside)} cells inside macro halos {cells_inside[:3]}")

    # Pins
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    off_edge = []
    for name, pin in signal_pins.items():
        if "y" not in pin or not pin["layers"]:
            off_edge.append(name)
            continue
        top = pin["y"] + max(int(layer[4]) for layer in pin["layers"]) / design["dbu"]
        if abs(top - y1) > 0.01:
            off_edge.append(name)
    checks.report("pins on north edge", not off_edge and signal_pins,
                  f"{len(signal_pins) - len(off_edge)} of {len(signal_pins)} signal pins {off_edge[:4]}")
    clock = signal_pins.get(settings["lane_clock_port"])
    if clock and "x" in clock:
        offset = clock["x"] - (x0 + width / 2)
        checks.report("clock at middle", abs(offset) <= TRACK_PITCH["X"],
                      f"{settings['lane_clock_port']} {offset:+.3f} um from the middle, limit one track")
    else:
        checks.report("clock at middle", False, "clock pin not placed")
    east_groups = settings["lane_east_ports"]
    east = {name: pin for name, pin in signal_pins.items() if re.sub(r"\[\d+\]$", "", name) in east_groups}
    others = [pin["x"] for name, pin in signal_pins.items() if name not in east and "x" in pin]
    east_x = [pin["x"] for pin in east.values() if "x" in pin]
    east_good = (len(east_x) == len(east) > 0 and min(east_x) > max(others)
                 and min(east_x) >= x1 - EAST_END_SHARE * width)
    checks.report("outputs at east end", east_good,
                  f"{len(east)} pins from {min(east_x, default=0):.2f} um, inputs end at {max(others, default=0):.2f} um")
    supply_layers = {layer[0] for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    checks.report("supply pins", supply_layers == {SUPPLY_LAYER}, f"on {sorted(supply_layers)}")

    # Routing layers
    range_settings = [settings.get("lane_signal_bottom"), settings.get("lane_signal_top")]
    pin_layers = {layer[0] for pin in signal_pins.values() for layer in pin["layers"]}
    layer_good = (range_settings == [SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]] and pin_layers <= set(SIGNAL_LAYERS))
    checks.report("signal layers", layer_good,
                  f"settings {range_settings[0]}-{range_settings[1]}, pins on {sorted(pin_layers)}")
    missing_tracks = []
    for layer in SIGNAL_LAYERS:
        for axis, pitch in TRACK_PITCH.items():
            if not any(track == (axis, pitch, layer) for track in design["tracks"]):
                missing_tracks.append(f"{layer} {axis}")
    checks.report("tracks", not missing_tracks,
                  f"{TRACK_PITCH['X']} x and {TRACK_PITCH['Y']} y on {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}, missing {missing_tracks}")

    # Scan chains
    heads = settings["lane_scan_heads"]
    tails = settings["lane_scan_tails"]
    recorded = read_chain_counts(arguments.chains)
    scan_flops = {name for name, entry in design["components"].items() if entry["master"].startswith("sg13g2_sdfrbp")}
    stitched = set()
    complete = 0
    for index, (head, tail) in enumerate(zip(heads, tails)):
        flops, reached = trace_chain(design, head, tail)
        stitched.update(flops)
        length_good = index < len(recorded) and recorded[index] == len(flops)
        complete += reached and length_good
        checks.report(f"scan chain {index}", reached and length_good,
                      f"{head} -> {tail}: {len(flops)} flops, order file {recorded[index] if index < len(recorded) else 'none'}")
    checks.report("scan chain count", len(heads) == SCAN_CHAINS == complete,
                  f"{complete} complete of {SCAN_CHAINS}")
    checks.report("scan flops stitched", stitched == scan_flops,
                  f"{len(stitched)} of {len(scan_flops)} scan flops on a chain")

    # Spare cells
    halo = float(settings["lane_macro_halo"])
    keepouts = spares.macro_keepouts(design, sizes, {macro_master}, halo)
    points = spares.grid((x0, y0, x1, y1), float(settings["lane_spare_pitch"]),
                         spares.group_width(sizes, pins, settings["lane_spare_cells"]), ROW_HEIGHT, keepouts)
    spare_design = spares.read_def(arguments.def_file)
    spares.check_spares(spare_design, sizes, pins, points, settings["lane_spare_cells"],
                        {settings["lane_clock_port"]}, checks)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
