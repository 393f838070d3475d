"""Layout read back"""

import sys

import klayout.db as db

DESIGN = "pfe"
WIDTH = 348.354
HEIGHT = 274.320

gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [DESIGN]:
    print(f"handoff: FAIL {gds} has top cells {tops}, not {DESIGN} alone")
    sys.exit(1)

# Compare the bounding box with the die
box = layout.top_cell().dbbox()
if abs(box.left) > 0.0005 or abs(box.bottom) > 0.0005 \
        or abs(box.width() - WIDTH) > 0.0005 or abs(box.height() - HEIGHT) > 0.0005:
    print(f"handoff: FAIL {gds} spans {box}, the die is 0,0 to {WIDTH},{HEIGHT}")
    sys.exit(1)
print(f"handoff: {gds} has top cell {DESIGN}, {box.width():.3f} by {box.height():.3f} um")
