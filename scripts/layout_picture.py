# =============================================================================
# layout_picture.py : legible PNG picture of a routed level, drawn by KLayout
# =============================================================================
# klayout -zz -rd gds=IN.gds -rd png=OUT.png -rd width=N -rd mesh=LAYERS \
#         -rd strap=MIN_WIDTH_UM -rd lefs="A.lef B.lef" -r scripts/layout_picture.py
#
# Draws, each in its own colour on a dark ground:
#   - the die outline (white frame);
#   - hardened partitions (slate), found as instances of cells that hold
#     macros;
#   - SRAM and register-file macros (amber), sized from their LEF abstracts
#     in 'lefs', since their GDS cells are empty;
#   - the standard cells (green): each logic cell's outline, with fill, decap
#     and tap cells left out, so that the picture shows where logic stands;
#   - the power mesh (magenta): the level's own shapes on the layers in
#     'mesh' (GDS layer numbers, comma separated) at least 'strap' um wide,
#     drawn as outlines with -rd hollow=1;
#   - spare islands (cyan), with -rd islands=REPORT (the flow's
#     5_1_spare_tracks.txt, one island box in um a row), each drawn at least
#     'island_um' wide so that it shows at page size;
#   - after a fix in metal, the spares that it used (red), with -rd
#     used=REPORT (the fix stage's NAME_spares.txt), each 'used_um' wide;
#   - the wires of listed nets (yellow), such as a fix's nets or the clock
#     trunk, with -rd fix_def=FINAL.def and -rd fix_nets=LIST (one net a
#     line), 'wire_um' wide.
#   - instances of the masters in 'mark' (red, comma separated), such as
#     the SRAM clock gates, each drawn 'mark_um' wide.
# -rd zoom=X0,Y0,X1,Y1 (um) draws that box alone.
# Routing, fill and vias are left out, since at page size they hide the rest.

import re
import sys

import pya


def fail(message):
    sys.stderr.write(f"layout_picture: {message}\n")
    sys.exit(1)


gds_file = gds
png_file = png
size = int(width)
mesh_layers = [int(number) for number in mesh.split(",")]
min_strap = float(strap)
# The mesh is drawn solid, or as outlines where it covers most of the level
mesh_dither = 1 if globals().get("hollow", "0") == "1" else 0

source = pya.Layout()
source.read(gds_file)
top = source.top_cell()
dbu = source.dbu


def is_standard_cell(name):
    # Logic cells only: fill, decap and tap cells would cover every row
    if not "_ASAP7_75t_" in name:
        return False
    return not name.startswith(("FILLER", "DECAP", "TAPCELL"))


def is_macro(name):
    return name.startswith("fakeram") or name.startswith("fakeregfile")


# Cells that hold macros themselves are hardened partitions
partition_cells = set()
for cell in source.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    for child in cell.each_child_cell():
        if is_macro(source.cell(child).name):
            partition_cells.add(cell.name)
            break

# Macro sizes from the LEF abstracts
macro_size = {}
for lef in lefs.split():
    name = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                macro_size[name] = (float(words[1]), float(words[3]))
for cell in source.each_cell():
    if is_macro(cell.name) and cell.name not in macro_size:
        fail(f"no LEF size for macro {cell.name}")

marked_masters = set(filter(None, globals().get("mark", "").split(",")))
mark_half = float(globals().get("mark_um", "1")) / dbu / 2
partitions = pya.Region()
macros = pya.Region()
cells = pya.Region()
marks = pya.Region()
iterator = top.begin_instances_rec()
iterator.targets = [cell.cell_index() for cell in source.each_cell()
                    if is_standard_cell(cell.name) or is_macro(cell.name)
                    or cell.name in partition_cells]
while not iterator.at_end():
    cell = iterator.inst_cell()
    name = cell.name
    if is_standard_cell(name) or is_macro(name) or name in partition_cells:
        box = cell.bbox()
        if is_macro(name):
            w, h = macro_size[name]
            box = pya.Box(0, 0, int(round(w / dbu)), int(round(h / dbu)))
        box = box.transformed(iterator.trans() * iterator.inst_trans())
        if is_standard_cell(name):
            cells.insert(box)
            if name in marked_masters:
                centre = box.center()
                marks.insert(pya.Box(int(centre.x - mark_half), int(centre.y - mark_half),
                                     int(centre.x + mark_half), int(centre.y + mark_half)))
        elif is_macro(name):
            macros.insert(box)
        else:
            partitions.insert(box)
    iterator.next()

cells = cells.merged()
if marked_masters and marks.is_empty():
    fail(f"no instance of {', '.join(sorted(marked_masters))} in {gds_file}")

# The level's own power straps: wide shapes on the mesh layers
mesh_region = pya.Region()
for number in mesh_layers:
    index = source.find_layer(number, 0)
    if index is None:
        fail(f"no layer {number}/0 in {gds_file}")
    shapes = pya.Region(top.shapes(index))
    mesh_region += shapes.merged().with_bbox_min(int(round(min_strap / dbu)), None, False)
