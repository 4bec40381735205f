#!/usr/bin/env python3
# ==============================================================================
# route_diff.py : routed wiring of two layouts, net by net
# ==============================================================================
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

FILL_MASTER = re.compile(r"__(fill|decap)_")
LENGTH_BINS = [0.0, 1.0, 5.0, 20.0, 100.0, 500.0]


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def read_cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines, end_word):
    text = []
    for line in lines:
        if line.startswith(end_word):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def wire_shapes(layer, words):
    # One ROUTED or NEW statement: points, vias and patches on one layer.
    shapes = []
    last = None
    taper = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            x_word, y_word = words[index + 1], words[index + 2]
            x = last[0] if x_word == "*" else int(x_word)
            y = last[1] if y_word == "*" else int(y_word)
            if last is not None:
                start, end = sorted([last, (x, y)])
                shapes.append(("wire", layer, taper) + start + end)
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            shapes.append(("rect", layer, taper, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
        elif word == "TAPER":
            taper = True
            index += 1
        elif word in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
            index += 2
        elif word == "VIRTUAL":
            last = None
            index += 1
        else:
            shapes.append(("via", word, taper, last[0], last[1], last[0], last[1]))
            index += 1
    return shapes


def parse_net(words):
    name = words[1]
    pins = set()
    shapes = []
    rule = None
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        pins.add(" ".join(words[index + 1:close]))
        index = close + 1

    # The rest splits at each + and NEW.
    pieces = [[]]
    for word in words[index:]:
        if word in ("+", "NEW", ";"):
            pieces.append([])
        else:
            pieces[-1].append(word)
    wiring = False
    for piece in pieces:
        if not piece:
            continue
        if piece[0] == "NONDEFAULTRULE":
            rule = piece[1]
        elif piece[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring = True
            shapes += wire_shapes(piece[1], piece[2:])
        elif wiring and piece[0] not in ("USE", "SOURCE", "WEIGHT", "PROPERTY", "SHIELDNET"):
            shapes += wire_shapes(piece[0], piece[1:])
        else:
            wiring = False
    return name, pins, shapes, rule


def read_def(path):
    cells = {}
    nets = {}
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                for words in statements(layout, "END COMPONENTS"):
                    place = words.index("(")
                    cells[words[1]] = (words[2], int(words[place + 1]), int(words[place + 2]), words[place + 4])
            elif line.startswith("NETS"):
                for words in statements(layout, "END NETS"):
                    name, pins, shapes, rule = parse_net(words)
                    nets[name] = (pins, shapes, rule)
    return cells, nets


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def wire_length(shapes, layer=None):
    total = 0
    for kind, shape_layer, _, x1, y1, x2, y2 in shapes:
        if kind == "wire" and (layer is None or shape_layer == layer):
            total += abs(x2 - x1) + abs(y2 - y1)
    return total / 1000.0


def without_fill(cells):
    return {name: cell for name, cell in cells.items() if not FILL_MASTER.search(cell[0])}


def cell_box(cell, sizes):
    master, x, y, orient = cell
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / 1000.0, y / 1000.0, x / 1000.0 + width, y / 1000.0 + height)


def box_distance(a, b):
    dx = max(0.0, a[0] - b[2], b[0] - a[2])
    dy = max(0.0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def nearest(box, boxes):
    best = (math.inf, None)
    for name, other in boxes:
        distance = box_distance(box, other)
        if distance < best[0]:
            best = (distance, name)
    return best


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare the routed wiring of two DEFs.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cell sizes")
    args = parser.parse_args()

    sizes = read_cell_sizes(args.lef)
    old_cells, old_nets = read_def(args.old)
    new_cells, new_nets = read_def(args.new)

    # A DEF written before routing, or with its wires left out, holds
    # connections alone and would show every net as changed.
    for path, nets in ((args.old, old_nets), (args.new, new_nets)):
        if not any(shapes for _, shapes, _ in nets.values()):
            print(f"route_diff: FAIL, {path} holds no routed signal wires")
            return 1

    # New and changed cells
    old_logic = without_fill(old_cells)
    new_logic = without_fill(new_cells)
    added = sorted(set(new_logic) - set(old_logic))
    removed = sorted(set(old_logic) - set(new_logic))
    changed_cells = sorted(name for name in set(old_logic) & set(new_logic) if old_logic[name] != new_logic[name])
    touched_cells = set(added) | set(changed_cells)
    touched_boxes = [(name, cell_box(new_logic[name], sizes)) for name in touched_cells]
    unsized = sorted({new_logic[name][0] for name in touched_cells if new_logic[name][0] not in sizes})

    # Nets present in both, split by connection
    common = sorted(set(old_nets) & set(new_nets))
    changed = [name for name in common if Counter(old_nets[name][1]) != Counter(new_nets[name][1])]
    eco_nets = []
    router_nets = []
    for name in changed:
        old_pins, new_pins = old_nets[name][0], new_nets[name][0]
        pin_cells = {pin.split()[0] for pin in new_pins | old_pins}
        if old_pins != new_pins or pin_cells & touched_cells:
            eco_nets.append(name)
        else:
            router_nets.append(name)

    print(f"old layout   {args.old}")
    print(f"new layout   {args.new}")
    print()
    print(f"cells added             {len(added):8d}")
    print(f"cells removed           {len(removed):8d}")
    print(f"cells moved or resized  {len(changed_cells):8d}")
    print(f"nets in old only        {len(set(old_nets) - set(new_nets)):8d}")
    print(f"nets in new only        {len(set(new_nets) - set(old_nets)):8d}")
    print(f"nets in both            {len(common):8d}")
    print(f"nets with changed wires {len(changed):8d}")
    print(f"  on new or changed cells, or with changed pins  {len(eco_nets):8d}")
    print(f"  changed by the router alone                    {len(router_nets):8d}")
    trunk = [name for name in router_nets if new_nets[name][2]]
    print(f"    of these with a non-default rule             {len(trunk):8d}  {' '.join(trunk)}")
    if unsized:
        print(f"cells without a LEF size, taken as points: {' '.join(unsized)}")

    # Per layer, router-changed nets
    layers = sorted({shape[1] for name in router_nets for shape in old_nets[name][1] + new_nets[name][1] if shape[0] != "via"})
    print()
    print("Nets changed by the router alone, per layer (wire length in um)")
    print(f"{'layer':8s} {'nets':>6s} {'before':>12s} {'after':>12s} {'change':>10s}")
    for layer in layers:
        count = 0
        before = after = 0.0
        for name in router_nets:
            old_layer = Counter(s for s in old_nets[name][1] if s[1] == layer)
            new_layer = Counter(s for s in new_nets[name][1] if s[1] == layer)
            if old_layer != new_layer:
                count += 1
            before += wire_length(old_nets[name][1], layer)
            after += wire_length(new_nets[name][1], layer)
        print(f"{layer:8s} {count:6d} {before:12.1f} {after:12.1f} {after - before:+10.1f}")
    vias = sum(1 for name in router_nets
               if Counter(s for s in old_nets[name][1] if s[0] == "via") != Counter(s for s in new_nets[name][1] if s[0] == "via"))
    print(f"{'vias':8s} {vias:6d}")

    # Length change per net
    bins = Counter()
    for name in router_nets:
        delta = abs(wire_length(new_nets[name][1]) - wire_length(old_nets[name][1]))
        label = next((f"<= {limit:g}" for limit in LENGTH_BINS if delta <= limit), f"> {LENGTH_BINS[-1]:g}")
        bins[label] += 1
    print()
    print("Wire length change per net, router alone (um)")
    for label in [f"<= {limit:g}" for limit in LENGTH_BINS] + [f"> {LENGTH_BINS[-1]:g}"]:
        print(f"{label:>8s} {bins[label]:6d}")

    # Reach of the router
    print()
    if not touched_boxes:
        print("reach: no new or changed cell to measure from")
        return 0
    reach = []
    for name in router_nets:
        difference = Counter(old_nets[name][1])
        difference.subtract(Counter(new_nets[name][1]))
        for shape, count in difference.items():
            if count == 0:
                continue
            box = tuple(value / 1000.0 for value in shape[3:])
            distance, cell = nearest(box, touched_boxes)
            far_end = max(nearest(box[:2] * 2, touched_boxes)[0], nearest(box[2:] * 2, touched_boxes)[0])
            reach.append((distance, name, shape, cell, "removed" if count > 0 else "added", far_end))
    reach.sort()
    print(f"changed shapes of router-changed nets  {len(reach)}")
    for share in (0.5, 0.9, 0.99):
        print(f"  distance to the nearest new or changed cell, {int(share * 100)}th percentile  {reach[int(share * (len(reach) - 1))][0]:8.1f} um")
    distance, name, shape, cell, how, _ = reach[-1]
    print(f"  greatest  {distance:8.1f} um  net {name}, {how} {shape[0]} on {shape[1]} at {shape[3:]}, nearest cell {cell}")
    signal = [item for item in reach if not new_nets[item[1]][2]]
    if signal:
        distance, name, shape, cell, how, _ = signal[-1]
        print(f"  greatest without a non-default rule  {distance:8.1f} um  net {name}, {how} {shape[0]} on {shape[1]} at {shape[3:]}, nearest cell {cell}")
    far = max(reach, key=lambda item: item[5])
    print(f"  greatest at the far end of a changed shape  {far[5]:8.1f} um  net {far[1]}, {far[4]} {far[2][0]} on {far[2][1]}")
    far = max((item for item in reach if not new_nets[item[1]][2]), key=lambda item: item[5], default=None)
    if far:
        print(f"  the same without a non-default rule         {far[5]:8.1f} um  net {far[1]}, {far[4]} {far[2][0]} on {far[2][1]}")

    # Farthest change of each net
    by_net = defaultdict(float)
    for distance, name, *_ in reach:
        by_net[name] = max(by_net[name], distance)
    print()
    print("Farthest changed shape of each router-changed net (um)")
    limits = [10.0, 20.0, 40.0, 80.0, 160.0]
    counts = Counter(next((limit for limit in limits if distance <= limit), math.inf) for distance in by_net.values())
    for limit in limits + [math.inf]:
        print(f"{'<= ' + format(limit, 'g') if limit != math.inf else '> ' + format(limits[-1], 'g'):>8s} {counts[limit]:6d}")
    print("farthest nets:")
    for name, distance in sorted(by_net.items(), key=lambda item: -item[1])[:10]:
        rule = new_nets[name][2] or ""
        print(f"  {distance:8.1f}  {name}  {rule}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
