"""Streams a routed DEF to GDS and merges the cells' layouts into it."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_layer_map(lyt):
    """The DEF layer map of the technology file, in KLayout's layer_map() form."""
    text = ElementTree.parse(lyt).getroot().find("reader-options/lefdef/layer-map").text
    return db.LayerMap.from_string(text.strip().removeprefix("layer_map(").removesuffix(")").replace("';'", "'\n'")
                                   .replace("'", ""))


def read_def(args):
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = lefdef_layer_map(args.lyt)
    config.read_all_layers = True
    config.lef_files = args.lef
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_via_geometry = True
    config.via_geometry_datatype = 0
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_routing = True
    config.produce_net_names = False
    config.produce_inst_names = False
    config.dbu = 0.00025
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def top_cell(layout):
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"merge_gds: the DEF gives {len(tops)} top cells")
    return tops[0]


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as file:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.M))
    return names


def fill_cells(layout, top, macros, library):
    """Clears every cell that a LEF gave and lays it anew from the kit's GDS where that holds it."""
    filled = set()
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        cell.clear()
        if library.has_cell(cell.name):
            cell.copy_tree(library.cell(cell.name))
            filled.add(cell.name)
    return filled


# A block's standard cells map onto the kit's by name, while its other cells (vias) are copied under the
# block's name so that they cannot clash with the top's own.
def place_block(layout, name, path, library):
    if not layout.has_cell(name):
        sys.exit(f"merge_gds: the design has no instance of {name}")
    block = db.Layout()
    block.read(path)
    if not block.has_cell(name):
        sys.exit(f"merge_gds: {path} has no cell {name}")
    copies = {}

    def kit_cell(cell_name):
        if layout.has_cell(cell_name):
            return layout.cell(cell_name).cell_index()
        made = layout.create_cell(cell_name)
        if library.has_cell(cell_name):
            made.copy_tree(library.cell(cell_name))
        return made.cell_index()

    def copy(cell):
        if library.has_cell(cell.name) or not cell.child_cells() and cell.bbox().empty():
            return kit_cell(cell.name)
        if cell.cell_index() not in copies:
            made = layout.create_cell(f"{name}_{cell.name}")
            copies[cell.cell_index()] = made.cell_index()
            fill(made, cell)
        return copies[cell.cell_index()]

    def fill(made, cell):
        for layer in block.layer_indexes():
            made.shapes(layout.layer(block.get_info(layer))).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = copy(block.cell(instance.cell_index))
            made.insert(array)

    fill(layout.cell(name), block.cell(name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--gds", nargs="+", default=[])
    parser.add_argument("--block", nargs="*", default=[])
    parser.add_argument("--allow-empty", default="^$")
    args = parser.parse_args()

    layout = read_def(args)
    top = top_cell(layout)
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    macros = lef_macros(args.lef)
    filled = fill_cells(layout, top, macros, library)
    for item in args.block:
        name, path = item.split("=", 1)
        place_block(layout, name, path, library)
        filled.add(name)

    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).name in macros and layout.cell(index).name not in filled
                    and layout.cell(index).bbox().empty()})
    refused = [name for name in empty if not re.match(args.allow_empty, name)]
    if refused:
        sys.exit(f"merge_gds: no layout for {', '.join(refused)}")

    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(top.name).copy_tree(top)
    # no timestamps, for reproducible files
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    out.write(args.out, options)
    print(f"merge_gds: wrote {args.out}, top {top.name}, {len(filled)} cells laid, "
          f"{len(empty)} left as black boxes ({', '.join(empty) or 'none'})")


if __name__ == "__main__":
    main()
