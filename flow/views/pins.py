# ==============================================================================
# pins.py : pin order of the block and its abstract check
# ==============================================================================

import re
import sys

EDGE_TOLERANCE = 0.001


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    outline = tuple(int(value) / units for value in die.groups())
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"no PINS section in {path}")
    pins = {}
    for entry in re.split(r"\n\s*- ", section.group(2))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        # Each PORT has its shapes and one location.
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise SystemExit(f"pin {name} has no location in {path}")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation != "N":
                raise SystemExit(f"pin {name} has orientation {orientation}, which is not handled")
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, (x + int(x0)) / units, (y + int(y0)) / units,
                               (x + int(x1)) / units, (y + int(y1)) / units))
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    if len(pins) != int(section.group(1)):
        raise SystemExit(f"{path} declares {section.group(1)} pins and holds {len(pins)}")
    return outline, pins


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}", text, re.S | re.M)
    if not body:
        raise SystemExit(f"no macro {macro} in {path}")
    body = body.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    origin = re.search(r"ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise SystemExit(f"{path} has an origin other than 0 0, which is not handled")
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER (\w+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", line)
            if found:
                shapes.append((layer, *(float(value) for value in found.groups())))
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    obstructions = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    obstruction_layers = set(re.findall(r"LAYER (\w+) ;", obstructions.group(1))) if obstructions else set()
    return outline, pins, obstruction_layers


# ------------------------------------------------------------------------------
# Sides and positions
# ------------------------------------------------------------------------------
def sides(shape, outline):
    _, x0, y0, x1, y1 = shape
    die_x0, die_y0, die_x1, die_y1 = outline
    found = []
    if abs(y1 - die_y1) < EDGE_TOLERANCE:
        found.append("north")
    if abs(y0 - die_y0) < EDGE_TOLERANCE:
        found.append("south")
    if abs(x0 - die_x0) < EDGE_TOLERANCE:
        found.append("west")
    if abs(x1 - die_x1) < EDGE_TOLERANCE:
        found.append("east")
    return found


def placement(pin, outline):
    """Side, layer and position along the edge of a signal pin."""
    if len(pin["shapes"]) != 1:
        raise SystemExit(f"a signal pin has {len(pin['shapes'])} shapes")
    shape = pin["shapes"][0]
    found = sides(shape, outline)
    if len(found) != 1:
        return None, shape[0], None
    side = found[0]
    layer, x0, y0, x1, y1 = shape
    position = (x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2
    return side, layer, round(position, 3)


# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------
# North and south run west to east, west and east run south to north.
def pin_order(def_path, view_path):
    outline, pins = read_def(def_path)
    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side, layer, position = placement(pin, outline)
        if side is None:
            raise SystemExit(f"pin {name} is not on one edge of the die")
        rows.append((side, position, name, layer, pin["direction"]))
    side_rank = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (side_rank[row[0]], row[1], row[2]))
    supplies = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            for side in sides(shape, outline):
                if side in ("west", "east") and shape[3] - shape[1] < 2 * (shape[4] - shape[2]):
                    supplies.append((side, round((shape[2] + shape[4]) / 2, 3), name, shape[0], "INOUT"))
    rows = sorted(rows + supplies, key=lambda row: (side_rank[row[0]], row[1], row[2]))

    with open(view_path, "w") as view:
        view.write(f"# Generated by flow/views/pins.py from the final DEF of mle\n")
        view.write(f"# Die {outline[2]:.2f} x {outline[3]:.2f} um. Positions are the pin centres in um from the "
                   f"south-west corner, along x on the north and south edges and along y on the west and east edges.\n")
        view.write(f"{'side':<6} {'index':>5}  {'pin':<24} {'direction':<9} {'layer':<5} {'position':>10}\n")
        index = {}
        for side, position, name, layer, direction in rows:
            index[side] = index.get(side, 0) + 1
            view.write(f"{side:<6} {index[side]:>5}  {name:<24} {direction:<9} {layer:<5} {position:>10.3f}\n")


# ------------------------------------------------------------------------------
# Abstract check
# ------------------------------------------------------------------------------
# Outline, and each pin's direction, layer, side and position, against the
# DEF. Supply pins must keep every shape of the DEF and reach both the west
# and the east edge on met5.
def check_abstract(lef_path, def_path, macro, position_tolerance):
    def_outline, def_pins = read_def(def_path)
    lef_outline, lef_pins, obstruction_layers = read_lef(lef_path, macro)
    misses = []
    width = def_outline[2] - def_outline[0]
    height = def_outline[3] - def_outline[1]
    if abs(lef_outline[2] - width) > EDGE_TOLERANCE or abs(lef_outline[3] - height) > EDGE_TOLERANCE:
        misses.append(f"outline {lef_outline[2]} x {lef_outline[3]} against the DEF's {width} x {height}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        misses.append(f"{name} is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"{name} is not a pin of the DEF")
    compared = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_pin, lef_pin = def_pins[name], lef_pins[name]
        if def_pin["direction"] != lef_pin["direction"]:
            misses.append(f"{name} is {lef_pin['direction']} in the LEF and {def_pin['direction']} in the DEF")
        if def_pin["use"] in ("POWER", "GROUND"):
            expected = set(def_pin["shapes"])
            found = set(lef_pin["shapes"])
            if expected - found:
                misses.append(f"{name}: {len(expected - found)} of {len(expected)} DEF shapes are missing")
            edges = set()
            for shape in lef_pin["shapes"]:
                if shape[0] != "met5":
                    misses.append(f"{name} has a shape on {shape[0]}")
                edges.update(sides(shape, lef_outline))
            if not {"west", "east"} <= edges:
                misses.append(f"{name} does not reach both the west and the east edge")
            compared += 1
            continue
        def_side, def_layer, def_position = placement(def_pin, def_outline)
        lef_side, lef_layer, lef_position = placement(lef_pin, lef_outline)
        if (def_side, def_layer) != (lef_side, lef_layer):
            misses.append(f"{name} is on {lef_layer} at the {lef_side} edge in the LEF "
                          f"and on {def_layer} at the {def_side} edge in the DEF")
        elif lef_side is None or abs(def_position - lef_position) > position_tolerance:
            misses.append(f"{name} at {lef_position} in the LEF and {def_position} in the DEF")
        compared += 1
    missing_layers = {"li1", "met1", "met2", "met3", "met4", "met5"} - obstruction_layers
    if missing_layers:
        misses.append(f"no obstruction on {', '.join(sorted(missing_layers))}")

    print(f"check_lef: outline {lef_outline[2]} x {lef_outline[3]} um, {compared} pins compared, "
          f"obstructions on {', '.join(sorted(obstruction_layers))}")
    if compared == 0:
        misses.append("no pin was compared")
    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        print(f"check_lef: FAIL {len(misses)} differences")
        return 1
    print("check_lef: pass")
    return 0


# ------------------------------------------------------------------------------
# Release comparison
# ------------------------------------------------------------------------------
# Outline and every pin's direction, use and shapes of two abstracts, and the
# rows of two pin-order views, must be exactly equal.
def compare_releases(old_lef, new_lef, macro, old_order, new_order):
    old_outline, old_pins, _ = read_lef(old_lef, macro)
    new_outline, new_pins, _ = read_lef(new_lef, macro)
    misses = []
    if old_outline != new_outline:
        misses.append(f"outline {new_outline[2]} x {new_outline[3]} against {old_outline[2]} x {old_outline[3]}")
    for name in sorted(set(old_pins) ^ set(new_pins)):
        misses.append(f"{name} is in one abstract only")
    for name in sorted(set(old_pins) & set(new_pins)):
        if old_pins[name] != new_pins[name]:
            misses.append(f"{name} differs in direction, use or shapes")

    def rows(path):
        return [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    old_rows, new_rows = rows(old_order), rows(new_order)
    if len(old_rows) < 2:
        misses.append(f"{old_order} holds no pin rows")
    for index, (old_row, new_row) in enumerate(zip(old_rows, new_rows)):
        if old_row != new_row:
            misses.append(f"pin order row {index}: {' '.join(new_row)} against {' '.join(old_row)}")
    if len(old_rows) != len(new_rows):
        misses.append(f"pin order has {len(new_rows)} rows against {len(old_rows)}")

    print(f"compare_releases: {len(old_pins)} pins in the earlier abstract, {len(new_pins)} in the new one, "
          f"{len(old_rows) - 1} pin order rows")
    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        print(f"compare_releases: FAIL {len(misses)} differences")
        return 1
    print("compare_releases: pass, outline, pins and pin order equal")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "order":
        pin_order(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == "check":
        sys.exit(check_abstract(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])))
    elif len(sys.argv) == 7 and sys.argv[1] == "same":
        sys.exit(compare_releases(*sys.argv[2:]))
    else:
        raise SystemExit("usage: pins.py order DEF VIEW | pins.py check LEF DEF MACRO TOLERANCE"
                         " | pins.py same OLD_LEF NEW_LEF MACRO OLD_ORDER NEW_ORDER")
