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
        self.energy = {}
        for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", output):
            arc = block(output, match.start())
            if re.search(r'related_pin\s*:\s*"' + input_pin + '"', arc) and "rise_power" in arc:
                self.energy = {name: table(arc, name) for name in ("rise_power", "fall_power")}
                break
        # A clock gate also spends energy in its latch on every clock edge
        # while it is closed.
        self.input_energy = None
        for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin):
            arc = block(pin, match.start())
            values = re.search(r"values\s*\(\s*\"([^\"]*)\"", arc)
            if values:
                self.input_energy = numbers(values.group(1))
                self.input_slews = numbers(re.search(r"index_1\s*\(\"([^\"]*)\"", arc).group(1))
                break

    def cycle_energy(self, slew, load):
        """Internal energy in pJ of one rising and one falling output edge."""
        return sum(lookup(self.energy[name], slew, load) for name in ("rise_power", "fall_power"))

    def closed_energy(self, slew):
        """Internal energy in pJ of one clock cycle at the input alone."""
        if self.input_energy is None:
            return 0.0
        index, fraction = interpolate(self.input_slews, slew)
        low, high = self.input_energy[index], self.input_energy[index + 1]
        return 2 * (low + (high - low) * fraction)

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
# The wire lengths are those of the largest group at each level of the
# routed tree, and the counts those of the built tree.
TRUNK = [
    ("port driver",    "buf_4",     1,    2,  ("clkbuf_16", "A"),   40),
    ("pin buffer",     "clkbuf_16", 2,    2,  ("clkinv_16", "A"),   520),
    ("central driver", "clkinv_16", 4,    2,  ("clkinv_16", "A"),   1000),
    ("half-band head", "clkinv_16", 8,    2,  ("clkinv_16", "A"),   1100),
    ("band driver",    "clkinv_16", 14,   4,  ("clkinv_16", "A"),   900),
    ("sector driver",  "clkinv_16", 37,   16, ("clkbuf_16", "A"),   1100),
    ("tap",            "clkbuf_16", 241,  14, ("sdlclkp_4", "CLK"), 400),
]
# The two kinds of branch below a tap, each at its largest group. A gate
# copy's output switches only while its gate is open.
BRANCHES = {
    "gated": [
        ("gate copy",   "sdlclkp_4", 2261, 6,  ("sdfxtp_1", "CLK"), 100, True),
    ],
    "free": [
        ("leaf buffer", "clkbuf_8",  457,  12, ("sdfxtp_1", "CLK"), 200, False),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--power-liberty", help="typical-corner Liberty for the power estimate")
    parser.add_argument("--wire-cap", type=float, default=0.15, help="fF per um below the taps")
    parser.add_argument("--trunk-wire-cap", type=float, default=0.21,
                        help="fF per um of double-width trunk, as extracted with the maximum RC")
    parser.add_argument("--wire-res", type=float, default=0.09, help="ohm per um, double-width met4")
    parser.add_argument("--cell-derate", type=float, default=1.134)
    parser.add_argument("--net-derate", type=float, default=1.05)
    parser.add_argument("--input-slew", type=float, default=0.01, help="ns at the port driver's input")
    parser.add_argument("--frequency", type=float, default=80.0, help="MHz")
    parser.add_argument("--voltage", type=float, default=1.8, help="V at the typical corner")
    parser.add_argument("--gated-activity", type=float, default=0.0224,
                        help="gated clock edges per clock edge, flop-weighted mean of the workload")
    args = parser.parse_args()

    def loader(path):
        text = open(path).read()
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
        return text, cell

    text, cell = loader(args.liberty)
    power_text, power_cell = loader(args.power_liberty) if args.power_liberty else (None, None)

    def stage(rising, slew, name, fanout, load_cell, wire, cap_per_um):
        load_pin = pin_capacitance(text, PREFIX + load_cell[0], load_cell[1])
        wire_cap = wire * cap_per_um * 1e-3
        load = fanout * load_pin + wire_cap
        rising, delay, out_slew = cell(name).stage(rising, slew, load)
        # Elmore delay of a line with its loads lumped at the far end
        wire_delay = args.wire_res * wire * (wire_cap / 2 + fanout * load_pin) * 1e-3
        out_slew = (out_slew ** 2 + (2.2 * wire_delay) ** 2) ** 0.5
        return rising, load, delay * args.cell_derate + wire_delay * args.net_derate, out_slew

    def power(name, count, load, slew, gated):
        """Estimated mW of a level at the typical corner, with the slow corner's slew."""
        if power_cell is None:
            return None
        unit = power_cell(name)
        activity = args.gated_activity if gated else 1.0
        switching = load * args.voltage ** 2
        energy = activity * (unit.cycle_energy(slew, load) + switching)
        if "lclkp" in name:
            energy += (1 - activity) * unit.closed_energy(slew)
        return count * energy * args.frequency * 1e-3

    rows = []
    rising, slew, total = True, args.input_slew, 0.0
    for name, cell_name, count, fanout, load_cell, wire in TRUNK:
        slew_in = slew
        rising, load, delay, slew = stage(rising, slew, cell_name, fanout, load_cell, wire,
                                          args.trunk_wire_cap)
        total += delay
        mw = power(cell_name, count, load, slew_in, False) if name != "port driver" else None
        rows.append((name, cell_name, count, fanout, wire, load, slew_in, delay, total, mw))
    if not rising:
        sys.exit("clock_budget: the tap level sees an inverted clock")
    for branch in BRANCHES.values():
        branch_rising, branch_slew, branch_total = rising, slew, total
        for name, cell_name, count, fanout, load_cell, wire, gated in branch:
            slew_in = branch_slew
            branch_rising, load, delay, branch_slew = stage(branch_rising, branch_slew, cell_name,
                                                            fanout, load_cell, wire, args.wire_cap)
            branch_total += delay
            rows.append((name, cell_name, count, fanout, wire, load, slew_in, delay, branch_total,
                         power(cell_name, count, load, slew_in, gated)))

    header = ["Level", "Cell", "Count", "Fanout", "Wire um", "Load pF", "Slew in ns", "Stage ns",
              "Sum ns", "Power mW"]
    lines = []
    estimate = 0.0
    for name, cell_name, count, fanout, wire, load, slew_in, delay, cumulative, mw in rows:
        estimate += mw or 0.0
        lines.append([name[0].upper() + name[1:], f"``{cell_name}``", str(count), str(fanout), str(wire),
                      f"{load:.3f}", f"{slew_in:.3f}", f"{delay:.3f}", f"{cumulative:.3f}",
                      f"{mw:.2f}" if mw is not None else ""])
    widths = [max(len(row[column]) for row in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def text(row):
        return "  ".join(value.ljust(width) if column < 2 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()
    print("\n".join([rule, text(header), rule] + [text(row) for row in lines] + [rule]))
    if power_cell is not None:
        print(f"clk_core tree estimate: {estimate:.1f} mW")


if __name__ == "__main__":
    main()
