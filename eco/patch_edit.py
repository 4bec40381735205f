#!/usr/bin/env python3
# ==============================================================================
# patch_edit.py : database edits that join the gate patch
# ==============================================================================
"""Writes the layout tool's edit list for the gate patch.

Usage: patch_edit.py PATCH_NETLIST START_NETLIST EDIT_TCL

Every patch port bit is tied to one register of the start netlist: an input
either taps the register's output net (Q) or takes over the net that now
drives its D pin (D), and an output drives that D pin from then on.
"""

import re
import sys

# ------------------------------------------------------------------------------
# Port map
# ------------------------------------------------------------------------------
# port, width, register (with {i} for the bit), pin
BUSES = [
    ("mode",            2,  "u_rtx.mode[{i}]",            "Q"),
    ("c_valid",         1,  "u_rtx.c_valid",              "Q"),
    ("c_poison",        1,  "u_rtx.c_poison",             "Q"),
    ("c_index",         8,  "u_rtx.c_index[{i}]",         "Q"),
    ("cand_valid",      1,  "u_rtx.cand_valid",           "Q"),
    ("swp_addr",        8,  "u_rtx.swp_addr[{i}]",        "Q"),
    ("a_poison",        1,  "u_rtx.a_poison",             "Q"),
    ("b_poison",        1,  "u_rtx.b_poison",             "Q"),
    ("b_index",         8,  "u_rtx.b_index[{i}]",         "Q"),
    ("pass_count",      9,  "u_rtx.pass_count[{i}]",      "Q"),
    ("wb_valid",        1,  "u_ctx.wb_valid",             "Q"),
    ("wb_index",        8,  "u_ctx.wb_index[{i}]",        "Q"),
    ("sw_hit",          1,  "u_ctx.sw_hit",               "Q"),
    ("sw_entry",        5,  "u_ctx.sw_entry[{i}]",        "Q"),
    ("hot_open",        8,  "u_ctx.g_line[{i}].ack_q[0]", "Q"),
    ("hot_waiting",     8,  "u_ctx.g_line[{i}].ack_q[1]", "Q"),
    ("hot_gap",         8,  "u_ctx.g_line[{i}].ack_q[2]", "Q"),
    ("retry_limit",     4,  "u_regs.retry_limit[{i}]",    "Q"),
    ("store_ack",       2,  "u_ack.p1_capture[{i}]",      "Q"),
    ("eng_state",       2,  "u_rtx.eng_state[{i}]",       "Q"),
    ("act_kind",        4,  "u_rtx.act_kind[{i}]",        "Q"),
    ("line_entry",      5,  "u_rtx.line_entry[{i}]",      "Q"),
    ("act_index",       8,  "u_rtx.act_index[{i}]",       "Q"),
    ("job_valid",       1,  "u_rtx.job_valid",            "Q"),
    ("job_index",       8,  "u_rtx.job_index[{i}]",       "Q"),
    ("restart_pending", 1,  "u_rtx.restart_pending",      "Q"),
    ("link_stable",     1,  "u_rtx.u_link_sync.stable[0]", "Q"),
    ("link_up_seen",    1,  "u_rtx.link_up_seen",         "Q"),
    ("link_cut",        1,  "u_rtx.link_cut",             "Q"),
]

# Registers that the ECO adds: register, flop instance as synthesis names it,
# master, and the start register beside which it goes, whose clock, reset and
# scan enable it shares and behind which it joins the scan chain
NEW_REGISTERS = [
    ("u_rtx.link_cut", "u_rtx.link_cut$_DFFE_PP0P_", "sky130_fd_sc_hd__sdfrtp_1", "u_rtx.link_up_seen"),
]

# Registers whose next state the patch decides
DECIDED = [
    ("link_cut",          1, "u_rtx.link_cut"),
    ("cand_valid",        1, "u_rtx.cand_valid"),
    ("cand_index",        8, "u_rtx.cand_index[{i}]"),
    ("cand_kind",         4, "u_rtx.cand_kind[{i}]"),
    ("sweep_pointer",     8, "u_rtx.sweep_pointer[{i}]"),
    ("swp_en",            1, "u_rtx.swp_en"),
    ("swp_addr",          8, "u_rtx.swp_addr[{i}]"),
    ("a_valid",           1, "u_rtx.a_valid"),
    ("a_poison",          1, "u_rtx.a_poison"),
    ("b_valid",           1, "u_rtx.b_valid"),
    ("b_poison",          1, "u_rtx.b_poison"),
    ("b_index",           8, "u_rtx.b_index[{i}]"),
    ("c_valid",           1, "u_rtx.c_valid"),
    ("c_poison",          1, "u_rtx.c_poison"),
    ("c_index",           8, "u_rtx.c_index[{i}]"),
    ("pass_count",        9, "u_rtx.pass_count[{i}]"),
    ("mode",              2, "u_rtx.mode[{i}]"),
    ("restart_pass_done", 1, "u_rtx.restart_pass_done"),
    ("act_write",         1, "u_rtx.act_write"),
    ("gap",               1, "u_rtx.line_new_ack_word[2]"),
]


