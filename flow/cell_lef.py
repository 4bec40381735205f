#!/usr/bin/env python3
# ==============================================================================
# cell_lef.py : run-time cell LEF with the hidden SET_B contacts
# ==============================================================================
# The layout of the sdfstp cells holds a contact under the first SET_B port
# that their LEF leaves out. The router may then set its own contact beside
# it, and the two merge into one that breaks the maximum contact length
# (ct.1_b), so the run-time copy declares it.

import re
import sys

CELLS = ("sky130_fd_sc_hd__sdfstp_1", "sky130_fd_sc_hd__sdfstp_2", "sky130_fd_sc_hd__sdfstp_4")
PORT = "        RECT 6.640000 1.445000 7.065000 1.765000 ;\n"
CONTACT = "      LAYER mcon ;\n        RECT 6.640000 1.445000 6.810000 1.615000 ;\n"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

for cell in CELLS:
    macro = re.search(r"^MACRO %s\n.*?^END %s\n" % (cell, cell), text, re.S | re.M)
    if macro is None:
        sys.exit("cell_lef: no macro %s" % cell)
    body = macro.group(0)
    pin = re.search(r"  PIN SET_B\n.*?  END SET_B\n", body, re.S)
    if pin is None or pin.group(0).count(PORT) != 1:
        sys.exit("cell_lef: SET_B of %s is not as expected" % cell)
    fixed_pin = pin.group(0).replace(PORT, PORT + CONTACT)
    text = text.replace(body, body.replace(pin.group(0), fixed_pin))

open(target, "w").write(text)
