# ----------------------------------------------------------------
# make_case.py    Gate on a long Metal3 wire, without and with diode
# ----------------------------------------------------------------

import sys

import klayout.db as db

# Layers of the kit's DRC decks
ACTIV       = (1, 0)
GATPOLY     = (5, 0)
CONT        = (6, 0)
METAL1      = (8, 0)
VIA1        = (19, 0)
METAL2      = (10, 0)
VIA2        = (29, 0)
METAL3      = (30, 0)
RECOG_DIODE = (99, 31)

# A 1.0 x 0.5 um gate under 250 um2 of Metal3 has a ratio of 500
WIRE_WIDTH  = 0.5
WIRE_LENGTH = 500.0
PITCH       = 10.0

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
layers = {pair: layout.layer(*pair) for pair in
          (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3, RECOG_DIODE)}


def box(pair, x, left, bottom, right, top_edge):
    top.shapes(layers[pair]).insert(db.DBox(x + left, bottom, x + right, top_edge))


def transistor(x):
    # NMOS with contacted source and drain
    box(ACTIV, x, 0.0, 0.0, 1.6, 1.0)
    box(GATPOLY, x, 0.55, -0.3, 1.05, 2.2)
    for left in (0.18, 1.26):
        box(CONT, x, left, 0.42, left + 0.16, 0.58)
        box(METAL1, x, left - 0.07, 0.35, left + 0.23, 0.65)

    # Gate contact up to Metal3
    box(CONT, x, 0.72, 1.82, 0.88, 1.98)
    box(METAL1, x, 0.6, 1.7, 1.0, 2.1)
    box(VIA1, x, 0.705, 1.805, 0.895, 1.995)
    box(METAL2, x, 0.6, 1.7, 1.0, 2.1)
    box(VIA2, x, 0.705, 1.805, 0.895, 1.995)
    box(METAL3, x, 0.55, 1.65, 0.55 + WIRE_WIDTH, 1.65 + WIRE_LENGTH)


# Unprotected gate
transistor(0.0)

# Same gate with an n+ diode of 0.64 um2 joined on Metal1
transistor(PITCH)
box(ACTIV, PITCH, 3.0, 1.6, 3.8, 2.4)
box(RECOG_DIODE, PITCH, 2.9, 1.5, 3.9, 2.5)
box(CONT, PITCH, 3.32, 1.92, 3.48, 2.08)
box(METAL1, PITCH, 0.6, 1.7, 3.7, 2.1)

layout.write(sys.argv[1])
