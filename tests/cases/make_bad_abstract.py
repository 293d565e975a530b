#!/usr/bin/env python3
"""Writes bad_abstract.lef, an L-shaped block whose abstract breaks each rule of
scripts/check_abstract.tcl once: obstructions over the whole box, as the
router writes them, a pin in the notch and a pin beyond the box."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
lines = [
    "# Written by tests/cases/make_bad_abstract.py.",
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    "    DATABASE MICRONS 1000 ;",
    "END UNITS",
    "",
    "MACRO bad_block",
    "  FOREIGN bad_block 0 0 ;",
    "  CLASS BLOCK ;",
    "  SIZE 20 BY 10 ;",
    # in the notch, on its horizontal edge's wrong side
    "  PIN notch_pin",
    "    DIRECTION INPUT ;",
    "    USE SIGNAL ;",
    "    PORT",
    "      LAYER M5 ;",
    "        RECT 15 4.9 15.024 5 ;",
    "    END",
    "  END notch_pin",
    # beyond the top edge
    "  PIN top_pin",
    "    DIRECTION INPUT ;",
    "    USE SIGNAL ;",
    "    PORT",
    "      LAYER M5 ;",
    "        RECT 5 9.95 5.024 10.05 ;",
    "    END",
    "  END top_pin",
    "  OBS",
    "    LAYER OVERLAP ;",
    "      POLYGON 0 0 12 0 12 5 20 5 20 10 0 10 ;",
]
for layer in LAYERS:
    lines += [f"    LAYER {layer} ;", "      RECT 0 0 20 10 ;"]
lines += ["  END", "END bad_block", "END LIBRARY", ""]

with open(os.path.join(HERE, "bad_abstract.lef"), "w") as out:
    out.write("\n".join(lines))