if mesh_region.is_empty():
    fail(f"no strap of {min_strap} um on layers {mesh} in {gds_file}")

# Spare islands from the flow's report, which the GDS cannot name
island_file = globals().get("islands", "")
islands = pya.Region()
if island_file:
    least = float(globals().get("island_um", "3")) / dbu
    with open(island_file) as handle:
        rows = [line.split() for line in handle if line.strip()][1:]
    if not rows:
        fail(f"no island in {island_file}")
    for row in rows:
        x0, y0, x1, y1 = (float(value) / dbu for value in row[1:5])
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        half_w = max(x1 - x0, least) / 2
        half_h = max(y1 - y0, least) / 2
        islands.insert(pya.Box(int(middle_x - half_w), int(middle_y - half_h),
                               int(middle_x + half_w), int(middle_y + half_h)))

# Spares that a fix used, by their centres in the fix stage's report
used_file = globals().get("used", "")
used_spares = pya.Region()
if used_file:
    half = float(globals().get("used_um", "1")) / dbu / 2
    with open(used_file) as handle:
        centres = [re.search(r"\(([-\d.]+), ([-\d.]+)\)", line) for line in handle]
    centres = [(float(match.group(1)) / dbu, float(match.group(2)) / dbu) for match in centres if match]
    if not centres:
        fail(f"no spare in {used_file}")
    for x, y in centres:
        used_spares.insert(pya.Box(int(x - half), int(y - half), int(x + half), int(y + half)))

# Wires of the fix's nets, from the routed DEF
fix_wires = pya.Region()
if globals().get("fix_def", ""):
    with open(fix_nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    text = open(fix_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    half = float(globals().get("wire_um", "0.1")) / dbu / 2
    scale = 1.0 / units / dbu
    drawn = 0
    for entry in re.split(r"\n\s*(?=- )", nets):
        words = entry.split()
        if len(words) < 2 or words[1].replace("\\", "") not in wanted or "+ ROUTED" not in entry:
            continue
        drawn += 1
        for segment in re.split(r"\bNEW\b", entry.split("+ ROUTED", 1)[1]):
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = previous[0] if x == "*" else float(x) * scale
                y = previous[1] if y == "*" else float(y) * scale
                if previous:
                    box = pya.Box(int(min(x, previous[0]) - half), int(min(y, previous[1]) - half),
                                  int(max(x, previous[0]) + half), int(max(y, previous[1]) + half))
                    fix_wires.insert(box)
                previous = (x, y)
    if drawn != len(wanted):
        fail(f"{drawn} of the {len(wanted)} nets of {fix_nets} found routed in {fix_def}")
    fix_wires = fix_wires.merged()

# -----------------------------------------------------------------------------
# Picture layout: one layer for each class
# -----------------------------------------------------------------------------
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
outline_box = top.bbox()
frame = pya.Region(outline_box) - pya.Region(outline_box.enlarged(-int(round(outline_box.width() / 300)),
                                                                  -int(round(outline_box.width() / 300))))
classes = [
    # Painted in this order, each over the ones before it:
    # name, region, fill, frame, dither (0 solid, 1 hollow)
    ("partitions", partitions, 0x33415c, 0x9fb4dc, 0),
    ("cells", cells, 0x3cb371, 0x3cb371, 0),
    ("macros", macros, 0xf0a830, 0x101418, 0),
    ("mesh", mesh_region, 0xd040d0, 0xd040d0, mesh_dither),
    ("islands", islands, 0x30d8ff, 0x30d8ff, 0),
    ("fix wires", fix_wires, 0xffe040, 0xffe040, 0),
    ("used spares", used_spares, 0xff4040, 0xff4040, 0),
    ("marked cells", marks, 0xff4040, 0xffffff, 0),
    ("outline", frame, 0xffffff, 0xffffff, 0),
]
for number, (name, region, fill, edge, dither) in enumerate(classes):
    layer = picture.layer(number + 1, 0, name)
    canvas.shapes(layer).insert(region)

view = pya.LayoutView()
view.set_config("background-color", "#101418")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()
for number, (name, region, fill, edge, dither) in enumerate(classes):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = edge
    properties.dither_pattern = dither
    properties.width = 1
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
shown = pya.DBox(outline_box.left * dbu, outline_box.bottom * dbu, outline_box.right * dbu, outline_box.top * dbu)
if globals().get("zoom", ""):
    shown = pya.DBox(*(float(value) for value in zoom.split(",")))
view.zoom_box(shown)
height = int(size * shown.height() / shown.width())
view.save_image(png_file, size, height)
print(f"layout_picture: {png_file} {size} x {height}: {partitions.count()} partitions, "
      f"{macros.count()} macros, {mesh_region.count()} straps")
