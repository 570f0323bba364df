# Streams a final DEF to GDS with the kit's layer map, the cells' GDS and the GDS of each hardened block.
# Run by klayout -zz -r with -rd platform, def_file, gds, macros, blocks and build.
import os
import pya

lef_dir = os.path.join(platform, "lef")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.macro_resolution_mode = 1

# LEF: technology, the three thresholds' cells, macros and blocks
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in macros.split()]
lefs += [os.path.join(build, block, f"{block}.lef") for block in blocks.split()]
config.lef_files = [os.path.abspath(path) for path in lefs]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell and block geometry fills the cells that the DEF left as outlines.
def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

macro_names = set()
for path in lefs:
    with open(path) as lef:
        macro_names.update(line.split()[1] for line in lef if line.startswith("MACRO "))

used = [layout.cell(index) for index in top.called_cells() if layout.cell(index).name in macro_names]
abstract_shapes = {cell.cell_index(): shape_count(cell) for cell in used}
streams = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
streams += [os.path.join(build, block, "6_final.gds") for block in blocks.split()]

# A block's abstract blocks every layer it uses and would stay on top of its own GDS, so the
# block's cell is emptied before that GDS fills it.
for cell in used:
    if cell.name in blocks.split():
        cell.clear()
for stream in streams:
    layout.read(stream)

# The fakeram macros ship no GDS, so they stay as their abstract's outline; every other cell must have geometry.
empty = [cell.name for cell in used
         if shape_count(cell) == abstract_shapes[cell.cell_index()] and not cell.name.startswith("fake")]
if empty:
    raise RuntimeError(f"no GDS for {len(empty)} cells, such as {empty[:5]}")

# Only the design's own tree is written, not the rest of the cell libraries.
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds, save)
