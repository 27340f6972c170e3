# ----------------------------------------------------------------------------
# stream_gds.py
# GDS of the final DEF with kit cells and macros
# ----------------------------------------------------------------------------
# klayout -zz -r flow/stream_gds.py -rd tech=LYT -rd lefs="A.lef B.lef"
#   -rd in_def=FINAL.def -rd gds="CELLS.gds ..." -rd top=NAME -rd out=OUT.gds

import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF files by absolute path, so that the DEF's folder does not matter
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# ------------------------------------------------------------ Kit views ---
# The DEF gives the abstracts of cells and macros; each is emptied and
# filled again from the kit's GDS. Vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

faults = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        print(f"[ERROR] cell {cell.name} has no layout in the kit's GDS")
        faults += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is not placed under {top}")
        faults += 1

# ------------------------------------------------------------ Pin shapes ---
# The top's pins are drawn on datatype 16 only. They are copied to the
# drawing datatype so that the deck sees the metal that the router joined.
top_cell = streamed.cell(top)
for number in (67, 68, 69, 70, 71, 72):
    pin = streamed.find_layer(number, 16)
    if pin is None:
        continue
    drawing = streamed.layer(number, 20)
    top_cell.shapes(drawing).insert(top_cell.shapes(pin))

streamed.write(out)
print(f"[INFO] wrote {out} with {faults} faults")
sys.exit(1 if faults else 0)
