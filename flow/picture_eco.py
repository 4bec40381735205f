# ==============================================================================
# picture_eco.py : cells that the ECO added to the frozen layout
# ==============================================================================

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import MARGIN, TEXT_HEIGHT, Picture, instances, macros, read_def

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
FROZEN_COLOUR = 0xD4D4D4
ADDED_COLOUR = 0xBE0032
FLOP_COLOUR = 0x0067A5

# Added cells are a few microns wide, so each is drawn as a square of this
# side around its centre to stay visible at 2.5 um a pixel.
MARK_UM = 12.0

# ------------------------------------------------------------------------------
# Cells of both layouts
# ------------------------------------------------------------------------------
kit_dir = os.environ["KIT_DIR"]
masters = macros(kit_dir)


def placed(def_path):
    layout, name_key, _ = read_def(def_path, kit_dir, routing=False)
    found = {}
    for name, master, box in instances(layout, name_key, masters):
        if not masters[master]["class"].startswith(PHYSICAL_CLASSES):
            found[name] = (master, box)
    return layout, found


_, frozen = placed(os.environ["FROZEN_DEF"])
layout, eco = placed(os.environ["DEF"])
added = sorted(name for name in eco if name not in frozen)
removed = sorted(name for name in frozen if name not in eco)
moved = sorted(name for name in eco if name in frozen and eco[name] != frozen[name])
if not added:
    sys.exit("picture_eco: FAIL no added cell in %s" % os.environ["DEF"])

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
picture = Picture()
frozen_style = picture.style(FROZEN_COLOUR)
added_style = picture.style(ADDED_COLOUR)
flop_style = picture.style(FLOP_COLOUR)
outline_style = picture.style(0xFFFFFF, 0x000000, hollow=True, width=2)
text_style = picture.style(0x000000)

srams = []
for name, (master, box) in eco.items():
    if masters[master]["class"].startswith("BLOCK"):
        srams.append((name.split(".")[0], box))
    elif name in frozen:
        picture.box(frozen_style, box)

# Flops go last, with a larger mark, so that no added gate hides them.
added_flops = [name for name in added if "df" in eco[name][0]]
flops = len(added_flops)
for name in [name for name in added if name not in added_flops] + added_flops:
    side = 2 * MARK_UM if name in added_flops else MARK_UM
    half = picture.um(side / 2)
    centre = eco[name][1].center()
    picture.box(flop_style if name in added_flops else added_style,
                pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

die = layout.top_cell().bbox()
picture.box(outline_style, die)
for unit, box in srams:
    picture.box(outline_style, box)
    picture.text(text_style, unit, box.center().x * layout.dbu, box.center().y * layout.dbu,
                 1.5 * TEXT_HEIGHT, centred=True)

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------
entries = [(frozen_style, "cells of the frozen layout  %s" % format(len(frozen), ",")),
           (added_style, "added logic, repair and antenna cells  %d" % (len(added) - flops)),
           (flop_style, "added flops  %d" % flops)]
die_width = die.width() * layout.dbu
bottom = picture.legend(entries, text_style, 0.0, -MARGIN, die_width, 3)
bottom -= 1.6 * TEXT_HEIGHT
picture.text(text_style, " Drawn from %s against %s at commit %s, fill and taps hidden"
             % (os.environ["DEF"], os.environ["FROZEN_DEF"], os.environ["COMMIT"]), 0.0, bottom)
area = pya.DBox(-MARGIN, bottom - MARGIN, die_width + MARGIN, die.height() * layout.dbu + MARGIN)
picture.save(os.environ["PNG"], area)

print("picture_eco: %d cells added (%d flops), %d removed, %d moved or changed"
      % (len(added), flops, len(removed), len(moved)))
