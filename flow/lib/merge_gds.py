# =============================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
# =============================================================================
# klayout -zz -rd design=DEF -rd out=GDS -rd tech=LYT -rd lefs="..."
#     -rd gds="..." -rd empty=REGEX -r merge_gds.py

import re
import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()
empty_allowed = re.compile(empty) if empty else None

# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------
# LEF paths are given in full, because the technology file names them
# relative to the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# The DEF reader draws each cell from its LEF. Those views are cleared and the
# kit's layouts read into the same names, so the design keeps its instances.
macros = set()
for path in lef_files:
    with open(path) as text:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))

cell_names = set()
for cell in layout.each_cell():
    if cell.name in macros:
        cell_names.add(cell.name)
        cell.clear()

# A hardened block's GDS holds the kit's cells again: a cell read twice
# replaces its first copy, where by default its shapes would be doubled.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files:
    layout.read(path, cell_options)

missing = []
for name in sorted(cell_names):
    cell = layout.cell(name)
    if cell.is_empty() and cell.child_cells() == 0:
        if empty_allowed and empty_allowed.fullmatch(name):
            print(f"gds: {name} has no layout and stays empty")
        else:
            missing.append(name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

# -----------------------------------------------------------------------------
# Top cell alone
# -----------------------------------------------------------------------------
# Cells of the libraries that the design does not use are left out.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
result.write(out)
print(f"gds: {out}, {result.cells()} cells")
