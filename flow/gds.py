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
for stream in streams:
    layout.read(stream)

# The fakeram macros ship no GDS, so they stay as their abstract's outline; every other cell but the
# blocks must have geometry by now.
block_names = blocks.split()
empty = [cell.name for cell in used
         if shape_count(cell) == abstract_shapes[cell.cell_index()]
         and not cell.name.startswith("fake") and cell.name not in block_names]
if empty:
    raise RuntimeError(f"no GDS for {len(empty)} cells, such as {empty[:5]}")

# The kit ships the fakeram macros as abstracts alone. Their LEF pins would stream as drawn metal
# that no layout stands behind, and fakeram_256x64's signal pins then sit 24 nm from its own supply
# rails on one M4 track, under the deck's 40 nm. They stay black boxes, their outline alone, as a
# cell without GDS is; the top's wires and vias that meet their pins are drawn in the top cell.
outline = layout.find_layer(235, 0)
if outline is None:
    raise RuntimeError("no outline layer 235/0 in the stream")
for cell in used:
    if cell.name.startswith("fake"):
        for layer in layout.layer_indexes():
            if layer != outline:
                cell.shapes(layer).clear()

# Each block's GDS comes in as a cell of its own, in place of the block's abstract. Cells that the
# layout has already, such as the standard cells, take the block's drawing of them in place of their
# own, since adding it would draw every shape twice.
for block in block_names:
    abstract = layout.cell(block)
    abstract.name = f"{block}_abstract"
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(os.path.join(build, block, "6_final.gds"), block_options)
    drawn = layout.cell(block)
    if drawn is None or shape_count(drawn) == 0:
        raise RuntimeError(f"no GDS for block {block}")
    for instance in [instance for instance in top.each_inst() if instance.cell_index == abstract.cell_index()]:
        instance.cell_index = drawn.cell_index()
    abstract.delete()

# Only the design's own tree is written, not the rest of the cell libraries.
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds, save)
