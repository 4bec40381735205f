# ==============================================================================
# spare_cells.py : list of the spare cells from a DEF
# ==============================================================================

import re
import sys

HEADER = "# Spare cells of mle, written by flow/views/spare_cells.py from the layout's DEF"


def spare_cells(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"no COMPONENTS section in {path}")
    cells = []
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(spare_\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not place:
            raise SystemExit(f"spare cell {name} is not placed in {path}")
        x, y, orientation = place.groups()
        cells.append((name, master, int(x) / units, int(y) / units, orientation))
    return cells


def used_spares(path):
    names = set()
    for line in open(path):
        fields = line.split()
        if fields and not fields[0].startswith("#") and fields[0].startswith("spare_"):
            names.add(fields[0])
    if not names:
        raise SystemExit(f"no spare cell in {path}")
    return names


def cluster_key(cell):
    number = re.match(r"spare_c(\d+)_", cell[0])
    return (int(number.group(1)) if number else -1, cell[0])


# ------------------------------------------------------------------------------
# Listing
# ------------------------------------------------------------------------------
if len(sys.argv) not in (3, 4):
    raise SystemExit("usage: spare_cells.py DEF LISTING [USED]")
cells = sorted(spare_cells(sys.argv[1]), key=cluster_key)
if not cells:
    raise SystemExit(f"no spare cell in {sys.argv[1]}")

used = used_spares(sys.argv[3]) if len(sys.argv) == 4 else set()
missing = used - set(cell[0] for cell in cells)
if missing:
    raise SystemExit(f"used spare cells not in {sys.argv[1]}: {' '.join(sorted(missing))}")

with open(sys.argv[2], "w") as listing:
    listing.write(HEADER + "\n")
    listing.write(f"# {'name':<24} {'master':<32} {'x um':>10} {'y um':>10}  {'orientation':<11}  used\n")
    for name, master, x, y, orientation in cells:
        mark = "yes" if name in used else "no"
        listing.write(f"{name:<26} {master:<32} {x:10.3f} {y:10.3f}  {orientation:<11}  {mark}\n")
print(f"spare_cells: {len(cells)} cells in {len(set(cluster_key(cell)[0] for cell in cells))} clusters, "
      f"{len(used)} used")
