# Stream-out of trk_engine: the routed DEF with the kit's cell and SRAM layouts merged
import json
import os
import sys

import pya

out = os.environ["OUT"]
design = json.load(open(os.environ["DESIGN_JSON"]))
top = design["top"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
libs = os.path.join(kit, "libs.ref")

# Reader settings from the kit's technology
# The LEF paths and the map file are given in full, because a technology file's
# relative paths count from the DEF's folder and the vias are otherwise lost with
# only a warning.
technology = pya.Technology()
technology.load(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(libs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(libs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(libs, "sg13g2_sram", "lef", f"{macro}.lef") for macro in design["macros"]]

layout = pya.Layout()
layout.read(os.path.join(out, "final.def"), options)
top_index = layout.cell(top).cell_index()
vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
if not vias:
    sys.exit("final.def gave no via cells, so the LEF or map file was not read")

# Cell abstracts replaced by the kit's layouts
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        abstracts.add(cell.name)
        cell.clear()
layout.read(os.path.join(libs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for macro in design["macros"]:
    layout.read(os.path.join(libs, "sg13g2_sram", "gds", f"{macro}.gds"))

missing = [name for name in sorted(abstracts) if layout.cell(name).is_empty()]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Top cell and its tree only, without the libraries' unused cells
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))
stream.write(os.path.join(out, "final.gds"))
print(f"final.gds: {len(abstracts)} cell layouts, {len(vias)} via cells")
