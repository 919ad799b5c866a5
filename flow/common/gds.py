# ============================================================================
# gds.py: merge a level's DEF with the cells' layouts
# ============================================================================

# Run by klayout -zz -r with -rd layout_def, lefs, cells, blocks, empty, top
# and out.
import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ----------------------------------------------------------------------------
# Reader settings from the platform's technology
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# Cell layouts stand in for their LEF abstracts.
layouts = []
known = set()
for path in cells.split():
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
    known.update(cell.name for cell in layout.each_cell())
lefdef.macro_layouts = layouts

main = pya.Layout()
main.read(layout_def, options)

# A hardened block's GDS holds its own copies of the cells, so it is read
# over the merged layout by cell name rather than put in place of its LEF.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    known.update(cell.name for cell in block.top_cells())
    main.read(path, block_options)

# ----------------------------------------------------------------------------
# Masters without a layout
# ----------------------------------------------------------------------------

# A memory is a black box, so its cell stays empty; any other master
# without a layout stops the merge.
masters = set()
with open(layout_def) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.add(match.group(1))

allowed = re.compile(empty)
missing = []
for name in sorted(masters - known):
    if allowed.fullmatch(name):
        main.cell(name).clear()
    else:
        missing.append(name)
for name in sorted(masters & known):
    if main.cell(name).is_empty():
        missing.append(name)
if missing:
    raise RuntimeError("gds: no layout for " + ", ".join(missing[:20]))

main.top_cell().name = top
# Without timestamps the same layout always gives the same file, so that a
# rebuilt GDS matches the one that sign-off read.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
main.write(out, save_options)
print(f"gds: {out}, {len(masters)} masters, {len(masters - known)} left empty")
