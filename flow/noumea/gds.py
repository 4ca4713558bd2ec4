# Chip GDS
import os
import re
import subprocess
import sys
import time

import klayout.db as db

design = "noumea"
build = os.environ.get("NOUMEA_BUILD", "build/noumea")
bank_views = os.environ.get("NOUMEA_BANK", "build/model_bank/abstract")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
stdcell = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
io = os.path.join(kit, "libs.ref", "sg13g2_io")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
scripts = os.path.join(kit, "libs.tech", "klayout", "tech", "scripts")
tile = "RM_IHPSG13_2P_512x32_c2_bm_bist"
bank_gds = os.path.join(os.path.dirname(os.path.abspath(bank_views)), "final.gds")
bank_lef = os.path.abspath(os.path.join(bank_views, "model_bank.lef"))
started = time.time()


def report(message):
    print(f"gds: {message} ({time.time() - started:.0f} s)", flush=True)


# Read the DEF with the flow's layer map
# The LEF files are named in full, because the .lyt looks for them beside the
# DEF and a missing technology LEF loses every via with only a warning.
# Shapes are read without net, pin and instance properties. Sign-off merges a
# black box's metal per property, so a wire with a net name and the via pad
# on it would come apart into slivers under the minimum area.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.net_property_name = None
options.lefdef_config.pin_property_name = None
options.lefdef_config.instance_property_name = None
options.lefdef_config.lef_files = [
    os.path.join(stdcell, "lef", "sg13g2_tech.lef"),
    os.path.join(stdcell, "lef", "sg13g2_stdcell.lef"),
    os.path.join(io, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(sram, "lef", tile + ".lef"),
    bank_lef,
]
layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(design)
report(f"read final.def, {top.child_instances()} instances")

# Replace the LEF views by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in (
    os.path.join(stdcell, "gds", "sg13g2_stdcell.gds"),
    os.path.join(io, "gds", "sg13g2_io.gds"),
    os.path.join(sram, "gds", tile + ".gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
):
    layout.read(path)
    report(f"merged {os.path.basename(path)}")

# Merge the bank's own GDS
# Its cells are copied under the bank's cell, so that its copies of the
# standard cells can't add shapes to the chip's. Its wires carry the net names
# of its DEF as properties, which are dropped for the same reason as above.
bank = db.Layout()
bank.read(bank_gds)
named = 0
for cell in bank.each_cell():
    for number in bank.layer_indexes():
        for shape in cell.shapes(number).each():
            if shape.prop_id:
                shape.prop_id = 0
                named += 1
layout.cell("model_bank").copy_tree(bank.cell("model_bank"))
report(f"merged {bank_gds}, properties dropped from {named} shapes")

# Keep the design's own tree
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
chip = merged.top_cell()

# Fail on a cell without layout
# The SRAMs' bit-cell kits hold a few cells that are empty by design.
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
if empty:
    sys.exit(f"gds: cells without layout: {' '.join(empty[:20])}")

# Check the port labels
labels = set()
for number in (8, 10, 30, 50, 67, 126, 134):
    for shape in chip.shapes(merged.layer(number, 25)).each():
        if shape.is_text():
            labels.add(shape.text.string)
ports = set()
for line in open(os.path.join(build, "final.def")):
    found = re.match(r"\s*- (\S+) \+ NET", line)
    if found:
        ports.add(found.group(1).replace("\\", ""))
missing = sorted(ports - labels)
if missing:
    sys.exit(f"gds: ports without a label: {' '.join(missing[:10])}")
report(f"{len(ports)} ports labelled")

# Read the die, the components and the keep-out from the DEF
# The keep-out is the DEF's only Metal1 obstruction.
units = 1000
die = None
masters = set()
rows = set()
keepouts = []
section = None
for line in open(os.path.join(build, "final.def")):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if found:
        x1, y1, x2, y2 = (int(value) for value in found.groups())
        die = db.DBox(x1 / units, y1 / units, x2 / units, y2 / units)
    found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) ", line)
    if found:
        rows.add((int(found.group(1)), int(found.group(2))))
    if re.match(r"(COMPONENTS|BLOCKAGES) ", line):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    found = re.match(r"\s*- \S+ (\S+) \+", line)
    if section == "COMPONENTS" and found:
        masters.add(found.group(1))
    found = re.match(r"\s*- LAYER Metal1\b.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if section == "BLOCKAGES" and found:
        x1, y1, x2, y2 = (int(value) for value in found.groups())
        keepouts.append(db.DBox(x1 / units, y1 / units, x2 / units, y2 / units))
if len(keepouts) != 1:
    sys.exit(f"gds: expected one keep-out obstruction on Metal1, found {len(keepouts)}")
keepout = keepouts[0]
if len(rows) < 2:
    sys.exit("gds: the DEF has fewer than two rows")
row_origin = min(rows, key=lambda row: (row[1], row[0]))
row_pitch = min(y for _, y in rows if y > row_origin[1]) - row_origin[1]
report(f"keep-out {keepout}, {len(masters)} masters placed, rows from {row_origin} every {row_pitch / units} um")

# Mark the keep-out against fill
# Every layer below TopMetal2 gets its no-fill datatype there. The kit's
# TopMetal fill honours it, and the fill below stays out of the box anyway.
for number in (1, 5, 8, 10, 30, 50, 67, 126):
    chip.shapes(merged.layer(number, 23)).insert(keepout)

merged_path = os.path.join(build, "merged.gds")
merged.write(merged_path)
report(f"wrote {merged_path}")

# Add the seal ring
# The seal ring's l parameter is its extent in x, so the sizes go in swapped.
env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
sealed_path = os.path.join(build, "sealed.gds")
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "sealring.py"),
                "-rd", f"width={die.height():.3f}", "-rd", f"height={die.width():.3f}",
                "-rd", f"input={merged_path}", "-rd", f"output={sealed_path}"], env=env, check=True)
