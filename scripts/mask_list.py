#!/usr/bin/env python3
# ===========================================================================
# mask_list.py   Layer by layer XOR of two GDS files
# ===========================================================================

import argparse
import collections
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as pya

FIRST_METAL = "Metal1"
DIE_FAMILY = ("prBoundary", "boundary")


class MaskListError(Exception):
    pass


# ---------------------------------------------------------------------------
# Layer names
# ---------------------------------------------------------------------------

def parse_source(text):
    spec = text.split("@")[0].strip()
    layer, _, datatype = spec.partition("/")
    return int(layer), int(datatype or 0)


def read_properties(path, names, families):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskListError("cannot read layer properties %s: %s" % (path, error))
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        if not name or not source:
            continue
        try:
            key = parse_source(source)
        except ValueError:
            continue
        family, _, purpose = name.partition(".")
        names.setdefault(key, name)
        families.append((family, purpose, key))


def read_map(path, names, die_layers):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MaskListError("cannot read layer map %s: %s" % (path, error))
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or line.lstrip().startswith("#"):
            continue
        try:
            key = int(fields[2]), int(fields[3])
        except ValueError:
            continue
        if fields[0] == "DIEAREA":
            die_layers.append(key)
        elif fields[0] == "NAME":
            names.setdefault(key, "%s.text" % fields[1].split("/")[0])
        else:
            names.setdefault(key, "%s.%s" % (fields[0], fields[1].split(",")[0].lower()))


class LayerNames:

    def __init__(self, paths):
        self.names = {}
        self.families = []
        self.die_layers = []
        for path in paths:
            if path.endswith(".lyp"):
                read_properties(path, self.names, self.families)
            else:
                read_map(path, self.names, self.die_layers)
        if not self.families:
            raise MaskListError("no KLayout layer properties among %s, so the front-end "
                                "layers cannot be named" % ", ".join(paths))

        # The kit's layer properties list the front end ahead of the first
        # metal, so every family before Metal1 counts as a base layer.
        order = []
        for family, _, _ in self.families:
            if family not in order:
                order.append(family)
        if FIRST_METAL not in order:
            raise MaskListError("layer properties name no %s" % FIRST_METAL)
        self.base_families = order[:order.index(FIRST_METAL)]
        self.base_layers = {key for family, _, key in self.families
                            if family in self.base_families}
        for family, purpose, key in self.families:
            if (family, purpose) == DIE_FAMILY and key not in self.die_layers:
                self.die_layers.append(key)

    def name(self, key):
        return self.names.get(key, "%d/%d" % key)

    def family(self, key):
        return self.name(key).split(".")[0]


# ---------------------------------------------------------------------------
# Layout reading and checks
# ---------------------------------------------------------------------------

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise MaskListError("no such file %s" % path)
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskListError("cannot read %s: %s" % (path, error))
    tops = [cell.name for cell in layout.top_cells()]
    if top_name not in tops:
        raise MaskListError("%s has top cell %s, not %s"
                            % (path, ", ".join(tops) or "none", top_name))
    return layout, layout.cell(top_name)


# Every standard cell carries its own outline on the die layer too, so the
# die is taken from the top cell's shapes only.
def die_box(layout, top, die_layers, path):
    for key in die_layers:
        index = layout.find_layer(*key)
        if index is None or top.shapes(index).is_empty():
            continue
        box = pya.Box()
        for shape in top.shapes(index).each():
            box += shape.bbox()
        return key, box
    raise MaskListError("%s has no die outline in its top cell on %s"
                        % (path, ", ".join("%d/%d" % key for key in die_layers)))


# ---------------------------------------------------------------------------
# Flat shape and label counts
# ---------------------------------------------------------------------------

