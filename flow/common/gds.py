"""Streams a routed DEF to GDS with the kit's cell layouts merged in.

usage: gds.py DEF GDS TOP LYT LEF... -- CELL_GDS... [--empty PATTERN...]
"""

import fnmatch
import os
import sys

import klayout.db as db


def main(argv):
    def_file, gds_file, top_name, lyt = argv[:4]
    rest = argv[4:]
    lefs = rest[:rest.index("--")]
    rest = rest[rest.index("--") + 1:]
    empty = []
    if "--empty" in rest:
        empty = rest[rest.index("--empty") + 1:]
        rest = rest[:rest.index("--empty")]
    cell_gds = rest

    # The reader takes a relative LEF path from the DEF's folder, and for a macro that it then
    # misses it makes a dummy without the size that places a mirrored copy. Every path is made
    # absolute: with relative partition LEFs the top's mirrored banks stood a bank's width off.
    lefs = [os.path.abspath(path) for path in lefs]
    missing_lefs = [path for path in lefs if not os.path.isfile(path)]
    if missing_lefs:
        sys.exit(f"gds: no LEF {missing_lefs[0]}")
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: {def_file} has no cell {top_name}")

    # Every cell named in a LEF stands for a master. Its abstract makes way for the kit's layout,
    # which fills it by name, and a black box stays empty.
    macros = set()
    for path in lefs:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    masters = [cell for cell in layout.each_cell() if cell.name in macros]
    for cell in masters:
        cell.clear()
    for path in cell_gds:
        layout.read(path)

    missing = sorted(cell.name for cell in masters if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, first {', '.join(missing[:5])}")
    filled = [cell.name for cell in masters if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty) and not cell.is_empty()]
    if filled:
        sys.exit(f"gds: black boxes with a layout: {', '.join(filled)}")

    # The kit's files bring every cell of the library, and those that the design leaves unused go.
    for other in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(other, -1)

    write_options = db.SaveLayoutOptions()
    write_options.format = "GDS2"
    write_options.write_context_info = False
    # No time stamps, so that the same layout always gives the same file: sign-off of the top
    # judges each partition's GDS by its content.
    write_options.gds2_write_timestamps = False
    top.write(gds_file, write_options)
    print(f"gds: {gds_file} written with {len(masters)} masters")


if __name__ == "__main__":
    main(sys.argv[1:])
