# GDS stream of the routed block

import re
import sys

import pya


def fail(message):
    print(f"GDS ERROR: {message}")
    sys.exit(1)


# Read the DEF with the platform's technology and layer map. The LEF paths in the
# platform's .lyt count from the DEF's folder, so every LEF is given here by its full path.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.cell(top_name)
if top is None:
    fail(f"{design} has no cell {top_name}")
print(f"GDS: read {design}")

# Replace the LEF abstracts of the cells by their layouts, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)
    print(f"GDS: merged {path}")

# Copy the top cell's tree alone, without the unused library cells
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

# Only the memory macros, which ship no layout, may stay empty
allowed_empty = re.compile(empty_cells)
empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
missing = [name for name in empty if not allowed_empty.fullmatch(name)]
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")
orphans = [cell.name for cell in stream.each_cell()
           if cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0]
if orphans:
    fail(f"orphan cells {' '.join(orphans[:10])}")

# Check that the routing vias of the technology LEF came through. Without their LEF the
# reader drops them with a warning only.
technology_lef = lefs.split()[0]
with open(technology_lef) as handle:
    lef_vias = {"VIA_" + name for name in re.findall(r"^VIA (\S+)", handle.read(), re.MULTILINE)}
via_instances = sum(1 for inst in stream_top.each_inst() if inst.cell.name in lef_vias)
if via_instances == 0:
    fail(f"the stream holds none of the {len(lef_vias)} routing vias of {technology_lef}")

# Write no creation times, so that two builds give the same stream
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
stream.write(out, save_options)
instances = stream_top.child_instances()
print(f"GDS: wrote {out}, {instances} instances ({via_instances} vias), empty cells {' '.join(sorted(empty))}")
