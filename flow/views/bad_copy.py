# ==============================================================================
# bad_copy.py : spoiled copies of the views for the checks
# ==============================================================================

import re
import sys


def shift_numbers(text, delta):
    return re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + delta:.5f}", text)


# Adds a delay to every value of one timing group of one pin.
def alter_arc(lib_path, pin, timing_type, delta, out_path):
    text = open(lib_path).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"no pin {pin} in {lib_path}")
    group = re.compile(r"timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : " + timing_type + r";(.*?)\n      \}\n",
                       re.S)
    found = group.search(text, start)
    next_pin = text.find("pin(", start + 1)
    if not found or (next_pin > 0 and found.start() > next_pin):
        raise SystemExit(f"pin {pin} has no {timing_type} group")
    body = re.sub(r'values\("([^;]*)"\);', lambda table: "values(" + shift_numbers(table.group(0)[7:-2], delta) + ");",
                  found.group(1))
    open(out_path, "w").write(text[:found.start(1)] + body + text[found.end(1):])


# Moves one signal pin along x.
def move_pin(lef_path, pin, delta, out_path):
    text = open(lef_path).read()
    found = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not found:
        raise SystemExit(f"no pin {pin} in {lef_path}")

    def shift(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        return f"RECT  {x0 + delta:g} {y0:g} {x1 + delta:g} {y1:g} ;"

    body = re.sub(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", shift, found.group(0))
    open(out_path, "w").write(text[:found.start()] + body + text[found.end():])


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "arc":
        alter_arc(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), sys.argv[6])
    elif len(sys.argv) == 6 and sys.argv[1] == "pin":
        move_pin(sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5])
    else:
        raise SystemExit("usage: bad_copy.py arc LIB PIN TYPE DELTA OUT | bad_copy.py pin LEF PIN DELTA OUT")
