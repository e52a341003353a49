import argparse
import collections
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

MASK_LAYERS = (
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
)
DEFAULT_LAYERS = os.path.join(os.environ.get("PDK_ROOT") or "/opt/pdk", "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
LISTED = 5


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise CheckError(message)


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError("cannot read the layer names in %s: %s" % (path, error))
    names = {}
    for properties in root.iter("properties"):
        name = (properties.findtext("name") or "").strip()
        source = (properties.findtext("source") or "").split("@")[0].strip()
        layer, _, datatype = source.partition("/")
        if not name or not layer.isdigit() or not datatype.isdigit():
            continue
        key = (int(layer), int(datatype))
        if names.get(key, name) != name:
            raise CheckError("%s names %d/%d both %s and %s" % (path, key[0], key[1], names[key], name))
        names[key] = name
    if not names:
        raise CheckError("%s names no layer" % path)
    return names


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def shape_key(shape):
    if shape.is_text():
        return shape.text
    if shape.is_path():
        return shape.path
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return shape.polygon
    raise CheckError("shape %s is neither a box, polygon, path nor text" % shape)


class Side:
    def __init__(self, label, path, top_name):
        if not os.path.isfile(path):
            raise CheckError("no %s file %s" % (label, path))
        self.label = label
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError("cannot read %s: %s" % (path, error))
        tops = sorted(cell.name for cell in self.layout.top_cells())
        if top_name is None:
            if len(tops) != 1:
                raise CheckError("%s has %d top cells (%s), give --top" % (path, len(tops), ", ".join(tops)))
            top_name = tops[0]
        if top_name not in tops:
            raise CheckError("%s has no top cell %s" % (path, top_name))

        # A stray top cell would go into the chip's merge unseen, so it is refused.
        if len(tops) > 1:
            raise CheckError("%s has top cells other than %s: %s" % (path, top_name, ", ".join(t for t in tops if t != top_name)))
        self.top = self.layout.cell(top_name)

        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                raise CheckError("%s has a layer without a number: %s" % (path, info))
            self.layers[(info.layer, info.datatype)] = index

        self.cells = {self.top.name: self.top}
        for index in self.top.called_cells():
            cell = self.layout.cell(index)
            self.cells[cell.name] = cell
        self.holders = {key: self.find_holders(index) for key, index in self.layers.items()}
        self.instance_cache = {}

    def find_holders(self, layer):
        holders = set()
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            if not cell.shapes(layer).is_empty():
                holders.add(cell.name)
                continue
            for child in cell.each_child_cell():
                if self.layout.cell(child).name in holders:
                    holders.add(cell.name)
                    break
        return holders & set(self.cells)

    def holds(self, name, key):
        return name in self.holders.get(key, ())

    def shapes(self, name, key):
        if key not in self.layers or name not in self.cells:
            return collections.Counter()
        return collections.Counter(shape_key(shape) for shape in self.cells[name].shapes(self.layers[key]).each())

    def region(self, name, key):
        if key not in self.layers:
            return db.Region()
        return db.Region(self.cells[name].shapes(self.layers[key]))

    # Placements by child name, with arrays taken apart
    def instances(self, name):
        if name not in self.instance_cache:
            placements = collections.defaultdict(collections.Counter)
            names = {}
            for instance in self.cells[name].each_inst():
                index = instance.cell_index
                if index not in names:
                    names[index] = self.layout.cell(index).name
                if instance.is_regular_array():
                    placements[names[index]].update(instance.cell_inst.each_cplx_trans())
                else:
                    placements[names[index]][instance.cplx_trans] += 1
            self.instance_cache[name] = placements
        return self.instance_cache[name]


Difference = collections.namedtuple("Difference", "added removed placed unplaced changed")


# The counters never hold a zero, so plain dictionary equality is enough, and
# much faster than the counter's own for large cells.
def same(first, second):
    return dict.__eq__(first, second)


# The comparison is by hierarchy, not flattened. A cell is alike on a layer when
# its own shapes there are the same multiset, its placements (child name and
# transformation) of children that hold the layer anywhere below are the same
# multiset, and each such child is alike in turn. Then its flattened layer is
# the same shape for shape, so the test is exact. It can only err towards a
# difference, for example where equal geometry is cut into other shapes or
# moved between cells. Shape and instance properties are left out, because they
# never reach a mask.
class Comparison:
    def __init__(self, base, new):
        self.base = base
        self.new = new
        self.cache = {}

    def cell(self, name, key):
        if (name, key) in self.cache:
            return self.cache[(name, key)]
        base_shapes = self.base.shapes(name, key)
        new_shapes = self.new.shapes(name, key)
        if same(base_shapes, new_shapes):
            added = removed = collections.Counter()
        else:
            added = new_shapes - base_shapes
            removed = base_shapes - new_shapes

        base_children = self.base.instances(name)
        new_children = self.new.instances(name)
        placed = {}
        unplaced = {}
        changed = []
        for child in sorted(set(base_children) | set(new_children)):
            base_holds = self.base.holds(child, key)
            new_holds = self.new.holds(child, key)
            if not base_holds and not new_holds:
                continue
            base_placements = base_children.get(child, collections.Counter()) if base_holds else collections.Counter()
            new_placements = new_children.get(child, collections.Counter()) if new_holds else collections.Counter()
            if not same(base_placements, new_placements):
                placed[child] = new_placements - base_placements
                unplaced[child] = base_placements - new_placements

            # A child that holds the layer on one side only differs in every
            # placement, and the counts above already show that.
            if base_holds and new_holds and not self.alike(child, key):
                changed.append(child)
        placed = {child: counter for child, counter in placed.items() if counter}
        unplaced = {child: counter for child, counter in unplaced.items() if counter}
        difference = Difference(added, removed, placed, unplaced, changed)
        self.cache[(name, key)] = difference
        return difference

    def alike(self, name, key):
        difference = self.cell(name, key)
        return not (difference.added or difference.removed or difference.placed or difference.unplaced or difference.changed)


# A few placements are given by place, more by count per cell
def listing(placements, dbu):
    if sum(sum(counter.values()) for counter in placements.values()) <= LISTED:
        return ", ".join("%s at (%.3f, %.3f)" % (name, trans.disp.x * dbu, trans.disp.y * dbu)
                         for name in sorted(placements) for trans in sorted(placements[name].elements(), key=str))
    names = sorted(placements, key=lambda name: (-sum(placements[name].values()), name))
    text = ", ".join("%s %d" % (name, sum(placements[name].values())) for name in names[:LISTED])
    if len(names) > LISTED:
        text += " and %d more cells" % (len(names) - LISTED)
    return text


def compare(arguments):
    started = time.time()
    names = read_layer_names(arguments.layers)
    print("masks: layer names from %s (%d layers)" % (arguments.layers, len(names)))
    base = Side("base", arguments.base, arguments.top)
    new = Side("new", arguments.new, arguments.top)
    if base.top.name != new.top.name:
        raise CheckError("the top cells differ: %s in the base, %s in the new file" % (base.top.name, new.top.name))
    if abs(base.layout.dbu - new.layout.dbu) > 1e-9:
        raise CheckError("the database units differ: %g um in the base, %g um in the new file" % (base.layout.dbu, new.layout.dbu))
    for side in (base, new):
        print("masks: %s %s, sha256 %s, top %s with %d cells below it" % (
            side.label, side.path, digest(side.path), side.top.name, len(side.cells) - 1))

    used = sorted({key for side in (base, new) for key in side.layers if side.holds(side.top.name, key)})
    unnamed = ["%d/%d" % key for key in used if key not in names]
    if unnamed:
        raise CheckError("layers not named in %s: %s" % (arguments.layers, ", ".join(unnamed)))

    comparison = Comparison(base, new)
    top = base.top.name
    area = base.layout.dbu ** 2
    masks = collections.defaultdict(list)
    differing_base = []
    for key in used:
        difference = comparison.cell(top, key)
        if comparison.alike(top, key):
            continue
        name = names[key]
        mask = name.split(".")[0]
        kind = "metal" if mask in MASK_LAYERS else "base"
        base_region = base.region(top, key)
        new_region = new.region(top, key)
        line = "masks: DIFFERS %d/%d %s (%s): top shapes +%d -%d (+%.3f -%.3f um2), placements +%d -%d" % (
            key[0], key[1], name, kind,
            sum(difference.added.values()), sum(difference.removed.values()),
            (new_region - base_region).area() * area, (base_region - new_region).area() * area,
            sum(sum(counter.values()) for counter in difference.placed.values()),
            sum(sum(counter.values()) for counter in difference.unplaced.values()))
        if difference.placed:
            line += ", placed %s" % listing(difference.placed, base.layout.dbu)
        if difference.unplaced:
            line += ", removed %s" % listing(difference.unplaced, base.layout.dbu)
        if difference.changed:
            line += ", changed cells %s" % ", ".join(difference.changed[:LISTED])
            if len(difference.changed) > LISTED:
                line += " and %d more" % (len(difference.changed) - LISTED)
        print(line)
        if kind == "metal":
            masks[mask].append("%s %d/%d" % (name, key[0], key[1]))
        else:
            differing_base.append("%s %d/%d" % (name, key[0], key[1]))
    differing = sum(len(value) for value in masks.values()) + len(differing_base)
    print("masks: %d of %d layers alike, compared in %.1f s" % (len(used) - differing, len(used), time.time() - started))

    # MASK LIST
    if masks:
        print("masks: %d %s to reorder" % (len(masks), "mask" if len(masks) == 1 else "masks"))
        for mask in sorted(masks, key=MASK_LAYERS.index):
            print("masks: MASK %s: %s" % (mask, ", ".join(masks[mask])))
    else:
        print("masks: no mask to reorder")

    if differing_base:
        print("masks: FAIL on %d base layers: %s" % (len(differing_base), ", ".join(differing_base)))
        return 1
    print("masks: PASS")
    return 0


def main():
    parser = Parser(description="Compare a GDS with its base layer by layer and list the masks that changed.")
    parser.add_argument("base", help="base GDS")
    parser.add_argument("new", help="new GDS of the same top cell")
    parser.add_argument("--top", help="top cell, by default the only one")
    parser.add_argument("--layers", default=DEFAULT_LAYERS, help="the kit's KLayout layer properties (.lyp)")
    try:
        status = compare(parser.parse_args())
    except (CheckError, RuntimeError, OSError) as error:
        print("masks: FAIL, cannot compare: %s" % error)
        status = 1
    except Exception as error:
        print("masks: FAIL, the comparison stopped: %s: %s" % (type(error).__name__, error))
        status = 1
    sys.stdout.flush()
    return status


if __name__ == "__main__":
    sys.exit(main())