report("seal ring added")

sealed = db.Layout()
sealed.read(sealed_path)
chip = sealed.cell(design)
dbu = sealed.dbu

# Take the seal ring's labels out
# The kit's seal ring cell writes two labels on TEXT (63/0): a registration
# size with an area computed in the wrong unit (1.7e-05 sq mm for this die)
# and a PDK version that it can only read from a Git checkout of the kit
# ("Unknown" here). Neither is true, so the hand-off GDS carries neither.
ring_cell = sealed.cell("sealring")
if ring_cell is None:
    sys.exit("gds: no sealring cell in the sealed GDS")
ring_labels = [shape for shape in ring_cell.shapes(sealed.layer(63, 0)).each() if shape.is_text()]
wrong = [shape.text.string for shape in ring_labels
         if shape.text.string.startswith(("Device registration size", "PDK version"))]
if len(wrong) != 2:
    sys.exit(f"gds: expected the seal ring's two labels, found {len(wrong)}: {wrong}")
for shape in ring_labels:
    ring_cell.shapes(sealed.layer(63, 0)).erase(shape)
report(f"{len(ring_labels)} seal ring labels removed")

# Find the inside of the seal ring
seal = db.Region(chip.begin_shapes_rec(sealed.layer(39, 0))).merged()
holes = []
for polygon in seal.each():
    for number in range(polygon.holes()):
        holes.append(db.Polygon(list(polygon.each_point_hole(number))).bbox())
if len(holes) != 1:
    sys.exit(f"gds: expected one seal ring with one opening, found {len(holes)} openings")
clear = 1.5
inner = db.Region(holes[0].enlarged(-int(clear / dbu), -int(clear / dbu)))
blocked = db.Region(keepout.to_itype(dbu)).sized(int(clear / dbu))
report(f"seal ring opening {holes[0].to_dtype(dbu)}")

# Collect the cell outlines and the hard blocks
# Fill stays out of the banks and the SRAM tiles, whose own layouts were
# checked without it. The pads are filled where their metal leaves room.
hard_names = {"model_bank", tile}
hard = [sealed.cell(name).cell_index() for name in hard_names]
pad_ring = set(re.findall(r"^MACRO (\S+)", open(os.path.join(io, "lef", "sg13g2_io.lef")).read(), re.M))
outlines = db.Region()
hard_outlines = db.Region()
pads = []
for instance in chip.each_inst():
    if instance.cell.name in pad_ring:
        pads.append(instance)
    elif instance.cell.name in masters:
        outlines.insert(instance.bbox())
    if instance.cell.name in hard_names:
        hard_outlines.insert(instance.bbox())
outlines.merge()
hard_outlines.merge()
report(f"{outlines.count()} outline polygons, {hard_outlines.count()} hard blocks, {len(pads)} pad ring cells")


def fill_cell(name, layer, width, height, pitch_x, pitch_y):
    cell = sealed.create_cell(name)
    margin_x, margin_y = (pitch_x - width) / 2, (pitch_y - height) / 2
    cell.shapes(sealed.layer(layer, 22)).insert(db.DBox(margin_x, margin_y, margin_x + width, margin_y + height))
    return cell.cell_index(), db.DBox(0, 0, pitch_x, pitch_y).to_itype(dbu)


