"""GDS layers on which a changed layout differs from its start (runs, change in metal).

A layout streamed from DEF holds the wires as shapes of its top cell and the cells and vias as
instances of their own cells. The script finds the top cell's own shapes and the instances (by
cell, place and orientation) that are in one layout and not the other, and takes the windows
around them: outside those windows both layouts draw the same. For every layer and datatype it
then compares all that is drawn in the windows, cells and vias flattened, as the mask would be
drawn, and prints the area and the count of the pieces that differ. A layer whose mask differs
is one that a chip would have made anew. The changed instances and top-cell pieces of each layer
are printed beside it.
Layers are named from the platform's layer map (KLayout technology). Exits 1 if a file cannot be
read or has no single top cell, and 2 if the layouts differ on a layer outside --may-differ.
"""
import argparse
import collections
import re
import sys

import klayout.db as kdb


def layer_names(technology):
    """GDS layer/datatype -> name, from the layer_map of a KLayout technology file."""
    with open(technology) as channel:
        text = channel.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise SystemExit(f'{technology}: no layer map')
    return names


def load(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f'{path}: {error}')
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f'{path}: {len(tops)} top cells')
    return layout, tops[0]


def instances(layout, top):
    """Counter of (cell name, transformation) of the top cell's instances, arrays expanded."""
    found = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        array = instance.cell_inst
        for a in range(max(array.na, 1)):
            for b in range(max(array.nb, 1)):
                trans = kdb.Trans(array.a * a + array.b * b) * array.trans if array.is_regular_array() else array.trans
                found[(name, str(trans))] += 1
    return found


def instance_boxes(layout, top, wanted):
    """Bounding boxes of the top cell's instances whose (cell name, transformation) is wanted."""
    boxes = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if (name, str(instance.cell_inst.trans)) in wanted:
            boxes.append(instance.bbox())
    return boxes


def drawn_in(layout, top, index, windows):
    """Everything drawn on a layer inside the windows, flattened."""
    region = kdb.Region()
    if index is None:
        return region
    for window in windows.each():
        box = window.bbox()
        region.insert(kdb.Region(top.begin_shapes_rec_overlapping(index, box)) & kdb.Region(box))
    return region.merged()


def cell_layers(layout, name):
    """(layer, datatype) pairs on which a cell or the cells below it draw."""
    cell = layout.cell(name)
    drawn = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            drawn.add((info.layer, info.datatype))
    return drawn


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='GDS of the layout before the change')
    parser.add_argument('--changed', required=True, help='GDS of the changed layout')
    parser.add_argument('--technology', required=True, help='KLayout technology file with the layer map')
    parser.add_argument('--may-differ', nargs='*', default=[], help='layer names on which a difference is expected')
    args = parser.parse_args()

    names = layer_names(args.technology)
    layouts = [load(args.start), load(args.changed)]
    keys = sorted({(info.layer, info.datatype) for layout, _ in layouts for info in layout.layer_infos()})

    # instances in one layout and not the other, counted on the layers their cells draw on
    placed = [instances(layout, top) for layout, top in layouts]
    moved = collections.Counter()
    changed_cells = collections.Counter()
    for side, (mine, theirs) in enumerate(((placed[0], placed[1]), (placed[1], placed[0]))):
        layout = layouts[side][0]
        for (name, trans), count in (mine - theirs).items():
            changed_cells[name] += count
            for key in cell_layers(layout, name):
                moved[key] += count

    # windows around every difference of top-cell shapes or instances
    margin = int(round(0.5 / layouts[0][0].dbu))
    windows = kdb.Region()
    top_pieces = {}
    for layer, datatype in keys:
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            regions.append(kdb.Region(top.shapes(index)) if index is not None else kdb.Region())
        xor = regions[0] ^ regions[1]
        top_pieces[(layer, datatype)] = xor.count()
        windows.insert(xor.extents())
    for side in (0, 1):
        layout, top = layouts[side]
        wanted = set(placed[side] - placed[1 - side])
        for box in instance_boxes(layout, top, wanted):
            windows.insert(box)
    windows = windows.sized(margin).merged()

    differing = []
    print('layer\tgds\tdiffering_um2\tdiffering_pieces\ttop_shape_pieces_changed\tinstances_changed')
    dbu2 = layouts[0][0].dbu ** 2
    for layer, datatype in keys:
        drawn = [drawn_in(layout, top, layout.find_layer(layer, datatype), windows) for layout, top in layouts]
        xor = drawn[0] ^ drawn[1]
        name = names.get((layer, datatype), f'{layer}/{datatype}')
        print(f'{name}\t{layer}/{datatype}\t{xor.area() * dbu2:.4f}\t{xor.count()}\t'
              f'{top_pieces[(layer, datatype)]}\t{moved[(layer, datatype)]}')
        if not xor.is_empty():
            differing.append(name)
    print(f'windows: {windows.count()}, {windows.area() * dbu2:.1f} um2')
    print('instances in one layout and not the other, by cell: ' +
          (', '.join(f'{name} {count}' for name, count in sorted(changed_cells.items())) or 'none'))
    print('layers whose mask differs: ' + (' '.join(differing) if differing else 'none'))
    unexpected = [name for name in differing if name not in args.may_differ]
    if unexpected:
        print('layers that differ outside ' + (' '.join(args.may_differ) or 'none') + ': ' + ' '.join(unexpected))
        return 2
    return 0


if __name__ == '__main__':
    sys.exit(main())
