#!/usr/bin/env python3
# ==============================================================================
# clock_budget.py : clk_core stage budget from the kit's Liberty
# ==============================================================================

import argparse
import bisect
import re
import sys

PREFIX = "sky130_fd_sc_hd__"


# ------------------------------------------------------------------------------
# Liberty tables
# ------------------------------------------------------------------------------
def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text)]


def table(text, name):
    match = re.search(name + r"\s*\(\s*\"?[\w]*\"?\s*\)\s*\{", text)
    if not match:
        raise KeyError(name)
    body = block(text, match.start())
    slews = numbers(re.search(r"index_1\s*\(\"([^\"]*)\"", body).group(1))
    loads = numbers(re.search(r"index_2\s*\(\"([^\"]*)\"", body).group(1))
    rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    values = numbers(rows)
    grid = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
    return slews, loads, grid


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return index - 1, (value - low) / (high - low)


def lookup(entry, slew, load):
    slews, loads, grid = entry
    row, row_frac = interpolate(slews, slew)
    col, col_frac = interpolate(loads, load)
    top = grid[row][col] + (grid[row][col + 1] - grid[row][col]) * col_frac
    bottom = grid[row + 1][col] + (grid[row + 1][col + 1] - grid[row + 1][col]) * col_frac
    return top + (bottom - top) * row_frac


class Cell:
    def __init__(self, text, name, input_pin, output_pin):
        match = re.search(r'cell\s*\(\s*"' + re.escape(name) + r'"\s*\)\s*\{', text)
        if not match:
            raise KeyError(name)
        body = block(text, match.start())
        pin = block(body, re.search(r'pin\s*\(\s*"' + input_pin + r'"\s*\)', body).start())
        self.capacitance = float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin).group(1))
        self.inverting = False
        output = block(body, re.search(r'pin\s*\(\s*"' + output_pin + r'"\s*\)', body).start())
        for match in re.finditer(r"timing\s*\(\s*\)\s*\{", output):
            arc = block(output, match.start())
            if re.search(r'related_pin\s*:\s*"' + input_pin + '"', arc):
                self.inverting = "negative_unate" in arc
                self.tables = {name: table(arc, name) for name in
                               ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
                break
        else:
            raise KeyError(name + " has no arc from " + input_pin)

    def stage(self, rising_in, slew, load):
        rising_out = rising_in != self.inverting
        edge = "rise" if rising_out else "fall"
        delay = lookup(self.tables["cell_" + edge], slew, load)
        out_slew = lookup(self.tables[edge + "_transition"], slew, load)
        return rising_out, delay, out_slew


def pin_capacitance(text, cell, pin):
    match = re.search(r'cell\s*\(\s*"' + re.escape(cell) + r'"\s*\)\s*\{', text)
    body = block(text, match.start())
    pin_text = block(body, re.search(r'pin\s*\(\s*"?' + pin + r'"?\s*\)', body).start())
    return float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin_text).group(1))


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# Each level: name, cell, count, fanout, load cell and pin, wire length in um.
# The wire lengths are those of the tree's structure on the fixed outline.
LEVELS = [
    ("port driver",    "buf_4",     1,   1,  ("clkbuf_16", "A"),   40),
    ("pin buffer",     "clkbuf_16", 1,   2,  ("clkinv_16", "A"),   380),
    ("central driver", "clkinv_16", 2,   7,  ("clkinv_16", "A"),   200),
    ("half-band head", "clkinv_16", 9,   2,  ("clkinv_16", "A"),   1500),
    ("band driver",    "clkinv_16", 17,  4,  ("clkinv_16", "A"),   1000),
    ("sector driver",  "clkinv_16", 58,  12, ("clkbuf_16", "A"),   700),
    ("tap",            "clkbuf_16", 537, 14, ("sdlclkp_4", "CLK"), 400),
]
LAST_LEVELS = [
    ("gate copy",      "sdlclkp_4", 6,   ("sdfxtp_1", "CLK"), 100),
    ("leaf buffer",    "clkbuf_8",  12,  ("sdfxtp_1", "CLK"), 200),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--wire-cap", type=float, default=0.15, help="fF per um")
    parser.add_argument("--wire-res", type=float, default=0.09, help="ohm per um, double-width met4")
    parser.add_argument("--cell-derate", type=float, default=1.134)
    parser.add_argument("--net-derate", type=float, default=1.05)
    parser.add_argument("--input-slew", type=float, default=0.01, help="ns at the port driver's input")
    args = parser.parse_args()

    text = open(args.liberty).read()
    cells = {}

    def cell(name):
        if name not in cells:
            if "lclkp" in name:
                pins = ("CLK", "GCLK")
            elif "inv" in name:
                pins = ("A", "Y")
            else:
                pins = ("A", "X")
            cells[name] = Cell(text, PREFIX + name, *pins)
        return cells[name]

    def stage(rising, slew, name, fanout, load_cell, wire):
        load_pin = pin_capacitance(text, PREFIX + load_cell[0], load_cell[1])
        wire_cap = wire * args.wire_cap * 1e-3
        load = fanout * load_pin + wire_cap
        rising, delay, out_slew = cell(name).stage(rising, slew, load)
        # Elmore delay of a line with its loads lumped at the far end
        wire_delay = args.wire_res * wire * (wire_cap / 2 + fanout * load_pin) * 1e-3
        out_slew = (out_slew ** 2 + (2.2 * wire_delay) ** 2) ** 0.5
        return rising, load, delay * args.cell_derate + wire_delay * args.net_derate, out_slew

    print(f"{'Level':16} {'Cell':10} {'Count':>5} {'Fanout':>6} {'Wire um':>7} {'Load pF':>7} "
          f"{'Slew in ns':>10} {'Stage ns':>8} {'Sum ns':>7}")
    rising, slew, total = True, args.input_slew, 0.0
    rows = []
    for name, cell_name, count, fanout, load_cell, wire in LEVELS:
        slew_in = slew
        rising, load, delay, slew = stage(rising, slew, cell_name, fanout, load_cell, wire)
        total += delay
        rows.append((name, cell_name, count, fanout, wire, load, slew_in, delay, total))
    if not rising:
        sys.exit("clock_budget: the taps see an inverted clock")
    for name, cell_name, fanout, load_cell, wire in LAST_LEVELS:
        _, load, delay, _ = stage(rising, slew, cell_name, fanout, load_cell, wire)
        rows.append((name, cell_name, "", fanout, wire, load, slew, delay, total + delay))
    for name, cell_name, count, fanout, wire, load, slew_in, delay, cumulative in rows:
        print(f"{name:16} {cell_name:10} {count!s:>5} {fanout:>6} {wire:>7} {load:7.3f} "
              f"{slew_in:10.3f} {delay:8.3f} {cumulative:7.3f}")


if __name__ == "__main__":
    main()
