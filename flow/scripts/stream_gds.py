# Stream the final DEF to GDS with the cells' own layouts
#
# $PYTHON_EXE flow/scripts/stream_gds.py DEF GDS

import os
import re
import sys

import pya

top_name = "ovada_chip"
in_def, out_gds = sys.argv[1:3]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


# Masters and vias named in the DEF
with open(in_def) as handle:
    def_text = handle.read()

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.M | re.S)
if components is None:
    fail("the DEF has no COMPONENTS section")
masters = set(re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M))
srams = sorted(name for name in masters if name.startswith("RM_IHPSG13_"))

tech_lef = os.path.join(platform_dir, "lef", "sg13g2_tech.lef")
with open(tech_lef) as handle:
    via_names = set(re.findall(r"^VIA\s+(\S+)", handle.read(), re.M | re.I))
def_vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
if def_vias is not None:
    via_names |= set(re.findall(r"^\s*- (\S+)", def_vias.group(1), re.M))

routing = "".join(re.findall(r"^(?:SPECIAL)?NETS \d+ ;(.*?)^END (?:SPECIAL)?NETS", def_text, re.M | re.S))
used_vias = set(re.findall(r"\)\s+(\S+)", routing)) & via_names
del def_text, routing

# Reader settings
# The LEFs are given by absolute path, because the technology file would look for them beside the
# DEF, and a via whose LEF is missing is dropped with a warning only.
lef_files = [
    tech_lef,
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_io.lef"),
    os.path.join(platform_dir, "lef", "bondpad_70x70.lef"),
] + [os.path.join(sram_dir, "lef", f"{name}.lef") for name in srams]

gds_files = [
    os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds"),
    os.path.join(platform_dir, "gds", "sg13g2_io.gds"),
    os.path.join(platform_dir, "gds", "bondpad_70x70.gds"),
] + [os.path.join(sram_dir, "gds", f"{name}.gds") for name in srams]

for path in lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"missing view {path}")

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# DEF with the LEF abstracts
layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(top_name)
if top is None:
    fail(f"the DEF has no design {top_name}")

# Abstracts out, layouts in
# Each library is read on its own and copied under the cleared abstracts, so that subcells of the
# same name in two SRAM libraries stay apart instead of adding their shapes into one cell.
for name in masters:
    layout.cell(name).clear()

for path in gds_files:
    library = pya.Layout()
    library.read(path)
    targets = []
    sources = []
    for name in sorted(masters):
        source = library.cell(name)
        if source is not None and layout.cell(name).is_empty():
            targets.append(layout.cell(name).cell_index())
            sources.append(source.cell_index())
    if not sources:
        continue
    mapping = pya.CellMapping()
    mapping.for_multi_cells_full(layout, targets, library, sources)
    layout.copy_tree_shapes(library, mapping)
    print(f"{os.path.basename(path)}: {len(sources)} cells")

# Stream guards
missing = sorted(name for name in masters if layout.cell(name).is_empty())
if missing:
    fail(f"no layout for {' '.join(missing)}")

via_cells = {cell.name[len("VIA_"):]: cell for cell in layout.each_cell() if cell.name.startswith("VIA_")}
lost = sorted(name for name in used_vias if name not in via_cells or via_cells[name].is_empty())
if lost:
    fail(f"vias without geometry: {' '.join(lost)}")

# Only the design's own tree is written.
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)

# No time stamps, so that a rebuild writes the same bytes.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
output.write(out_gds, options)
print(f"{top_name}: {len(masters)} masters, {top.child_instances()} instances, {len(used_vias)} via types, "
      f"{output.cells()} cells written to {out_gds}")
