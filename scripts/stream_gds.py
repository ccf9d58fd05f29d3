import re
import sys

import pya as db


# KLAYOUT VARIABLES
# tech, lefs (technology LEF first), def, design, gds (cell layouts), allow_empty, out
def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        sys.exit(f"stream_gds.py: -rd {name}=... is missing")
    return value


def main():
    technology = db.Technology()
    technology.load(setting("tech"))
    options = technology.load_layout_options
    # The technology file names its LEF relative to where the flow runs, so
    # the vias would be lost. Every LEF is given here instead: without a
    # cell's size, a flipped cell would be placed about the wrong corner.
    options.lefdef_config.lef_files = setting("lefs").split()
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(setting("def"), options)
    design = setting("design")
    top = layout.cell(design)
    if top is None:
        sys.exit(f"stream_gds.py: no cell {design} in the DEF")

    # The DEF gives the cells' outlines only; their layouts come from the GDS.
    # A block's GDS holds library cells too, which replace the same cells
    # rather than add their shapes a second time.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for name in setting("gds").split():
        layout.read(name, merge)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(design).copy_tree(top)

    allowed = re.compile(setting("allow_empty", "^$"))
    errors = 0
    for cell in streamed.each_cell():
        if cell.is_empty():
            if allowed.match(cell.name):
                print(f"empty cell {cell.name}: allowed")
            else:
                print(f"ERROR: cell {cell.name} has no layout")
                errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"ERROR: cell {cell.name} is not placed in {design}")
            errors += 1
    if errors:
        sys.exit(1)
    # Without the header dates, a stream of the same layout gives the same
    # bytes, which the sign-off runs compare between the levels.
    written = db.SaveLayoutOptions()
    written.gds2_write_timestamps = False
    streamed.write(setting("out"), written)
    print(f"wrote {setting('out')}")


main()