def port_bits():
    """Yields (port bit, register, pin, role) for every port bit."""
    def bits(name, width):
        if width == 1:
            return [(name, 0)]
        return [(f"{name}[{i}]", i) for i in range(width)]

    for port, width, register, pin in BUSES:
        for bit, i in bits(port, width):
            yield bit, register.format(i=i), pin, "tap"
    added = {register for register, _, _, _ in NEW_REGISTERS}
    for port, width, register in DECIDED:
        if register not in added:
            for bit, i in bits("d_" + port, width):
                yield bit, register.format(i=i), "D", "old"
        for bit, i in bits("n_" + port, width):
            yield bit, register.format(i=i), "D", "new"

    # hot_round[4e + k] is bit 15 + k of hot line e's acknowledgement word
    for e in range(8):
        for k in range(4):
            yield f"hot_round[{4 * e + k}]", f"u_ctx.g_line[{e}].ack_q[{15 + k}]", "Q", "tap"


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
def register_instances(path):
    """Maps each register name to its flop instance in the start netlist."""
    found = {}
    pattern = re.compile(r"^\s*sky130_fd_sc_hd__s?df\w+\s+\\?(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and "$" in match.group(1):
                name = match.group(1)
                register = name.split("$")[0]
                if register in found:
                    sys.exit(f"patch_edit: register {register} has two flops")
                found[register] = name
    return found


def patch_cells(path):
    """Returns the patch's cells as (master, name, {pin: net})."""
    text = open(path).read()
    cells = []
    for master, name, body in re.findall(r"(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", body))
        cells.append((master, name, {pin: net.strip() for pin, net in pins.items()}))
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("patch_edit: the patch netlist holds assign statements")
    return cells


# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------
def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    patch_path, start_path, edit_path = sys.argv[1:]
    registers = register_instances(start_path)
    cells = patch_cells(patch_path)
    for register, inst, _, reference in NEW_REGISTERS:
        if register in registers:
            sys.exit(f"patch_edit: register {register} is already in the start netlist")
        if reference not in registers:
            sys.exit(f"patch_edit: reference register {reference} is not in the start netlist")
        registers[register] = inst

    ports = {}
    for bit, register, pin, role in port_bits():
        if register not in registers:
            sys.exit(f"patch_edit: register {register} is not in the start netlist")
        ports[bit] = (registers[register], pin, role)

    used = {net for _, _, pins in cells for net in pins.values()}
    missing = sorted(bit for bit in ports if bit not in used)
    if missing:
        sys.exit(f"patch_edit: patch ports without a cell: {' '.join(missing)}")
    for net in sorted(used):
        if re.match(r"1'b[01]", net):
            sys.exit(f"patch_edit: the patch ties a pin to {net}")

    lines = ["# generated by eco/patch_edit.py from the gate patch; do not edit", ""]
    lines.append("# Registers that the ECO adds")
    for register, inst, master, reference in NEW_REGISTERS:
        lines.append(f"eco_flop {{{inst}}} {master} {{{registers[reference]}}}")
    lines.append("")
    lines.append("# Nets of the start netlist that the patch reads")
    for bit, (inst, pin, role) in sorted(ports.items()):
        if role in ("tap", "old"):
            lines.append(f"eco_port {{{bit}}} {{{inst}}} {pin}")
    lines.append("")
    lines.append("# Cells of the patch")
    for master, name, _ in cells:
        lines.append(f"eco_cell {master} {{{name}}}")
    lines.append("")
    lines.append("# Connections")
    for _, name, pins in cells:
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
    lines.append("")
    lines.append("# D pins that the patch drives")
    for bit, (inst, pin, role) in sorted(ports.items()):
        if role == "new":
            lines.append(f"eco_drive {{{bit}}} {{{inst}}}")
    with open(edit_path, "w") as edit:
        edit.write("\n".join(lines) + "\n")
    print(f"patch_edit: {len(cells)} cells, {len(ports)} port bits, "
          f"{sum(1 for p in ports.values() if p[2] == 'new')} D pins driven")


if __name__ == "__main__":
    main()
