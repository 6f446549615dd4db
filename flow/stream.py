import sys

import pya

MACROS = ["fakeram7_64x256", "fakeram_256x64", "fakeram_256x128"]
PIN_DATATYPE = 251

# the platform's layer map, with every lef named in full: the .lyt finds its lef files from the
# def's folder, and a def streamed from elsewhere loses its vias with only a warning
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    + [f"{platform}/lef/{macro}.lef" for macro in MACROS]
)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells keep their instances, and their lef abstracts give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# the top cell and what it uses, without the libraries' other cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in MACROS:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1

# ports are drawn on the pin datatype alone, so each pin shape is also drawn as metal,
# where the label sits and the trace of a port starts
result_top = result.top_cell()
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    metal = result.layer(info.layer, 0)
    result_top.shapes(metal).insert(result_top.shapes(index))

result.write(gds)
print(f"stream: {gds} with {sum(1 for _ in result.each_cell())} cells, {errors} without layout")
if errors:
    sys.exit(1)
