# ==============================================================================
# picture_clock.py : core clock trunk over the SRAM outlines
# ==============================================================================

import os
import sys
from collections import Counter

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import MARGIN, Picture, instances, macros, read_def, unescape

# ------------------------------------------------------------------------------
# Trunk list
# ------------------------------------------------------------------------------
# Levels count repeaters from the port. Every level past the last colour
# shares the colour of the deepest group.
LEVEL_COLOURS = [0x000000, 0xE41A1C, 0x377EB8, 0x4DAF4A, 0xFF7F00]
MARKER_SIZES = [0.0, 36.0, 26.0, 16.0, 6.0]
WIRE_WIDTHS = [3, 3, 2, 2, 1]
FAINT = 0xB4B4B4

core = None
net_levels = {}
repeaters = {}
with open(os.environ["TREE"]) as tree:
    for line in tree:
        words = line.split()
        if words[0] == "core":
            core = pya.DBox(*[float(word) for word in words[1:5]])
        elif words[0] == "net":
            net_levels[words[1]] = int(words[2])
        elif words[0] == "repeater":
            repeaters[words[1]] = (int(words[2]), words[3])

if core is None or not net_levels or not repeaters:
    sys.exit("picture_clock: FAIL incomplete trunk list %s" % os.environ["TREE"])


def group(level):
    return min(level, len(LEVEL_COLOURS) - 1)


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
layout, name_key, net_key = read_def(os.environ["DEF"], os.environ["KIT_DIR"], routing=True)
masters = macros(os.environ["KIT_DIR"])
picture = Picture()

# Styles of deeper levels are made first, so that they are drawn under the
# upper levels.
faint_style = picture.style(0xFFFFFF, FAINT, hollow=True, width=2)
wire_styles = [picture.style(colour, width=width)
               for colour, width in reversed(list(zip(LEVEL_COLOURS, WIRE_WIDTHS)))][::-1]
marker_styles = [picture.style(colour, 0x000000)
                 for colour in reversed(LEVEL_COLOURS)][::-1]
text_style = picture.style(0x000000)

die = layout.top_cell().bbox()
picture.box(faint_style, core.to_itype(layout.dbu))
for name, master, box in instances(layout, name_key, masters):
    if masters[master]["class"].startswith("BLOCK"):
        picture.box(faint_style, box)

wired = set()
top = layout.top_cell()
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each():
        net = shape.property(net_key)
        if net is None:
            continue
        net = unescape(net)
        if net in net_levels and (shape.is_path() or shape.is_box() or shape.is_polygon()):
            picture.shapes(wire_styles[group(net_levels[net])]).insert(shape.polygon)
            wired.add(net)

unrouted = sorted(set(net_levels) - wired)
if unrouted:
    sys.exit("picture_clock: FAIL %d trunk nets without wires, %s first" % (len(unrouted), unrouted[0]))

# Each repeater is drawn as a square of a fixed size for its level, far
# larger than the cell, so that it shows at the scale of the picture.
placed = Counter()
for name, master, box in instances(layout, name_key, masters):
    if name not in repeaters:
        continue
    level = group(repeaters[name][0])
    half = max(MARKER_SIZES[level] / 2 / layout.dbu, box.width() / 2, box.height() / 2)
    centre = box.center()
    picture.box(marker_styles[level], pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    placed[level] += 1

if sum(placed.values()) != len(repeaters):
    sys.exit("picture_clock: FAIL %d of %d repeaters found in the DEF" % (sum(placed.values()), len(repeaters)))

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------
entries = [(wire_styles[0], "clk_core port net")]
for level in range(1, len(LEVEL_COLOURS)):
    members = [(depth, master) for depth, master in repeaters.values() if group(depth) == level]
    if not members:
        continue
    depths = sorted(set(depth for depth, master in members))
    cells = sorted(set(master.replace("sky130_fd_sc_hd__", "") for depth, master in members))
    if len(cells) > 2:
        cells = ["%d cell types" % len(cells)]
    if len(depths) == 1:
        title = "level %d" % depths[0]
    else:
        title = "levels %d to %d" % (depths[0], depths[-1])
    nets = sum(1 for net_level in net_levels.values() if group(net_level) == level)
    entries.append((marker_styles[level], "%s  %s cells (%s), %s nets"
                    % (title, format(len(members), ","), ", ".join(cells), format(nets, ","))))
entries.append((faint_style, "SRAM outlines and core boundary"))

die_width = die.width() * layout.dbu
bottom = picture.legend(entries, text_style, 0.0, -MARGIN, die_width, 2)
area = pya.DBox(-MARGIN, bottom - MARGIN, die_width + MARGIN, die.height() * layout.dbu + MARGIN)
picture.save(os.environ["PNG"], area)
print("picture_clock: %d trunk nets and %d repeaters drawn" % (len(net_levels), len(repeaters)))
