# ----------------------------------------------------------------------------
# stream_gds.py  GDS of a routed DEF with the cells' own layouts
# ----------------------------------------------------------------------------

import subprocess

import pya

# ----------------------------------------------------------------------------
# Files from the level's settings
# ----------------------------------------------------------------------------

query = """
source $setup
puts $design
puts $platform
puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs] " "]
puts [join $layout_flavours " "]
"""
lines = subprocess.run(["tclsh"], input=query.replace("$setup", setup), text=True,
                       capture_output=True, check=True).stdout.splitlines()
design, platform, lefs, flavours = lines[0], lines[1], lines[2].split(), lines[3].split()
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in flavours]

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Every macro is drawn from its LEF first, so that the SRAMs get their
# outline. Their LEF pins are left out because the fakeram LEF places each
# M4 pin 24 nm from a supply strap (M4.S.2 wants 40 nm), and metal in the
# cell makes sign-off check the SRAM as drawn instead of as a black box.
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_lef_pins = False

layout = pya.Layout()
layout.read(def_file, options)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Each cell's layout overwrites the abstract that its LEF gave. The SRAMs
# have no layout in the kit and keep their LEF pins and outline.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, merge)

top = layout.cell(design)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = sorted(layout.cell(index).name for index in top.each_child_cell()
                 if layout.cell(index).is_empty())
if missing:
    print("cells without layout:", " ".join(missing))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

saving = pya.SaveLayoutOptions()
saving.format = "GDS2"
layout.write(gds_file, saving)
print(f"wrote {gds_file}: {len(list(top.each_child_cell()))} cells")
