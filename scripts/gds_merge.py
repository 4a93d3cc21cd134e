import sys

import pya

# platform layer map, LEF only for the routed DEF's vias and abstracts
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# the kit's cell layouts take the place of the LEF abstracts
libraries = []
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)

# a cell left empty would pass for a black box at the checks, so only the memories named in empty may stay so
top = layout.top_cell()
allowed = set(globals().get("empty", "").split())
missing = sorted(
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.bbox().empty() and cell.name not in allowed
)
if missing:
    sys.stderr.write("cells without layout: %s\n" % " ".join(missing))
    sys.exit(1)

# no dates in the file, so that a rebuild is byte-identical
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("wrote %s: top cell %s, %d cells" % (out, top.name, layout.cells()))
