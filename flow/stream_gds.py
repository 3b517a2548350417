# ------------------------------------------------------------------------------
# stream_gds.py
# Final DEF merged with the cell layouts into GDS
# ------------------------------------------------------------------------------

import os

import pya

platform_dir = os.environ["PLATFORM_DIR"]
def_file     = os.environ["STREAM_DEF"]
gds_file     = os.environ["STREAM_GDS"]
lef_files    = os.environ["STREAM_LEFS"].split()
cell_gds     = os.environ["STREAM_CELL_GDS"].split()

# ------------------------------------------------------------------------------
# Design from DEF
# ------------------------------------------------------------------------------

# The platform's technology file gives the layer map. LEF paths are made
# absolute, since the reader counts relative ones from the DEF's folder and
# would drop the signal vias with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

library = pya.Layout()
for path in cell_gds:
    library.read(path)

# Only the LEF's macros are replaced; the reader's via cells stay.
masters = set()
for path in lef_files:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                masters.add(words[1])

replaced = 0
abstract = []
for cell in layout.each_cell():
    if cell.name not in masters:
        continue
    source = library.cell(cell.name)
    if source is None:
        abstract.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

# The macros are the kit's abstract views with no layout of their own; they
# keep the pins and outline that the LEF gives.
missing = [name for name in abstract if not name.startswith("fake")]
if missing:
    raise SystemExit("stream: no layout for " + ", ".join(sorted(missing)))

layout.write(gds_file)
print(f"stream: {replaced} cells from their layouts, {len(abstract)} macro abstracts, wrote {gds_file}")
