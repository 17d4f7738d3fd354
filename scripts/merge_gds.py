# GDS merge
#
# Run with klayout -zz -r scripts/merge_gds.py -rd def=DEF -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds"
#   -rd out=OUT.gds -rd tech=TECH.lyt [-rd allow_empty=REGEX]

import re
import sys

import pya


def words(name):
    return [word for word in globals().get(name, "").split() if word]


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    reader = options.lefdef_config
    reader.lef_files = words("lefs")
    # Macros become empty cells by name, to be filled from the GDS files below
    reader.macro_resolution_mode = 2

    # Read the routed layout
    layout = pya.Layout()
    layout.read(globals()["def"], options)
    top = layout.top_cell()
    print("merge: read %s, top cell %s" % (globals()["def"], top.name))

    # Fill the cells from the kit's and the blocks' GDS files, keeping the first layout of each name
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in words("gds"):
        layout.read(path, gds_options)
        print("merge: read %s" % path)

    # Fail on a cell that is still empty, unless it may be
    allowed = re.compile(globals().get("allow_empty", "") or "^$")
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            if not allowed.match(cell.name):
                empty.append(cell.name)
    if empty:
        print("merge: no layout for %d cells: %s" % (len(empty), " ".join(sorted(empty)[:20])))
        sys.exit(1)

    # Drop top cells other than the design, left over from the GDS files
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Write no time stamps, so that the same layout always gives the same file, and a level's sign-off run stays
    # bound to its GDS when the level is rebuilt unchanged
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out, options)
    print("merge: wrote %s" % out)


main()
