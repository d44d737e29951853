"""The final DEF as GDS, with the cells' own layouts merged in."""

import fnmatch
import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1:3]

tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config

# The technology's LEF paths count from the DEF's folder, and a GDS streamed
# from another folder loses its vias with only a warning, so every LEF is
# named here by its full path
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()
config.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
                             for vt in ("R", "L", "SL")] + os.environ.get("FINAL_GDS_MACROS", "").split()
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every cell needs its own layout, and the route its vias. The kit's SRAMs
# have an abstract only, and stay empty.
empty_allowed = os.environ.get("FINAL_GDS_EMPTY", "").split()
failures = [f"cell {cell.name} has no layout" for cell in layout.each_cell()
            if cell.bbox().empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed)]
for name, number in (("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45)):
    layer = layout.find_layer(number, 0)
    if layer is None or top.begin_shapes_rec(layer).at_end():
        failures.append(f"no {name} shapes")
if failures:
    print("\n".join(failures))
    sys.exit(1)

box = top.dbbox()
print(f"{top.name}: {layout.cells()} cells, {box.width():.3f} x {box.height():.3f} um")
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_file, save)
