# Supply current against the DC limits

import collections
import csv
import os
import re
import sys

import odb

print("check_straps: supply current against the technology LEF's DC limits", flush=True)
if len(sys.argv) < 3:
    print("FAIL usage: check_straps.py LAYOUT.odb CURRENT.csv [CURRENT.csv ...]")
    sys.exit(1)
layout_file = sys.argv[1]
current_files = sys.argv[2:]
tech_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
for path in [layout_file, tech_lef] + current_files:
    if not os.path.isfile(path):
        print(f"FAIL missing input {path}")
        sys.exit(1)

# Read the limits and the layer order
# Routing layers are limited in mA per um of width, cut layers in mA per cut.
layer_order = []
layer_kind = {}
limit = {}
with open(tech_lef) as stream:
    layer = None
    for line in stream:
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
            layer_order.append(layer)
        elif layer and words[:1] == ["TYPE"]:
            layer_kind[layer] = words[1].rstrip(";")
        elif layer and words[:1] == ["DCCURRENTDENSITY"]:
            match = re.fullmatch(r"DCCURRENTDENSITY AVERAGE ([0-9.]+) ;.*", line.strip())
            if not match:
                print(f"FAIL unparsed limit of {layer}: {line.strip()}")
                sys.exit(1)
            limit[layer] = float(match.group(1))
        elif layer and words[:2] == ["END", layer]:
            layer = None
routing = [name for name in layer_order if layer_kind.get(name) == "ROUTING"]
cut_between = {}
for lower, upper in zip(routing, routing[1:]):
    between = layer_order[layer_order.index(lower) + 1:layer_order.index(upper)]
    cuts = [name for name in between if layer_kind.get(name) == "CUT"]
    if len(cuts) == 1:
        cut_between[(lower, upper)] = cuts[0]
print("limits: " + ", ".join(f"{name} {limit[name]:g} mA/{'um' if layer_kind[name] == 'ROUTING' else 'cut'}"
                             for name in layer_order if name in limit), flush=True)

# Load the layout
database = odb.dbDatabase.create()
odb.read_db(database, layout_file)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
print(f"layout: {layout_file} ({block.getName()})", flush=True)

failures = 0
bucket = 20 * units


