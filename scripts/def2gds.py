"""Streams the final DEF to GDS with the kit's layer table, and merges the
standard cells' layouts in as instances.

    $PYTHON_EXE scripts/def2gds.py DEF OUT_GDS LYT_TEMPLATE LEF... -- GDS...

The technology file is made from the platform's template with absolute LEF
paths, since a .lyt's LEF paths otherwise count from the DEF's folder. The
macros have no layout in the kit and stay empty black boxes (fake*, the
sensor); any other empty cell is an error.
"""
import os
import re
import sys
import tempfile

import pya

ALLOW_EMPTY = re.compile(r"fake(ram|regfile)_.*|thermal_droop_sensor")


def main(argv):
    in_def, out_gds, template = argv[1:4]
    split = argv.index("--")
    lefs = [os.path.abspath(p) for p in argv[4:split]]
    gds_files = argv[split + 1:]
    with open(template) as f:
        lyt = f.read()
    lyt = re.sub(r"<lef-files>.*?</lef-files>",
                 "".join("<lef-files>%s</lef-files>" % p for p in lefs), lyt, count=1, flags=re.S)
    tech_file = tempfile.NamedTemporaryFile("w", suffix=".lyt", delete=False)
    tech_file.write(lyt)
    tech_file.close()

    tech = pya.Technology()
    tech.load(tech_file.name)
    options = tech.load_layout_options
    layout = pya.Layout()
    layout.read(in_def, options)
    top_name = layout.top_cell().name
    top_index = layout.cell(top_name).cell_index()
    # cells from the LEF abstracts are cleared and refilled from the GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    out = pya.Layout()
    out.dbu = layout.dbu
    top = out.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))

    errors = 0
    for cell in out.each_cell():
        if cell.is_empty():
            if ALLOW_EMPTY.fullmatch(cell.name):
                print("black box (no layout in the kit): %s" % cell.name)
            else:
                print("ERROR: cell %s has no layout" % cell.name)
                errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print("ERROR: orphan cell %s" % cell.name)
            errors += 1
    out.write(out_gds)
    os.unlink(tech_file.name)
    print("wrote %s with %d cells, %d errors" % (out_gds, out.cells(), errors))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
