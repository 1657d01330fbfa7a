import fnmatch
import sys

import pya

# arguments from klayout -rd: def, out, top, lyt, lefs and gds (space separated), black_boxes (patterns)
design = pya.Layout()
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
design.read(def_file, options)

# cells come from the kit's GDS by name; the macros stay empty black boxes
top = design.cell(top_name)
for cell in design.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split():
    design.read(gds)

missing = []
for index in top.called_cells():
    cell = design.cell(index)
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes.split()):
        missing.append(cell.name)
if missing:
    print("gds: cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# the design's own top cell and what it calls, nothing else from the libraries
final = pya.Layout()
final.dbu = design.dbu
final.create_cell(top_name).copy_tree(top)
final.write(out_file)
print("gds: %s, %d cells" % (out_file, len(list(final.each_cell()))))
