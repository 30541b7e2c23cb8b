#!/usr/bin/env python3
"""Writes the antenna check's test layouts (generated at test time, never committed).

Each holds one n-channel gate (GatPoly over Activ, 0.13 x 0.5 um) whose poly contact
climbs Metal1 to Metal3 onto a Metal3 plate, and a diode (1 um2 of contacted n-Activ)
30 um away.

  bad.gds   the diode joins the gate only through a Metal4 strip, so the 100 um2 plate
            charges the gate alone while Metal3 is made: a ratio of about 1,540.
  good.gds  the same, with a Metal1 strip joining the diode from the start, and a second
            gate without a diode under a 13.3 um2 plate, whose ratio of about 209 lies
            between the deck's 200 and the allowed 220.

    make_cases.py OUT_DIR
"""
import os
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
          "Via3": (49, 0), "Metal4": (50, 0)}


def box(cell, layout, name, x1, y1, x2, y2, dx=0.0):
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(db.DBox(x1 + dx, y1, x2 + dx, y2))


def gate(cell, layout, dx, plate):
    """A gate at x = dx + 0.5 with its contact stack and a Metal3 plate of the given size."""
    box(cell, layout, "Activ", 0.0, 0.0, 1.0, 0.5, dx)
    box(cell, layout, "GatPoly", 0.435, -0.2, 0.565, 0.8, dx)
    box(cell, layout, "GatPoly", 0.3, 0.8, 0.7, 1.2, dx)
    for name in ("Cont", "Via1", "Via2"):
        box(cell, layout, name, 0.42, 0.92, 0.58, 1.08, dx)
    box(cell, layout, "Metal1", 0.3, 0.85, 0.7, 1.15, dx)
    box(cell, layout, "Metal2", 0.3, 0.8, 0.7, 1.2, dx)
    box(cell, layout, "Metal3", 0.3, 0.8, 0.3 + plate[0], 0.8 + plate[1], dx)


def diode(cell, layout, x, joins_on_metal1):
    box(cell, layout, "Activ", x, 0.0, x + 1.0, 1.0)
    for name in ("Cont", "Via1", "Via2", "Via3"):
        box(cell, layout, name, x + 0.42, 0.42, x + 0.58, 0.58)
    box(cell, layout, "Metal1", x + 0.2, 0.2, x + 0.8, 0.8)
    box(cell, layout, "Metal2", x + 0.2, 0.2, x + 0.8, 0.8)
    box(cell, layout, "Metal3", x + 0.2, 0.2, x + 0.8, 0.8)
    # Metal4 joins the diode to the gate's plate through a Via3 at the gate's stack.
    box(cell, layout, "Via3", 0.42, 0.92, 0.58, 1.08)
    box(cell, layout, "Metal4", 0.3, 0.2, x + 0.8, 1.15)
    if joins_on_metal1:
        box(cell, layout, "Metal1", 0.3, 0.85, x + 0.8, 1.15)
        box(cell, layout, "Metal1", x + 0.2, 0.2, x + 0.8, 1.15)


def write(path, joins_on_metal1):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    gate(cell, layout, 0.0, (20.0, 5.0))
    diode(cell, layout, 30.0, joins_on_metal1)
    if joins_on_metal1:
        gate(cell, layout, 60.0, (13.3, 1.0))
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "bad.gds"), joins_on_metal1=False)
    write(os.path.join(out, "good.gds"), joins_on_metal1=True)
    print(f"wrote {out}/bad.gds and {out}/good.gds")


if __name__ == "__main__":
    main()
