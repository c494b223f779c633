import os
import sys

import klayout.db as db

from layout_reader import read_def, setting


def main(def_file, gds_file):
    # every placed cell comes in empty, and the kit's layouts fill the standard cells below
    layout = read_def(def_file)
    top = layout.top_cell()
    if top.name != os.environ["DESIGN_NAME"]:
        sys.exit(f"the DEF's top cell is {top.name}")
    placed = {layout.cell(index).name for index in top.each_child_cell()}

    # cell layouts replace the abstracts that the LEFs gave
    drawn = set()
    for path in setting("GDS_FILES"):
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        cell_options = db.LoadLayoutOptions()
        cell_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(path, cell_options)

    # the SRAMs have no layout in the kit
    empty = sorted(name for name in placed - drawn if not name.startswith("VIA"))
    unexpected = [name for name in empty if not name.startswith(os.environ["MACRO_MASTER"])]
    if unexpected:
        sys.exit(f"no layout for {len(unexpected)} cells: {' '.join(unexpected[:20])}")
    # a ghost cell would be referenced and never defined, so the placeholder is written as a real empty cell
    for name in empty:
        cell = layout.cell(name)
        if not cell.bbox().empty():
            sys.exit(f"the placeholder {name} holds shapes")
        cell.ghost_cell = False
    print(f"{len(placed & drawn)} cells from the kit's layouts, empty placeholders for {' '.join(empty)}")

    for cell in [layout.cell(index) for index in layout.each_top_cell()]:
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    layout.write(gds_file, save_options)
    print(f"wrote {gds_file}: {layout.cells()} cells, top {top.name}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
