#!/usr/bin/env python3
# ==============================================================================
# break_chain.py : netlist copy with one chain link rewired
# ==============================================================================
"""Writes a copy of a netlist in which the middle flop of one scan chain is
bypassed. The next flop's SCD takes the bypassed flop's SCD net, so the chain
is one flop shorter than the intact netlist says.

Usage: break_chain.py NETLIST CHAIN_LIST CHAIN OUTPUT
"""

import re
import sys


def instance_span(text, name):
    # An escaped name ends at white space; a plain one is written bare
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        written = re.escape(name) + r"\s*\("
    else:
        written = re.escape("\\" + name) + r"\s+\("
    matches = list(re.finditer(r"(?m)^\s*\S+\s+" + written, text))
    if len(matches) != 1:
        raise SystemExit(f"break_chain: FAIL found {len(matches)} instances named {name}")
    start = matches[0].start()
    return start, text.index(";", start) + 1


def scd_of(statement, name):
    found = re.findall(r"\.SCD\(([^()]*)\)", statement)
    if len(found) != 1:
        raise SystemExit(f"break_chain: FAIL no single SCD connection on {name}")
    return found[0]


def main(netlist_path, list_path, chain, output_path):
    chain = int(chain)
    flops = []
    for line in open(list_path):
        if line.startswith("#"):
            continue
        index, position, name = line.split(maxsplit=2)
        if int(index) == chain:
            flops.append((int(position), name.strip()))
    flops = [name for _, name in sorted(flops)]
    if len(flops) < 3:
        raise SystemExit(f"break_chain: FAIL chain {chain} has {len(flops)} flops")

    middle = len(flops) // 2
    bypassed, following = flops[middle], flops[middle + 1]
    text = open(netlist_path).read()

    start, end = instance_span(text, bypassed)
    source = scd_of(text[start:end], bypassed)

    start, end = instance_span(text, following)
    statement = text[start:end]
    old = scd_of(statement, following)
    statement = statement.replace(f".SCD({old})", f".SCD({source})")

    with open(output_path, "w") as out:
        out.write(text[:start] + statement + text[end:])
    print(f"break_chain: chain {chain} bypasses flop {middle} ({bypassed}),"
          f" {following} SCD from {source.strip()} instead of {old.strip()}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit(__doc__.strip().splitlines()[-1])
    main(*sys.argv[1:])
