#!/usr/bin/env python3
"""Writes bad_floorplan.def, a small placed DEF that breaks each floorplan rule once."""

import os

W, H = 269730, 179820
NOTCH_X, NOTCH_Y = 161838, 89910

lines = [
    "# Written by tests/cases/make_bad_floorplan.py.",
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN ecs ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( %d %d ) ;" % (W, H),
    # a row that runs on into the notch
    "ROW ROW_0 asap7sc7p5t 0 20250 N DO 5000 BY 1 STEP 54 0 ;",
    "ROW ROW_1 asap7sc7p5t 0 150120 N DO 3000 BY 1 STEP 54 0 ;",
    "TRACKS Y 12 DO 4004 STEP 48 LAYER M4 ;",
]

components = [
    # faces the left edge of the die
    "- u_pipe\\[0\\].u_eheap.u_l3_0.u_macro fakeram_32x46 + FIXED ( 2000 40032 ) N + HALO 1500 1500 1500 1500 ;",
    # overlaps the next one and has no halo
    "- u_pipe\\[0\\].u_eheap.u_l3_1.u_macro fakeram_32x46 + FIXED ( 60000 40032 ) FN ;",
    "- u_pipe\\[0\\].u_eheap.u_l3_2.u_macro fakeram_32x46 + FIXED ( 63000 45024 ) FN + HALO 1500 1500 1500 1500 ;",
    # faces another macro across 5 um
    "- u_pipe\\[0\\].u_fheap.u_l3_0.u_macro fakeram_32x46 + FIXED ( 100000 150000 ) FN + HALO 1500 1500 1500 1500 ;",
    "- u_pipe\\[0\\].u_fheap.u_l3_1.u_macro fakeram_32x46 + FIXED ( 111080 150000 ) FN + HALO 1500 1500 1500 1500 ;",
    # off the M4 tracks
    "- u_pipe\\[0\\].u_fheap.u_l3_2.u_macro fakeram_32x46 + FIXED ( 150000 150010 ) FN + HALO 1500 1500 1500 1500 ;",
    # a cell in the notch, a cell in a halo, a cell not placed
    "- u_pipe\\[0\\].u_ingress.g0 INVx1_ASAP7_75t_R + PLACED ( 250000 20250 ) N ;",
    "- u_pipe\\[0\\].u_ingress.g1 INVx1_ASAP7_75t_R + PLACED ( 66500 40230 ) N ;",
    "- u_pipe\\[0\\].u_ingress.g2 INVx1_ASAP7_75t_R ;",
]
lines.append("COMPONENTS %d ;" % len(components))
lines += ["    " + c for c in components]
lines.append("END COMPONENTS")

def pin(name, layer, x, y, w, h):
    return ["- %s + NET %s + DIRECTION INPUT + USE SIGNAL" % (name, name),
            "  + PORT + LAYER %s ( %d %d ) ( %d %d ) + FIXED ( %d %d ) N ;" % (layer, -w // 2, -h // 2, w // 2, h // 2, x, y)]

pins = []
# P0 on the notch's vertical edge, but on M5
pins += pin("status_valid[0]", "M5", NOTCH_X - 100, 40012, 200, 24)
# P1's status pin on the left edge instead of the notch's horizontal edge
pins += pin("status_valid[1]", "M5", 100, 90012, 200, 24)
# P1's credit pin 40 um from the inner corner
pins += pin("credit_valid[1]", "M5", NOTCH_X + 40012, NOTCH_Y + 100, 24, 200)
# strobes out of order
for bit, y in ((0, 93012), (1, 92012)):
    pins += pin("credit_slot[%d]" % bit, "M4", 100, y, 200, 24)
# an AXI pin far from where the square meets the arm
pins += pin("axi_awvalid", "M5", 20012, H - 100, 24, 200)
lines.append("PINS %d ;" % (len(pins) // 2))
lines += ["    " + p for p in pins]
lines.append("END PINS")

# the notch blocked on M1 to M6 only
lines.append("BLOCKAGES 7 ;")
lines.append("    - PLACEMENT RECT ( %d 0 ) ( %d %d ) ;" % (NOTCH_X, W, NOTCH_Y))
for layer in range(1, 7):
    lines.append("    - LAYER M%d + SPACING 0 RECT ( %d 0 ) ( %d %d ) ;" % (layer, NOTCH_X, W, NOTCH_Y))
lines.append("END BLOCKAGES")

# a wire on M8 and a supply strap through the notch
lines.append("SPECIALNETS 1 ;")
lines.append("    - VDD + USE POWER + ROUTED M5 120 + SHAPE STRIPE ( 250000 0 ) ( 250000 %d ) ;" % H)
lines.append("END SPECIALNETS")
lines.append("NETS 1 ;")
lines.append("    - status_valid[0] ( PIN status_valid[0] ) + ROUTED M8 ( 100000 100000 ) ( 120000 100000 ) ;")
lines.append("END NETS")
lines.append("END DESIGN")

with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "bad_floorplan.def"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
