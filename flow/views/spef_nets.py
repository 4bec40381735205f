#!/usr/bin/env python3
# ==============================================================================
# spef_nets.py : two SPEF files compared net by net
# ==============================================================================

import argparse
import statistics


def read_spef(path):
    """Each net's total, coupling capacitance (fF) and summed resistance (ohm)."""
    names = {}
    nets = {}
    scale = 1000.0
    ohms = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif key == "*R_UNIT":
                ohms = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif key.startswith("*") and key[1:].isdigit() and len(words) == 2 and net is None:
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]) * scale, 0.0, 0.0]
                section = None
            elif key in ("*CONN", "*CAP", "*RES", "*END"):
                section = key
            elif section == "*CAP" and len(words) == 4:
                nets[net][1] += float(words[3]) * scale
            elif section == "*RES" and len(words) >= 4:
                nets[net][2] += float(words[3]) * ohms
    return nets


def rule_nets(path):
    """Nets of a DEF that carry a non-default routing rule."""
    found = set()
    name = None
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                words = line.split()
                if len(words) > 1 and words[0] == "-":
                    name = words[1].replace("\\", "")
                if "NONDEFAULTRULE" in words:
                    found.add(name)
    return found


def change(new, old):
    return 100.0 * (new / old - 1.0) if old > 0 else float("nan")


parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("signoff")
parser.add_argument("nets", nargs="*")
parser.add_argument("--def", dest="def_file", help="final DEF, whose non-default rule nets form a class")
args = parser.parse_intermixed_args()

views = read_spef(args.views)
signoff = read_spef(args.signoff)
common = [name for name in signoff if name in views]
print("nets: %d in both, %d in the views' file only, %d in the sign-off's only"
      % (len(common), len(set(views) - set(signoff)), len(set(signoff) - set(views))))

# Classes by the sign-off's capacitance
trunks = rule_nets(args.def_file) if args.def_file else set()
classes = [("wide rule", lambda name: name in trunks)]
for low, high in ((0, 2), (2, 5), (5, 20), (20, 50), (50, 1e9)):
    label = "%g to %g fF" % (low, high) if high < 1e9 else "over %g fF" % low
    classes.append((label, lambda name, low=low, high=high:
                    name not in trunks and low <= signoff[name][0] < high))

print("\n%-16s %7s %12s %12s %12s %18s" % ("class", "nets", "C median", "C sum", "R median", "coupling share"))
for label, member in classes:
    chosen = [name for name in common if member(name)]
    if not chosen:
        continue
    capacitance = statistics.median(change(views[n][0], signoff[n][0]) for n in chosen if signoff[n][0] > 0)
    total = change(sum(views[n][0] for n in chosen), sum(signoff[n][0] for n in chosen))
    resistance = statistics.median(change(views[n][2], signoff[n][2]) for n in chosen if signoff[n][2] > 0)
    share_views = sum(views[n][1] for n in chosen) / sum(views[n][0] for n in chosen)
    share_signoff = sum(signoff[n][1] for n in chosen) / sum(signoff[n][0] for n in chosen)
    print("%-16s %7d %+11.1f%% %+11.1f%% %+11.1f%% %8.2f / %.2f"
          % (label, len(chosen), capacitance, total, resistance, share_views, share_signoff))

# Named nets
if args.nets:
    print("\nEach pair is the views' file, then the sign-off's.")
    print("%-34s %17s %17s %17s" % ("net", "C fF", "coupling fF", "R ohm"))
for name in args.nets:
    if name not in views or name not in signoff:
        print("%-34s missing" % name)
        continue
    new, old = views[name], signoff[name]
    print("%-34s %8.2f %8.2f %8.2f %8.2f %8.1f %8.1f  C %+6.1f%%  R %+6.1f%%"
          % (name, new[0], old[0], new[1], old[1], new[2], old[2], change(new[0], old[0]), change(new[2], old[2])))