def fill(area, patterns):
    for index, footprint, *grid in patterns:
        if area.is_empty():
            break
        rest, untouched = db.Region(), db.Region()
        if grid:
            chip.fill_region(area, index, footprint, *grid, rest, db.Vector(0, 0), untouched)
        else:
            chip.fill_region(area, index, footprint, None, rest, db.Vector(0, 0), untouched)
        area = rest + untouched


def squares(patterns):
    cells = {pattern[0] for pattern in patterns}
    return sum(instance.cell_inst.size() for instance in chip.each_inst() if instance.cell_index in cells)


step = 200.0
frame = holes[0].to_dtype(dbu)
tiles = [db.DBox(x, y, min(x + step, frame.right), min(y + step, frame.top)).to_itype(dbu)
         for x in [frame.left + step * column for column in range(int(frame.width() // step) + 1)]
         for y in [frame.bottom + step * row for row in range(int(frame.height() // step) + 1)]]

# Clear the devices of the pad ring
# The I/O cells are cleared by their shapes below Metal1 instead of their
# outlines, so Activ also fills the strip between their guard rings and the
# core ring. The 800 um density window over the keep-out needs that strip and
# the dense squares below to reach 25%. Every layer but metal, via,
# passivation, text and boundary counts. The 1.1 um clearance plus the
# squares' 0.51 um margin meets the kit's Activ fill spacings (AFil.c to
# AFil.i).
back_end = {8, 9, 10, 19, 29, 30, 49, 50, 63, 66, 67, 125, 126, 133, 134, 189}
front_end = [number for number in sealed.layer_indexes() if sealed.get_info(number).layer not in back_end]
devices = {}
pad_devices = db.Region()
for instance in pads:
    name = instance.cell.name
    if name not in devices:
        shapes = db.Region()
        for number in front_end:
            shapes += db.Region(instance.cell.begin_shapes_rec(number))
        if shapes.is_empty():
            sys.exit(f"gds: the pad ring cell {name} has no shapes below Metal1")
        devices[name] = shapes.merged().sized(int(1.1 / dbu))
    for trans in instance.cell_inst.each_cplx_trans():
        pad_devices += devices[name].transformed(trans)
report(f"devices of {len(devices)} pad ring masters cleared")

# Fill Activ between the cell outlines
# The kit's Activ and GatPoly fill takes hours on a die of this size, and the
# cells bring their own Activ. Fill goes only outside the outlines of the
# other placed components, 1.5 um clear of them, of the seal ring and of the
# keep-out, so no well, gate or contact is near. The seal ring's corners step
# about 10 um into its opening, so its own shapes are cleared too, all but the
# die boundary that it carries.
# Squares of 4.8 um go first, then 3.4 and 1.6 um squares in what is left.
# Each sits 0.51 um inside its footprint, so two squares stay 1.0 um apart
# after the snap to the grid.
ring_shapes = db.Region()
for instance in chip.each_inst():
    if instance.cell.name == "sealring":
        for number in sealed.layer_indexes():
            info = sealed.get_info(number)
            if (info.layer, info.datatype) != (39, 4):
                ring_shapes += db.Region(instance.cell.begin_shapes_rec(number)).transformed(instance.cplx_trans)
if ring_shapes.is_empty():
    sys.exit("gds: the seal ring has no shapes")
activ_free = inner - outlines.sized(int(clear / dbu)) - pad_devices - blocked - ring_shapes.sized(int(clear / dbu))
activ = [fill_cell("noumea_activ_fill_large", 1, 4.8, 4.8, 5.82, 5.82),
         fill_cell("noumea_activ_fill", 1, 3.4, 3.4, 4.42, 4.42),
         fill_cell("noumea_activ_fill_small", 1, 1.6, 1.6, 2.62, 2.62)]
for box in tiles:
    fill(activ_free & db.Region(box), activ)
report(f"{squares(activ)} Activ fill squares")

# Fill Metal1 to Metal5 in tiles
# Each tile takes the metal of the top level and of the standard cells and
# pads around it, sized by a halo, and each square is inset into its
# footprint so that halo and inset make at least the kit's 0.42 um fill
# spacing to metal (0.21 um each on Metal1, Metal4 and Metal5). Three
# patterns run in turn on what is left: 3 um squares where there is room,
# 2.4 um squares between the rails of each row of cells, and 1 um squares.
# The large and small squares take an origin for each polygon, and square
# corners on the sizing keep those origins on the grid. The row squares are
# stepped from the first row, because one origin for a whole channel would
# fit only the rows in phase with it. That origin is the corner of the
# footprint, not of the cell.
# Metal2 and Metal3 carry most of the signal routing over the rows, and the
# gaps between their wires are mostly too narrow for those patterns: in an
# 800 um window of routed rows they reached 14% on Metal2 and 8% on Metal3,
# and with the drawn metal 23.5% and 23.0%, under the kit's 25% (M2Fil.h,
# M3Fil.h). On these two layers the halo and the inset are 0.215 um, the
# kit's 0.42 um fill spacings plus 5 nm for the snap to the grid below, and
# after the rows come strips 1.0 um wide (the kit's least fill width) along
# the layer's routing direction, 4.4 um and then 2.4 um long, then 2.4 um
# strips across it, then 1 um squares. The other layers keep the first
# patterns, since their global densities already lie nearer the kit's 60%
# ceiling.
reach = int(1.0 / dbu)
metal_free = inner - blocked - hard_outlines.sized(reach)
row_box = db.DBox(0, 0.44, 3.2, row_pitch / units - 0.44)
row_start = db.DPoint(row_origin[0] / units, row_origin[1] / units + row_box.bottom).to_itype(dbu)
routing = {10: "vertical", 30: "horizontal"}
for number in (8, 10, 30, 50, 67):
    row_cell = sealed.create_cell(f"noumea_metal{number}_fill_row")
    row_cell.shapes(sealed.layer(number, 22)).insert(db.DBox(0.4, row_box.center().y - 1.2, 2.8, row_box.center().y + 1.2))
    patterns = [fill_cell(f"noumea_metal{number}_fill_large", number, 3.0, 3.0, 4.2, 4.2),
                (row_cell.cell_index(), row_box.to_itype(dbu), db.Vector(int(3.2 / dbu), 0),
                 db.Vector(0, int(round(row_pitch / units / dbu))), row_start)]
    if number in routing:
        halo = int(round(0.215 / dbu))
        inset = 2 * 0.215
        for name, width, length, along in (("long", 1.0, 4.4, True), ("strip", 1.0, 2.4, True),
                                           ("across", 1.0, 2.4, False)):
            if (routing[number] == "vertical") == along:
                size = (width, length)
            else:
                size = (length, width)
            patterns.append(fill_cell(f"noumea_metal{number}_fill_{name}", number, *size,
                                      size[0] + inset, size[1] + inset))
        patterns.append(fill_cell(f"noumea_metal{number}_fill_small", number, 1.0, 1.0, 1.0 + inset, 1.0 + inset))
    else:
        halo = int(0.21 / dbu)
        patterns.append(fill_cell(f"noumea_metal{number}_fill_small", number, 1.0, 1.0, 1.6, 1.6))
    for box in tiles:
        area = metal_free & db.Region(box)
        if area.is_empty():
            continue
        shapes = db.RecursiveShapeIterator(sealed, chip, [sealed.layer(number, 0), sealed.layer(number, 2)],
                                           box.enlarged(reach, reach), False)
        shapes.unselect_cells(hard)
        metal = db.Region(shapes)
        fill(area - metal.sized(halo, halo, 3), patterns)
    report(f"{squares(patterns)} fill squares on layer {number}")

# Snap the fill to the 5 nm grid
# Each footprint leaves more than 5 nm of slack, so rounding down keeps every
# spacing.
fills = {cell.cell_index() for cell in sealed.each_cell() if cell.name.startswith("noumea_") and "_fill" in cell.name}
grid = int(round(0.005 / dbu))
stray = [instance for instance in chip.each_inst() if instance.cell_index in fills
         and (instance.trans.disp.x % grid or instance.trans.disp.y % grid)]
for instance in stray:
    shift = instance.trans.disp
    instance.transform(db.Trans(db.Vector(-(shift.x % grid), -(shift.y % grid))))
report(f"{len(stray)} fill arrays snapped to the grid")

filled_path = os.path.join(build, "filled.gds")
sealed.write(filled_path)
report(f"wrote {filled_path}")

# Fill TopMetal1 and TopMetal2 with the kit's script
final_path = os.path.join(build, "final.gds")
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "filler.py"),
                "-rd", f"output_file={final_path}", "-rd", "no_activ", "-rd", "no_metal", filled_path],
               env=env, check=True)
report(f"TopMetal fill added, wrote {final_path}")
