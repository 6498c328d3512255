#!/usr/bin/env python3
# =============================================================================
# idle_touch.py   New lane shapes against the chip's wires over lanes
# =============================================================================

import argparse
import collections
import sys


def read_shapes(path, with_spacing=False):
    shapes = collections.defaultdict(list)
    spacing = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "spacing":
                spacing[fields[1]] = int(fields[2])
                continue
            if len(fields) != (6 if with_spacing else 7) + 1:
                sys.exit(f"idle_touch: FAIL  {path}:{number} cannot be read: {line.strip()}")
            layer = fields[0]
            box = tuple(int(value) for value in fields[1:5])
            # new shapes: net, port; chip shapes: net, lane, the lane pin it joins
            shapes[layer].append((box, fields[5], fields[-1]))
    if with_spacing and not spacing:
        sys.exit(f"idle_touch: FAIL  {path} gives no layer spacing")
    return shapes, spacing


# Edge-to-edge distance of two boxes, 0 where they overlap or abut.
def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, nargs="+", help="new shapes written by the ECO stages")
    parser.add_argument("--chip", required=True, help="chip shapes over the lanes, lane frame")
    arguments = parser.parse_args()

    chip, _ = read_shapes(arguments.chip)
    if not chip:
        sys.exit(f"idle_touch: FAIL  no chip shapes in {arguments.chip}")

    touches = []
    count = 0
    for path in arguments.new:
        new, spacing = read_shapes(path, with_spacing=True)
        for layer, shapes in new.items():
            if layer not in spacing:
                sys.exit(f"idle_touch: FAIL  no spacing for {layer} in {path}")
            for box, net, port in shapes:
                count += 1
                # the ECO reroutes no net of a lane pin
                if port != "-":
                    touches.append(f"{layer} {box} of {net}, the net of pin {port}")
                    continue
                for chip_box, chip_net, pin in chip.get(layer, []):
                    if gap(box, chip_box) < spacing[layer]:
                        touches.append(f"{layer} {box} of {net} against {chip_box} of chip net {chip_net}")

    for touch in touches[:20]:
        print(f"  touch: {touch}")
    if touches:
        print(f"idle_touch: FAIL  {len(touches)} of {count} new lane shapes lie on a pin's net or within spacing of a chip wire")
        return 1
    print(f"idle_touch: PASS  {count} new lane shapes, none within spacing of the "
          f"{sum(len(shapes) for shapes in chip.values())} chip shapes over the lanes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
