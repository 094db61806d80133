# The routed DEF as GDS, with the kit's cell layouts placed as instances of their own cells
import os
import sys

import pya

def_path = os.environ["STREAM_DEF"]
gds_path = os.environ["STREAM_GDS"]
kit = os.environ["STREAM_KIT"]
lefs = os.environ["STREAM_LEFS"].split()
vts = ("R", "L") + (("SL",) if "SL" in os.environ.get("STREAM_VTS", "").split() else ())
cell_layouts = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]


# KLayout ends a script that calls sys.exit with a message with status 0 and prints nothing, so a
# failure prints its own message and exits with a status.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# The platform's technology gives the layer map. Its LEF list counts from the DEF's folder, and
# a DEF read from anywhere else would lose its vias, so the LEFs are named here in full.
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_layout_files = cell_layouts

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cells()
top = [cell for cell in top if not cell.name.startswith("$")] if len(top) > 1 else top
if len(top) != 1:
    fail(f"stream: {len(top)} top cells in {def_path}: {[cell.name for cell in top]}")
top = top[0]

# Every cell must have its layout. The SRAMs have none in the kit and stay as their LEF views.
srams = {"fakeram_256x128", "fakeram_256x64"}
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
missing = [name for name in empty if name not in srams]
if missing:
    fail(f"stream: no layout for {len(missing)} cells, such as {missing[:5]}")

counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + 1
print(f"stream: {sum(counts.values())} instances of {len(counts)} cells in {top.name}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.add_cell(top.cell_index())
layout.write(gds_path, save)
print(f"stream: wrote {gds_path}")
if not os.path.getsize(gds_path):
    fail(f"stream: {gds_path} is empty")