def add_shape(index, layer, entry):
    for key_x in range(entry[0] // bucket, entry[2] // bucket + 1):
        for key_y in range(entry[1] // bucket, entry[3] // bucket + 1):
            index[(layer, key_x, key_y)].append(entry)


def placed_box(transform, box):
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for point in corners:
        transform.apply(point)
    return (min(point.x() for point in corners), min(point.y() for point in corners),
            max(point.x() for point in corners), max(point.y() for point in corners))


def microns(value):
    return f"{value / units:g}"


# Index the obstructions of I/O cells, bond pads and macros
# They explain a segment that runs where the LEF shows no pin.
obstructions = collections.defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster()
    if not (master.isPad() or master.isCover() or master.isBlock()):
        continue
    transform = inst.getTransform()
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            add_shape(obstructions, box.getTechLayer().getName(),
                      placed_box(transform, box) + (f"{inst.getName()} ({master.getName()})",))

for current_file in current_files:
    net_name = os.path.basename(current_file).removesuffix(".current.csv").split("_")[-1]
    net = block.findNet(net_name)
    if net is None:
        print(f"FAIL {current_file}: no net {net_name} in the layout")
        failures += 1
        continue

    # Index the net's wires by layer and vias by cut layer
    # The last field of a wire names the I/O cell or bond pad that owns it.
    wires = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                add_shape(wires, box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax(), None))
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            for shape in via.getBoxes():
                if shape.getTechLayer().getType() == "ROUTING":
                    add_shape(wires, shape.getTechLayer().getName(),
                              (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax(), None))
            cut_boxes = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
            if not cut_boxes:
                continue
            entry = [x + min(shape.xMin() for shape in cut_boxes), y + min(shape.yMin() for shape in cut_boxes),
                     x + max(shape.xMax() for shape in cut_boxes), y + max(shape.yMax() for shape in cut_boxes),
                     len(cut_boxes), 0.0]
            vias[(cut_boxes[0].getTechLayer().getName(), entry[0] // bucket, entry[1] // bucket)].append(entry)

    # Add the supply pins of cells, macros and pads, which the solver takes as wires
    # An I/O cell's pins are its own share of the pad ring's supply rails, and
    # a bond pad's pin joins the pad cell's bond port.
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        owner = f"{inst.getName()} ({master.getName()})" if master.isPad() or master.isCover() else None
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                add_shape(wires, layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), owner))

    # Measure the rail that a pin belongs to
    # A narrow filler's pin is only 1 or 2 um long, so its width is taken
    # across the line of pins of the same extent that abut it.
    def run_length(layer, entry, horizontal):
        low, high, side = (entry[0], entry[2], entry[1:4:2]) if horizontal else (entry[1], entry[3], entry[0:3:2])
        span = side[1] - side[0]

        def neighbour(edge, forward):
            key = (layer, edge // bucket, side[0] // bucket) if horizontal else (layer, side[0] // bucket, edge // bucket)
            for other in wires.get(key, []):
                other_low, other_high, other_side = (other[0], other[2], other[1:4:2]) if horizontal else \
                    (other[1], other[3], other[0:3:2])
                if other_side == side and other_high > other_low and (other_low if forward else other_high) == edge:
                    return other_high if forward else other_low
            return None

        for forward in (True, False):
            while high - low < span:
                step = neighbour(high if forward else low, forward)
                if step is None:
                    break
                high, low = (step, low) if forward else (high, step)
        return high - low

    def rail_width(layer, entry):
        width, height = entry[2] - entry[0], entry[3] - entry[1]
        return max(min(run_length(layer, entry, True), height), min(width, run_length(layer, entry, False)))

    # Find the width of the metal under a segment
    # A slanted segment joins a rail to a cell's supply pin, and takes the width
    # of the pin's rail. A straight one takes its widest wire, or else the
    # narrowest of the shapes that it crosses in turn, such as the abutting
    # pins of the pad ring.
    def wire_width(layer, x0, y0, x1, y1):
        if x0 != x1 and y0 != y1:
            for x, y in ((x0, y0), (x1, y1)):
                for entry in wires.get((layer, x // bucket, y // bucket), []):
                    if entry[0] <= x <= entry[2] and entry[1] <= y <= entry[3]:
                        return rail_width(layer, entry), entry[4], None
            return None, None, f"slanted, and neither end lies on a {layer} shape of {net_name}"
        horizontal = y0 == y1
        best = None
        for entry in wires.get((layer, min(x0, x1) // bucket, min(y0, y1) // bucket), []):
            if entry[0] <= min(x0, x1) and entry[2] >= max(x0, x1) and entry[1] <= min(y0, y1) and entry[3] >= max(y0, y1):
                width = entry[3] - entry[1] if horizontal else entry[2] - entry[0]
                if best is None or width > best[0]:
                    best = (width, entry[4])
        if best:
            return best[0], best[1], None

        # Walk the segment piece by piece
        start, end = sorted((x0, x1) if horizontal else (y0, y1))
        across = y0 if horizontal else x0
        crossed = {}
        for key_along in range(start // bucket, end // bucket + 1):
            key = (layer, key_along, across // bucket) if horizontal else (layer, across // bucket, key_along)
            for entry in wires.get(key, []):
                low, high, side_low, side_high = (entry[0], entry[2], entry[1], entry[3]) if horizontal else \
                    (entry[1], entry[3], entry[0], entry[2])
                if side_low <= across <= side_high and low <= end and high >= start:
                    crossed[id(entry)] = (low, high, side_high - side_low, entry[4])
        cuts = sorted({start, end} | {value for low, high, _, _ in crossed.values()
                                      for value in (low, high) if start < value < end})
        if start == end:
            return None, None, gap_reason(layer, horizontal, across, start, end)
        width = None
        owner = None
        for piece_start, piece_end in zip(cuts, cuts[1:]):
            cover = [shape for shape in crossed.values() if shape[0] <= piece_start and shape[1] >= piece_end]
            if not cover:
                return None, None, gap_reason(layer, horizontal, across, piece_start, piece_end)
            widest = max(cover, key=lambda shape: shape[2])
            if width is None or widest[2] < width:
                width = widest[2]
            owner = owner or widest[3]
        return width, owner, None

    # Say why a stretch of a segment has no shape of the net
    def gap_reason(layer, horizontal, across, piece_start, piece_end):
        middle = (piece_start + piece_end) // 2
        x, y = (middle, across) if horizontal else (across, middle)
        ends = ((piece_start, across), (piece_end, across)) if horizontal else ((across, piece_start), (across, piece_end))
        stretch = f"({microns(ends[0][0])}, {microns(ends[0][1])})-({microns(ends[1][0])}, {microns(ends[1][1])})"
        for entry in obstructions.get((layer, x // bucket, y // bucket), []):
            if entry[0] <= x <= entry[2] and entry[1] <= y <= entry[3]:
                return f"{stretch} lies only under the {layer} obstruction of {entry[4]}, which gives no width"
        return f"{stretch} lies on no {layer} shape of {net_name}"

    def via_array(cut, x, y):
        found = None
        near = 2 * units
        for key_x in range((x - near) // bucket - 1, (x + near) // bucket + 1):
            for key_y in range((y - near) // bucket - 1, (y + near) // bucket + 1):
                for entry in vias.get((cut, key_x, key_y), []):
                    distance = max(entry[0] - x, x - entry[2], 0) + max(entry[1] - y, y - entry[3], 0)
                    if distance <= near and (found is None or distance < found[0]):
                        found = (distance, entry)
        return found[1] if found else None

    # Judge each wire segment and sum the current of each via array
    rows = 0
    unmatched = []
    worst_wire = {}
    worst_pad = {}
    pad_segments = 0
    over = []
    with open(current_file) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            print(f"FAIL {current_file}: unexpected header {header}")
            failures += 1
            continue
        for row in reader:
            rows += 1
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (round(float(value) * units) for value in (row[1], row[2], row[4], row[5]))
                amperes = abs(float(row[6]))
            except (ValueError, IndexError):
                print(f"FAIL {current_file}: unparsed row {rows}: {row}")
                failures += 1
                break
            if layer0 == layer1:
                if layer0 not in limit:
                    unmatched.append((amperes, row, f"{layer0} has no DC limit in the technology LEF"))
                    continue
                width, owner, reason = wire_width(layer0, x0, y0, x1, y1)
                if width is None or width <= 0:
                    unmatched.append((amperes, row, reason or f"{layer0} shape of no width"))
                    continue
                density = 1000 * amperes / (width / units)
                if density > worst_wire.get(layer0, (-1,))[0]:
                    worst_wire[layer0] = (density, width / units, row, owner)
                if owner:
                    pad_segments += 1
                    if density > worst_pad.get(layer0, (-1,))[0]:
                        worst_pad[layer0] = (density, width / units, row, owner)
                if density > limit[layer0]:
                    place = f" in {owner}" if owner else ""
                    over.append(f"{layer0} {density:.3f} mA/um in a {width / units:g} um wire at ({row[1]}, {row[2]})-({row[4]}, {row[5]}){place}")
                continue
            pair = tuple(sorted((layer0, layer1), key=lambda name: routing.index(name) if name in routing else -1))
            cut = cut_between.get(pair)
            # Look for the array at the segment's middle, then at its ends
            # The IR solver joins a cut to the nodes of both layers, and on the
            # west ring those lie 7.56 um apart, so the cut can sit at one end.
            entry = None
            for x, y in (((x0 + x1) // 2, (y0 + y1) // 2), (x0, y0), (x1, y1)) if cut else ():
                entry = via_array(cut, x, y)
                if entry is not None:
                    break
            if entry is None:
                reason = f"no {cut} array within 2 um of its middle or ends" if cut else f"no single cut layer joins {layer0} and {layer1}"
                unmatched.append((amperes, row, reason))
                continue
            entry[5] += amperes

    worst_via = {}
    for (cut, _, _), entries in vias.items():
        for entry in entries:
            per_cut = 1000 * entry[5] / entry[4]
            if per_cut > worst_via.get(cut, (-1,))[0]:
                worst_via[cut] = (per_cut, entry)
            if per_cut > limit[cut]:
                over.append(f"{cut} {per_cut:.3f} mA a cut in {entry[4]} cuts at ({entry[0] / units:g}, {entry[1] / units:g})")

    # Report the net
    total = sum(1 for _ in open(current_file)) - 1
    print(f"{current_file}: net {net_name}, {total} segments", flush=True)
    for layer in routing:
        if layer in worst_wire:
            density, width, row, _ = worst_wire[layer]
            print(f"  {layer:10s} worst {density:8.4f} mA/um of {limit[layer]:g} ({100 * density / limit[layer]:.2f}%), "
                  f"{width:g} um wide at ({row[1]}, {row[2]})")
        cut = cut_between.get((layer, routing[routing.index(layer) + 1])) if layer != routing[-1] else None
        if cut in worst_via:
            per_cut, entry = worst_via[cut]
            print(f"  {cut:10s} worst {per_cut:8.4f} mA/cut of {limit[cut]:g} ({100 * per_cut / limit[cut]:.2f}%), "
                  f"{entry[4]} cuts at ({entry[0] / units:g}, {entry[1] / units:g})")
    if pad_segments:
        print(f"  pad ring: {pad_segments} segments on the supply pins of I/O cells and bond pads")
        for layer in routing:
            if layer in worst_pad:
                density, width, row, owner = worst_pad[layer]
                print(f"  {layer:10s} worst {density:8.4f} mA/um of {limit[layer]:g} ({100 * density / limit[layer]:.2f}%), "
                      f"{width:g} um wide at ({row[1]}, {row[2]}) in {owner}")
    if unmatched:
        unmatched.sort(key=lambda item: -item[0])
        print(f"FAIL {len(unmatched)} segments of {net_name} lie on no wire, pin or via that the layout describes, "
              f"largest {1000 * unmatched[0][0]:.4f} mA")
        for amperes, row, reason in unmatched[:20]:
            print(f"  {row[0]} ({row[1]}, {row[2]})-{row[3]} ({row[4]}, {row[5]}) {1000 * amperes:.4f} mA: {reason}")
        if len(unmatched) > 20:
            print(f"  and {len(unmatched) - 20} more")
        failures += 1
    if not worst_wire:
        print(f"FAIL no wire segment of {net_name} was judged")
        failures += 1
    for line in over:
        print(f"FAIL {line}")
    failures += len(over)

print(f"check_straps: {failures} failures")
sys.exit(1 if failures else 0)
