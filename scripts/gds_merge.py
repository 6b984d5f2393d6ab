# ----------------------------------------------------------------------
# gds_merge.py  Stream a routed DEF and merge the cells' layouts
# ----------------------------------------------------------------------

# Run as: klayout -zz -r scripts/gds_merge.py -rd def=IN.def -rd out=OUT.gds
#   -rd tech=KIT.lyt -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..."
#   -rd allow_empty=REGEX

import re
import sys

import pya


def fail(message):
    print(f"GDS-FAIL: {message}")
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if not value:
        fail(f"the merge needs -rd {name}=...")
    return value


# LEF paths in the technology file count from the DEF's folder, so the
# merge names every LEF itself with its full path.
technology = pya.Technology()
technology.load(setting("tech"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = setting("lefs").split()
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(setting("def"), options)
top = layout.top_cell()

# Cell layouts
libraries = []
for path in setting("gds").split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# Only LEF macros take a cell layout, and via cells made from the DEF stay
macros = set()
for path in setting("lefs").split():
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

allow_empty = re.compile(globals().get("allow_empty") or "^$")
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    name = cell.name
    if name not in macros:
        continue
    source = None
    for library in libraries:
        if library.has_cell(name):
            source = library.cell(name)
            break
    cell.clear()
    if source is None:
        if not allow_empty.fullmatch(name):
            missing.append(name)
        continue
    cell.copy_tree(source)
    replaced += 1

if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")

# Orphan cells that the libraries brought along
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.prune_cell()

layout.write(setting("out"))
print(f"GDS {replaced} cells merged into {top.name}, written to {setting('out')}")
