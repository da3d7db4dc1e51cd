import os
import re
import sys

import pya

kit_dir = os.environ["PLATFORM_DIR"]
def_path = os.environ["STREAM_DEF"]
gds_path = os.environ["STREAM_GDS"]
macros = os.environ.get("STREAM_MACROS", "").split()
extra_lefs = os.environ.get("STREAM_EXTRA_LEF", "").split()
extra_gds = os.environ.get("STREAM_EXTRA_GDS", "").split()

# LAYER MAP AND VIEWS
# The technology gives the layer map. LEF paths are absolute, because
# KLayout counts relative ones from the DEF's folder and would drop the
# vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(kit_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_dir = os.path.join(kit_dir, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
for vt in ("L", "R", "SL"):
    lefs.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
lefs += [os.path.join(lef_dir, f"{name}.lef") for name in macros]
lefs += [os.path.abspath(path) for path in extra_lefs]
lefdef.lef_files = lefs
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

masters = set()
for path in lefs:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))


# CELL LAYOUTS
# Cells are copied by name with their hierarchy, so a hardened block's
# standard cells are the same cells as those of this level.
def copy_by_name(source_layout, source_cell, copied):
    name = source_cell.name
    if name in copied:
        return copied[name]
    target = layout.cell(name)
    if target is None:
        target = layout.create_cell(name)
    target.clear()
    for index in source_layout.layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target.shapes(layout.layer(source_layout.get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        child = copy_by_name(source_layout, instance.cell, copied)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    copied[name] = target
    return target


# Vias and the top keep what the DEF gave them. Every placed master takes
# its layout from the kit's GDS, or from the GDS of a hardened block. The
# kit ships no layout for its RAMs, so those alone may stay empty.
copied = {}
for cell in layout.each_cell():
    if cell.name not in masters:
        copied[cell.name] = cell

cell_gds = [os.path.join(kit_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
cell_gds += [os.path.abspath(path) for path in extra_gds]
libraries = []
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        print(f"STREAM {path} has a database unit of {library.dbu}, the layout {layout.dbu}")
        sys.exit(1)
    libraries.append(library)

allowed_empty = re.compile(r"fake(ram|regfile).*")
missing = []
placed = [layout.cell(index) for index in top.each_child_cell()]
for cell in placed:
    if cell.name in copied:
        continue
    source = None
    for library in libraries:
        source = library.cell(cell.name)
        if source is not None:
            copy_by_name(library, source, copied)
            break
    if source is None:
        cell.clear()
        if not allowed_empty.fullmatch(cell.name):
            missing.append(cell.name)

if missing:
    print(f"STREAM no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
    sys.exit(1)

# No time stamps, so the same database always gives the same GDS, and a
# sign-off run on a block's GDS stays valid for the top.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(gds_path, save)
print(f"STREAM {top.name} with {len(placed)} masters to {gds_path}")
