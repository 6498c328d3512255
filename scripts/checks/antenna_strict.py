#!/usr/bin/env python3
# =============================================================================
# antenna_strict.py   Antenna ratios of the chip's GDS, drivers not counted
# =============================================================================

# The kit's antenna deck credits every net that reaches a source or drain
# area with a diode, even where only a metal above the gate's own layer
# joins that driver, and the lanes' abstract gives the router no antenna
# figures for the nets that cross a lane's edge. This check writes a copy of
# the kit's deck, at run time and into the build folder, in which only a
# diode larger than 0.16 um2 on the net protects a gate, and runs it on the
# merged GDS, and on the lane's own GDS. Every rule's marker counts: the
# check passes with none.
#
# It prints the judge's lines: 'check antenna_markers N <= 0 count TOP ...',
# an 'info' line for each rule with markers, and 'session complete'. It
# ends without that line when the deck can't be derived, the run fails or
# the report can't be read, so the judge fails the check.

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# Each edit must match the kit's deck exactly as often as stated, or the
# copy would not be the stricter deck that this check means.
EDITS = [
    # no diode credit for a driver's own diffusion
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\"", 1),
    # every ratio evaluation gets the net's diode layer as 'd' ...
    ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }", 1),
    # ... and a net with a diode of more than 0.16 um2 reads ratio 0
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"", 1),
]

# The deck finds its rule files next to itself.
SCRIPT_DIR = "  script_dir = File.expand_path(File.dirname(__FILE__))"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True, help="the name of one of the layouts")
    parser.add_argument("--layout", action="append", required=True, metavar="NAME=GDS:TOP")
    parser.add_argument("--deck", required=True, help="the kit's antenna deck")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--klayout", default="klayout")
    return parser.parse_args()


def derive_deck(kit_deck, path):
    with open(kit_deck) as source:
        text = source.read()
    for old, new, count in EDITS + [(SCRIPT_DIR, f"  script_dir = '{os.path.dirname(os.path.abspath(kit_deck))}'", 1)]:
        found = text.count(old)
        if found != count:
            sys.exit(f"antenna_strict: the kit's deck holds {found} of '{old}', not {count}")
        text = text.replace(old, new)
    with open(path, "w") as target:
        target.write("# Written by scripts/checks/antenna_strict.py from the kit's antenna deck; not committed.\n")
        target.write(text)


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    rules = [category.findtext("name") for category in root.iter("category")]
    if not rules:
        sys.exit(f"antenna_strict: {report} names no rule")
    counts = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    return rules, counts


def session_layout(arguments):
    for layout in arguments.layout:
        name, _, rest = layout.partition("=")
        gds, _, top = rest.rpartition(":")
        if not gds or not top:
            sys.exit(f"antenna_strict: layout '{layout}' is not NAME=GDS:TOP")
        if name == arguments.session:
            return gds, top
    sys.exit(f"antenna_strict: no layout named {arguments.session}")


def main():
    arguments = parse_arguments()
    arguments.gds, arguments.top = session_layout(arguments)
    if not os.path.isfile(arguments.gds):
        sys.exit(f"antenna_strict: no GDS at {arguments.gds}")
    # The deck takes a relative report path from the layout's folder.
    arguments.gds = os.path.abspath(arguments.gds)
    arguments.build = os.path.abspath(os.path.join(arguments.build, arguments.session))
    os.makedirs(arguments.build, exist_ok=True)
    deck = os.path.join(arguments.build, "antenna_strict.drc")
    report = os.path.join(arguments.build, "antenna_strict.lyrdb")
    log = os.path.join(arguments.build, "antenna_strict.log")
    derive_deck(arguments.deck, deck)
    if os.path.exists(report):
        os.remove(report)
    command = [arguments.klayout, "-b", "-r", deck, "-rd", f"input={arguments.gds}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={report}",
               "-rd", f"threads={arguments.threads}"]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"antenna_strict: the deck ended with exit {status}, see {log}")
    if not os.path.isfile(report):
        sys.exit(f"antenna_strict: the deck wrote no report, see {log}")
    rules, counts = read_markers(report)
    unknown = sorted(set(counts) - set(rules))
    if unknown:
        sys.exit(f"antenna_strict: markers of unknown rules {unknown} in {report}")
    total = sum(counts.values())
    for rule in sorted(counts):
        print(f"info markers_{rule} {counts[rule]} count {arguments.top}")
    print(f"check antenna_markers {total} <= 0 count {arguments.top} "
          f"({len(rules)} rules, diodes over 0.16 um2 alone protect a gate)")
    print("session complete")


if __name__ == "__main__":
    main()