def placements(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def shape_counts(layout, counts):
    shapes = collections.Counter()
    labels = collections.Counter()
    for index, number in counts.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            size = cell.shapes(layer).size()
            if not size:
                continue
            info = layout.get_info(layer)
            key = info.layer, info.datatype
            shapes[key] += size * number
            texts = sum(1 for _ in cell.shapes(layer).each(pya.Shapes.STexts))
            labels[key] += texts * number
    return shapes, labels


# Regions hold no texts, so labels are compared flat by string and place.
def flat_labels(layout, top, key):
    found = collections.Counter()
    index = layout.find_layer(*key)
    if index is None:
        return found
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = pya.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


# ---------------------------------------------------------------------------
# Tiled XOR
# ---------------------------------------------------------------------------

def xor_layers(old, new, keys, tile, threads):
    old_layout, old_top = old
    new_layout, new_top = new
    processor = pya.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    results = {}
    lines = []
    # A layer absent from one file is made there empty, so both inputs exist.
    for number, key in enumerate(keys):
        info = pya.LayerInfo(*key)
        processor.input("a%d" % number, old_layout, old_top.cell_index(), old_layout.layer(info))
        processor.input("b%d" % number, new_layout, new_top.cell_index(), new_layout.layer(info))
        results[key] = pya.Region()
        processor.output("x%d" % number, results[key])
        lines.append("_output(x%d, a%d ^ b%d)" % (number, number, number))
    processor.queue("; ".join(lines))
    processor.execute("XOR of %d layers" % len(keys))

    # Tiles clip the XOR, so a polygon across a tile edge arrives in
    # pieces. Merge them before counting.
    return {key: region.merged() for key, region in results.items()}


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

COLUMNS = ("layer", "name", "shapes_old", "shapes_new", "xor_polygons",
           "xor_area_um2", "labels_differing", "changed")
HEADINGS = ("Layer", "Name", "Shapes old", "Shapes new", "XOR polygons",
            "XOR area (um2)", "Labels differing", "Changed")


def table(rows):
    cells = [HEADINGS] + [tuple(str(row[column]) for column in COLUMNS) for row in rows]
    widths = [max(len(line[position]) for line in cells) for position in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for line in cells[1:]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def write_reports(path, arguments, names, rows, die):
    changed = [row for row in rows if row["changed"] == "yes"]
    masks = []
    for row in changed:
        if row["family"] not in masks:
            masks.append(row["family"])
    base = [row["name"] for row in changed if row["base"]]
    title = "Mask list of %s" % arguments.top
    lines = [title, "=" * len(title), ""]
    lines.append("The old layout is ``%s`` and the new layout is ``%s``, both with top cell "
                 "``%s`` and the die %s um. Each layer of the flattened top cell was "
                 "compared by an XOR in tiles of %g um." % (
                     arguments.old, arguments.new, arguments.top, die, arguments.tile))
    lines.append("")
    lines.extend(table(rows))
    lines.append("")
    lines.extend(["Summary", "-------", ""])
    if changed:
        lines.append("Changed layers are %s, on the masks %s."
                     % (", ".join(row["name"] for row in changed), ", ".join(masks)))
    else:
        lines.append("No layer changed.")
    lines.append("")
    lines.append("The front-end layers are the kit's families ahead of %s, which are %s."
                 % (FIRST_METAL, ", ".join(names.base_families)))
    if base:
        lines.append("Front-end layers changed: %s." % ", ".join(base))
    else:
        lines.append("No front-end layer changed.")

    # Machine-readable copy
    tsv_path = os.path.splitext(path)[0] + ".tsv"
    tsv = ["\t".join(COLUMNS + ("base",))]
    for row in rows:
        tsv.append("\t".join([str(row[column]) for column in COLUMNS]
                             + ["yes" if row["base"] else "no"]))
    tsv.append("# changed\t%s" % (",".join(row["name"] for row in changed) or "none"))
    tsv.append("# base_changed\t%s" % (",".join(base) or "none"))

    folder = os.path.dirname(os.path.abspath(path))
    os.makedirs(folder, exist_ok=True)
    for target, text in ((path, lines), (tsv_path, tsv)):
        with open(target + ".partial", "w") as handle:
            handle.write("\n".join(text) + "\n")
        os.replace(target + ".partial", target)
    return changed, base


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def run(arguments):
    # Stale reports
    tsv_path = os.path.splitext(arguments.out)[0] + ".tsv"
    for stale in (arguments.out, tsv_path):
        if os.path.exists(stale):
            os.remove(stale)
    if arguments.threads < 1:
        raise MaskListError("--threads must be at least 1")
    if arguments.tile <= 0:
        raise MaskListError("--tile must be positive")

    names = LayerNames(arguments.layers)
    old = read_layout(arguments.old, arguments.top)
    new = read_layout(arguments.new, arguments.top)
    if abs(old[0].dbu - new[0].dbu) > 1e-12:
        raise MaskListError("database units differ, %g against %g um" % (old[0].dbu, new[0].dbu))

    # Same die
    die_key, old_die = die_box(*old, names.die_layers, arguments.old)
    _, new_die = die_box(*new, [die_key], arguments.new)
    if old_die != new_die:
        raise MaskListError("die differs, %s in %s against %s in %s" % (
            old_die.to_dtype(old[0].dbu), arguments.old, new_die.to_dtype(new[0].dbu), arguments.new))

    # Layers of both files
    keys = set()
    for layout, _ in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)

    old_shapes, old_labels = shape_counts(old[0], placements(*old))
    new_shapes, new_labels = shape_counts(new[0], placements(*new))
    xors = xor_layers(old, new, keys, arguments.tile, arguments.threads)

    # Rows
    dbu = old[0].dbu
    rows = []
    for key in keys:
        region = xors[key]
        differing = 0
        if old_labels[key] or new_labels[key]:
            first = flat_labels(*old, key)
            second = flat_labels(*new, key)
            differing = sum(((first - second) + (second - first)).values())
        polygons = region.count()
        rows.append({
            "layer":            "%d/%d" % key,
            "name":             names.name(key),
            "family":           names.family(key),
            "shapes_old":       old_shapes[key],
            "shapes_new":       new_shapes[key],
            "xor_polygons":     polygons,
            "xor_area_um2":     "%.4f" % (region.area() * dbu * dbu),
            "labels_differing": differing,
            "changed":          "yes" if polygons or differing else "no",
            "base":             key in names.base_layers,
        })

    changed, base = write_reports(arguments.out, arguments, names, rows,
                                  old_die.to_dtype(dbu))
    print("mask list: %d layers, %d changed (%s), front-end changed: %s, report %s" % (
        len(rows), len(changed), ", ".join(row["name"] for row in changed) or "none",
        ", ".join(base) or "none", arguments.out))


def main():
    parser = argparse.ArgumentParser(description="Layer by layer XOR of two GDS files.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, action="append",
                        help="layer map or KLayout layer properties, may be repeated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=500.0, help="tile edge in um")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except MaskListError as error:
        print("mask list: %s" % error, file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
