"""GDS of the final layout: the routed DEF with the kit's cell layouts."""

import os
import sys

import klayout.db as db


def main(def_file, gds_file):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))

    # LEF views in the order the layout tools read them, by absolute path,
    # because the technology file names them relative to its own flow.
    lef = os.path.join(platform, "lef")
    lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lef_files += [os.path.join(lef, f"{macro}.lef") for macro in os.environ["MACROS"].split()]

    options = tech.load_layout_options.dup()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Cell layouts
    # Each standard cell's LEF abstract is replaced by its drawn layout. The
    # SRAMs have no drawn layout in the kit and stay as their LEF views, and
    # the vias stay as the DEF reader built them.
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    drawn = {}
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            drawn.setdefault(cell.name, (library, cell.cell_index()))

    replaced = 0
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in drawn:
            library, index = drawn[cell.name]
            cell.clear()
            cell.copy_tree(library.cell(index))
            replaced += 1
        elif "_ASAP7_75t_" in cell.name:
            missing.append(cell.name)

    # Every standard cell needs a drawn layout
    if missing:
        sys.exit(f"no layout for cells: {' '.join(sorted(missing))}")

    layout.write(gds_file)
    print(f"wrote {gds_file}: {replaced} cells from the kit's GDS, top cell {top.name}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
