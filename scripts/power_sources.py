#!/usr/bin/env python3
"""Power feed points of the sign-off configuration.

Usage: scripts/power_sources.py DEF

The chip is taken as flip-chip with a bump array of 50 um pitch, centred on
the block, in which VDD and VSS alternate along rows and columns. Each bump
lands on a 16 um pad and feeds every M9 strap of its net that lies wholly
under the pad, at five points along the strap. The straps are read from the
DEF's special nets, and the lines printed go into the [power] table of
signoff/pfe.toml.
"""
import re
import sys

PITCH = 50.0
PAD = 16.0
POINTS = (-8.0, -4.0, 0.0, 4.0, 8.0)

# Read the die and the M9 straps of each net
def read_def(path):
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r" M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if match and net in straps:
                    width = int(match.group(1)) / units
                    x = int(match.group(2)) / units
                    if match.group(4) not in ("*", match.group(2)):
                        sys.exit(f"power sources: M9 strap at x {x} is not upright")
                    straps[net].append((x, width))
    if die is None or not straps["VDD"] or not straps["VSS"]:
        sys.exit(f"power sources: no die area or no M9 straps of both nets in {path}")
    return die, straps

# Place the bumps and the points on the straps under each pad
def sources(die, straps):
    columns = int((die[2] - die[0] - PAD) / PITCH) + 1
    rows = int((die[3] - die[1] - PAD) / PITCH) + 1
    first_x = (die[0] + die[2]) / 2 - (columns - 1) * PITCH / 2
    first_y = (die[1] + die[3]) / 2 - (rows - 1) * PITCH / 2
    points = {"VDD": [], "VSS": []}
    for row in range(rows):
        y = first_y + row * PITCH
        for column in range(columns):
            x = first_x + column * PITCH
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            for strap_x, width in sorted(straps[net]):
                if x - PAD / 2 <= strap_x - width / 2 and strap_x + width / 2 <= x + PAD / 2:
                    points[net].append([(strap_x, y + offset) for offset in POINTS])
    return points

def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scripts/power_sources.py DEF")
    die, straps = read_def(sys.argv[1])
    points = sources(die, straps)
    print("# Feed points written by scripts/power_sources.py from the floorplan's M9 straps")
    for net in ("VDD", "VSS"):
        if not points[net]:
            sys.exit(f"power sources: no {net} strap lies under a pad")
        print(f"sources.{net} = [")
        for strap in points[net]:
            print("    " + ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in strap) + ",")
        print("]")
    count = {net: 5 * len(points[net]) for net in points}
    print(f"power sources: {count['VDD']} VDD and {count['VSS']} VSS points", file=sys.stderr)

main()
