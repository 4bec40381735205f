#!/usr/bin/env python3
# ==============================================================================
# gds_layers.py : layers that differ between two GDS files
# ==============================================================================
"""Compare the top cells of two GDS files layer by layer. A layer differs
when the top cell's own shapes on it differ, or when an instance that
differs (a via, a cell) has shapes on it. Cell libraries are compared by
cell name only, since both files merge the same layouts."""

import sys

import klayout.db as db

# sky130 layer and datatype numbers of the routing and cut layers
NAMES = {
    (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1", (67, 44): "mcon",
    (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2",
    (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
    (72, 20): "met5",
}


def layer_name(info):
    name = NAMES.get((info.layer, info.datatype))
    if name is None:
        name = f"{info.layer}/{info.datatype}"
        purpose = {16: "pin", 5: "label"}.get(info.datatype)
        base = NAMES.get((info.layer, 20))
        if purpose and base:
            name = f"{base}.{purpose}"
    return name


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layers: FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def cell_layers(layout, cell_index, cache):
    """Names of the layers on which a cell or its children have shapes."""
    if cell_index in cache:
        return cache[cell_index]
    cell = layout.cell(cell_index)
    names = set()
    for layer_index in layout.layer_indexes():
        if not cell.shapes(layer_index).is_empty():
            names.add(layer_name(layout.get_info(layer_index)))
    for child in cell.each_child_cell():
        names |= cell_layers(layout, child, cache)
    cache[cell_index] = names
    return names


def top_shapes(layout, top):
    shapes = {}
    for layer_index in layout.layer_indexes():
        name = layer_name(layout.get_info(layer_index))
        items = shapes.setdefault(name, set())
        for shape in top.shapes(layer_index).each():
            items.add(str(shape))
    return shapes


def instances(layout, top):
    return {(layout.cell(inst.cell_index).name, str(inst.cplx_trans)): inst.cell_index
            for inst in top.each_inst()}


def main():
    old_path, new_path = sys.argv[1:3]
    old_layout, old_top = load(old_path)
    new_layout, new_top = load(new_path)

    changed = {}
    old_shapes = top_shapes(old_layout, old_top)
    new_shapes = top_shapes(new_layout, new_top)
    for name in sorted(set(old_shapes) | set(new_shapes)):
        before = old_shapes.get(name, set())
        after = new_shapes.get(name, set())
        count = len(before ^ after)
        if count:
            changed.setdefault(name, [0, 0])[0] += count

    old_insts = instances(old_layout, old_top)
    new_insts = instances(new_layout, new_top)
    caches = ({}, {})
    for key in set(old_insts) ^ set(new_insts):
        if key in old_insts:
            names = cell_layers(old_layout, old_insts[key], caches[0])
        else:
            names = cell_layers(new_layout, new_insts[key], caches[1])
        for name in names:
            changed.setdefault(name, [0, 0])[1] += 1

    print(f"gds_layers: {old_path} against {new_path}")
    print(f"{'layer':<14} {'shapes':>8} {'instances':>10}")
    for name in sorted(changed, key=lambda item: (item not in NAMES.values(), item)):
        shapes, insts = changed[name]
        print(f"{name:<14} {shapes:>8} {insts:>10}")
    unchanged = [name for name in NAMES.values() if name not in changed]
    print("unchanged: " + " ".join(unchanged))
    print(f"gds_layers: {len(changed)} layers differ")


if __name__ == "__main__":
    main()
