# ==============================================================================
# picture_units.py : placed cells coloured by unit
# ==============================================================================

import os
import re
import sys
from collections import Counter

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import MARGIN, TEXT_HEIGHT, Picture, instances, macros, read_def

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------
# Synthesis flattens the design, and only flops, clock gates, tie cells and
# SRAMs keep their hierarchical names. Combinational cells come out as
# _NNNNN_ and are drawn in a neutral colour of their own.
SMALL_UNIT = 20
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
UNIT_COLOURS = [0xF3C300, 0x875692, 0xF38400, 0x0067A5, 0xBE0032, 0x008856, 0xE68FAC,
                0xA1CAF1, 0x604E97, 0xF99379, 0x8DB600, 0x882D17, 0xC2B280, 0xB3446C,
                0x2B3D26, 0xDCD300, 0x654522]
SRAM_UNIT_COLOUR = 0x000000
SMALL_UNIT_COLOUR = 0x00CED1
UNNAMED_COLOUR = 0xD4D4D4
FLOW_COLOUR = 0x8A8A8A

def_path = os.environ["DEF"]
layout, name_key, _ = read_def(def_path, os.environ["KIT_DIR"], routing=False)
masters = macros(os.environ["KIT_DIR"])

srams = []
cells = []
hidden = 0
for name, master, box in instances(layout, name_key, masters):
    kind = masters[master]["class"]
    if kind.startswith(PHYSICAL_CLASSES):
        hidden += 1
    elif kind.startswith("BLOCK"):
        srams.append((name.split(".")[0], box))
    elif "." in name:
        cells.append((name.split(".")[0], box))
    elif re.fullmatch(r"_\d+_", name):
        cells.append(("unnamed", box))
    else:
        cells.append(("flow", box))

if not srams or not any(unit not in ("unnamed", "flow") for unit, box in cells):
    sys.exit("picture_units: FAIL no SRAM or no named cell in %s" % def_path)

counts = Counter(unit for unit, box in cells)
sram_units = sorted(set(unit for unit, box in srams))
small_units = sorted(unit for unit in counts if unit not in ("unnamed", "flow")
                     and unit not in sram_units and counts[unit] < SMALL_UNIT)
units = sorted((unit for unit in counts if unit not in ("unnamed", "flow")
                and unit not in sram_units and unit not in small_units),
               key=lambda unit: (-counts[unit], unit))
if len(units) > len(UNIT_COLOURS):
    sys.exit("picture_units: FAIL %d units and only %d colours" % (len(units), len(UNIT_COLOURS)))

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
picture = Picture()
style = {
    "unnamed": picture.style(UNNAMED_COLOUR),
    "flow": picture.style(FLOW_COLOUR),
}
for unit, colour in zip(units, UNIT_COLOURS):
    style[unit] = picture.style(colour)
sram_unit_style = picture.style(SRAM_UNIT_COLOUR)
small_unit_style = picture.style(SMALL_UNIT_COLOUR)
for unit in sram_units:
    style[unit] = sram_unit_style
for unit in small_units:
    style[unit] = small_unit_style
outline_style = picture.style(0xFFFFFF, 0x000000, hollow=True, width=2)
text_style = picture.style(0x000000)

for unit, box in cells:
    picture.box(style[unit], box)

die = layout.top_cell().bbox()
picture.box(outline_style, die)
for unit, box in srams:
    picture.box(outline_style, box)
    picture.text(text_style, unit, box.center().x * layout.dbu, box.center().y * layout.dbu,
                 1.5 * TEXT_HEIGHT, centred=True)

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------
entries = [(style[unit], "%s  %s" % (unit, format(counts[unit], ","))) for unit in units]
entries.append((sram_unit_style, "SRAM wrappers  %s" % format(sum(counts[unit] for unit in sram_units), ",")))
if small_units:
    entries.append((small_unit_style, "%d units under %d cells  %s" % (len(small_units), SMALL_UNIT,
                                                                     sum(counts[unit] for unit in small_units))))
entries.append((style["unnamed"], "logic without unit name  %s" % format(counts["unnamed"], ",")))
entries.append((style["flow"], "added by the flow  %s" % format(counts["flow"], ",")))

die_width = die.width() * layout.dbu
bottom = picture.legend(entries, text_style, 0.0, -MARGIN, die_width, 4)
area = pya.DBox(-MARGIN, bottom - MARGIN, die_width + MARGIN, die.height() * layout.dbu + MARGIN)
picture.save(os.environ["PNG"], area)
print("picture_units: %d units, %d cells drawn, %d tap, fill and antenna cells hidden"
      % (len(units) + len(sram_units) + len(small_units), len(cells), hidden))
