# ==============================================================================
# picture_units.py : placed cells coloured by unit
# ==============================================================================

import os
import re
import sys
from collections import Counter, defaultdict
from functools import reduce
from operator import or_

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import MARGIN, TEXT_HEIGHT, Picture, instances, macros, nets, read_def

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------
# Synthesis flattens the design, and only flops, clock gates, tie cells and
# SRAMs keep their hierarchical names. Combinational cells come out as
# _NNNNN_, and the cells that the flow added carry names of its own.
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
placed = []
master_of = {}
unit_of = {}
hidden = 0
for name, master, box in instances(layout, name_key, masters):
    kind = masters[master]["class"]
    if kind.startswith(PHYSICAL_CLASSES):
        hidden += 1
        continue
    master_of[name] = master
    if "." in name:
        unit_of[name] = name.split(".")[0]
    elif re.fullmatch(r"_\d+_", name):
        unit_of[name] = "unnamed"
    else:
        unit_of[name] = "flow"
    if kind.startswith("BLOCK"):
        srams.append((unit_of[name], box))
    else:
        placed.append((name, box))

named_units = sorted(set(unit_of.values()) - {"unnamed", "flow"})
if not srams or not named_units:
    sys.exit("picture_units: FAIL no SRAM or no named cell in %s" % def_path)

# ------------------------------------------------------------------------------
# Units of unnamed logic
# ------------------------------------------------------------------------------
# An unnamed or flow cell takes the unit of the nearest registers on its
# output side and on its input side, when they all belong to one unit. The
# walk in each direction passes through other unnamed and flow cells and
# stops at the first step that meets a named cell. Clock nets are skipped,
# so the clock tree stays with the flow. In the release layout every
# unnamed cell meets a register within 16 steps.
SEARCH_STEPS = 16

loads = defaultdict(list)
drivers = defaultdict(list)
for pins in nets(def_path, skip_use=("CLOCK",)):
    sources = [cell for cell, pin in pins if cell in unit_of and pin in masters[master_of[cell]]["outputs"]]
    sinks = [cell for cell, pin in pins if cell in unit_of and pin not in masters[master_of[cell]]["outputs"]]
    for source in sources:
        loads[source].extend(sinks)
        for sink in sinks:
            drivers[sink].append(source)

unit_bit = {unit: 1 << number for number, unit in enumerate(named_units)}
unit_of_bit = {bit: unit for unit, bit in unit_bit.items()}
register_bits = {name: unit_bit[unit] for name, unit in unit_of.items() if unit in unit_bit}
free_cells = [name for name, unit in unit_of.items() if unit not in unit_bit]


def nearest_registers(neighbours):
    """Unit bits of the first named cells met from each free cell."""
    found = {}
    reached = register_bits
    for _ in range(SEARCH_STEPS):
        reached = {name: reduce(or_, (reached.get(other, 0) for other in neighbours[name]), 0)
                   for name in free_cells}
        found.update((name, bits) for name, bits in reached.items() if bits and name not in found)
    return found


forward = nearest_registers(loads)
backward = nearest_registers(drivers)
before = Counter(unit_of[name] for name, box in placed)
for name in free_cells:
    bits = forward.get(name, 0) | backward.get(name, 0)
    if bits in unit_of_bit:
        unit_of[name] = unit_of_bit[bits]

cells = [(unit_of[name], box) for name, box in placed]
counts = Counter(unit for unit, box in cells)
sram_units = sorted(set(unit for unit, box in srams))
small_units = sorted(unit for unit in named_units if unit not in sram_units and counts[unit] < SMALL_UNIT)
units = sorted((unit for unit in named_units if unit not in sram_units and unit not in small_units),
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
blank_style = picture.style(0xFFFFFF)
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
entries.append((style["unnamed"], "unnamed, no single unit  %s" % format(counts["unnamed"], ",")))
entries.append((style["flow"], "flow-added, no single unit  %s" % format(counts["flow"], ",")))

die_width = die.width() * layout.dbu
bottom = picture.legend(entries, text_style, 0.0, -MARGIN, die_width, 4)
notes = ["Unnamed and flow cells take the unit of their nearest registers on both sides,"
         " where that is one unit, at most %d cells away" % SEARCH_STEPS,
         "Drawn from %s at commit %s" % (def_path, os.environ["COMMIT"])]

# A white box under each note hides the marker dot of its text origin, as the
# swatches do in the legend.
for note in notes:
    bottom -= 1.6 * TEXT_HEIGHT
    picture.box(blank_style, pya.Box(picture.um(-TEXT_HEIGHT), picture.um(bottom),
                                     0, picture.um(bottom + TEXT_HEIGHT)))
    picture.text(text_style, " " + note, 0.0, bottom)
area = pya.DBox(-MARGIN, bottom - MARGIN, die_width + MARGIN, die.height() * layout.dbu + MARGIN)
picture.save(os.environ["PNG"], area)

print("picture_units: %d units, %d cells drawn, %d tap, fill and antenna cells hidden"
      % (len(units) + len(sram_units) + len(small_units), len(cells), hidden))
for group in ("unnamed", "flow"):
    print("picture_units: %d of %d %s cells assigned to a unit"
          % (before[group] - counts[group], before[group], group))
