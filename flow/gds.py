# Run by KLayout (klayout -zz -r flow/gds.py -rd def_file=... -rd gds_file=...), with the layout's views in the
# environment as the other stages have them.
import os
import subprocess
import pya

technology = pya.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.lyt"))

# READ THE ROUTED DEF
# LEF paths are given in full, since the technology's own are taken from the DEF's folder and vias would be
# lost with only a warning.
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.map")
config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split()
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
top = [cell for cell in top if cell.name == os.environ["TOP"]]
if len(top) != 1:
    raise RuntimeError("gds: no top cell %s in %s" % (os.environ["TOP"], def_file))
top = top[0]

# CELL LAYOUTS
# Each standard cell and SRAM abstract is replaced by its layout from the kit.
sources = os.environ["CELL_GDS"].split()
replaced = set()
for source in sources:
    library = pya.Layout()
    library.read(source)
    for cell in library.each_cell():
        if not layout.has_cell(cell.name) or cell.name in replaced:
            continue
        target = layout.cell(cell.name)
        if target.cell_index() == top.cell_index():
            raise RuntimeError("gds: %s in %s has the top cell's name" % (cell.name, source))
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

# Every cell of the LEF libraries that the top places must have its layout by now.
macros = set()
for lef in config.lef_files:
    with open(lef) as text:
        macros.update(line.split()[1] for line in text if line.startswith("MACRO "))
missing = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name in macros and name not in replaced:
        missing.add(name)
if missing:
    raise RuntimeError("gds: no layout for %s" % ", ".join(sorted(missing)))

# METAL FILL
# The reader puts the DEF's fill into a cell of its own, which is flattened into the top cell.
for index in list(top.each_child_cell()):
    if layout.cell(index).name == top.name + "_DEF_FILL":
        layout.flatten_into(index, top.cell_index(), pya.ICplxTrans(), -1)
        layout.delete_cell(index)

# Abstracts that nothing places, such as unused library cells, are dropped.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# ACTIV FILL
# Squares on a grid from the die's corner, wherever no cell or macro of the LEF libraries lies within the
# clearance. Vias and the metal fill are cells of the DEF reader's own and stay out of the keep-out.
def setting(name):
    script = "source flow/settings.tcl\nputs [set %s]\n" % name
    return float(subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout)

size = int(round(setting("activ_fill_size") / layout.dbu))
spacing = int(round(setting("activ_fill_spacing") / layout.dbu))
clearance = int(round(setting("activ_fill_clearance") / layout.dbu))
placed = pya.Region()
for instance in top.each_inst():
    if instance.cell.name in macros:
        placed.insert(instance.bbox())
die = top.bbox()
room = pya.Region(die.enlarged(-clearance, -clearance)) - placed.sized(clearance)
squares = pya.Region()
for x in range(die.left + clearance, die.right - size, size + spacing):
    for y in range(die.bottom + clearance, die.top - size, size + spacing):
        squares.insert(pya.Box(x, y, x + size, y + size))
activ_fill = squares.select_inside(room)
top.shapes(layout.layer(1, 22)).insert(activ_fill)
print("gds: %d Activ fill squares" % activ_fill.count())

# No time of writing in the library and cell headers, so that a rebuild gives the same file byte for byte
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("gds: %s with %d cell layouts from %d files" % (gds_file, len(replaced), len(sources)))
