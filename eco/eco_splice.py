#!/usr/bin/env python3
# ==============================================================================
# eco_splice.py : routed changed nets spliced into the start DEF
# ==============================================================================
"""Replace the entries of the named nets in the start DEF's NETS section by
their routed entries from the scratch DEF. Every other line of the start DEF
is kept as it is."""

import re
import sys


def find_section(lines, name):
    start = next((n for n, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((n for n, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None:
        sys.exit(f"eco_splice: FAIL no {name} section")
    return start, end


def net_entries(lines, start, end):
    entries = {}
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            entries[current] = []
        if current is not None:
            entries[current].append(line)
    return entries


def main():
    start_def, routed_def, names_file, output = sys.argv[1:5]
    start_lines = open(start_def).read().split("\n")
    routed_lines = open(routed_def).read().split("\n")
    wanted = [name.replace("\\", "") for name in open(names_file).read().split() if name]

    # The vias that the router used must be those of the start DEF.
    start_vias = start_lines[slice(*find_section(start_lines, "VIAS"))]
    routed_vias = routed_lines[slice(*find_section(routed_lines, "VIAS"))]
    if start_vias != routed_vias:
        sys.exit("eco_splice: FAIL the scratch DEF defines other vias")

    nets_start, nets_end = find_section(start_lines, "NETS")
    routed = net_entries(routed_lines, *find_section(routed_lines, "NETS"))
    for name in wanted:
        if name not in routed or not any("ROUTED" in line for line in routed[name]):
            sys.exit(f"eco_splice: FAIL {name} has no wiring in {routed_def}")

    out = start_lines[:nets_start + 1]
    current = None
    replaced = set()
    for line in start_lines[nets_start + 1:nets_end]:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            if current in wanted:
                out += routed[current]
                replaced.add(current)
        if current not in wanted:
            out.append(line)
    out += start_lines[nets_end:]

    missing = set(wanted) - replaced
    if missing:
        sys.exit(f"eco_splice: FAIL nets not in {start_def}: {' '.join(sorted(missing))}")
    open(output, "w").write("\n".join(out))
    print(f"eco_splice: {len(replaced)} nets spliced into {output}")


if __name__ == "__main__":
    main()
