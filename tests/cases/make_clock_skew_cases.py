#!/usr/bin/env python3
"""Writes three small clocked DEFs and their SDC for scripts/clock_skew.tcl.

clock_skew_good.def   a balanced tree; the check passes
clock_skew_bad.def    the input port register hangs behind six extra buffers,
                      about 170 ps late at the slow corner; the check fails
clock_skew_no_tree.def  the clock port drives the registers directly; the
                      check cannot run
"""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
FLOP = "DFFHQNx1_ASAP7_75t_R"
BUFFER = "BUFx4_ASAP7_75t_R"
REGISTERS = 8


def design(name, tree, late_buffers):
    """Registers r0 (input port) to r7 (output port) in a chain of inverted stages."""
    components = []
    nets = {}

    def connect(net, *pins):
        nets.setdefault(net, []).extend(pins)

    for index in range(REGISTERS):
        x = 4000 + 4000 * index
        components.append(f"- r{index} {FLOP} + PLACED ( {x} 10800 ) N ;")
        data = "in_a" if index == 0 else f"q{index - 1}"
        connect(data, ("r%d" % index, "D"))
        connect(f"q{index}", ("r%d" % index, "QN"))
    connect("q7", ("PIN", "out_y"))
    connect("in_a", ("PIN", "in_a"))

    if not tree:
        connect("clk", ("PIN", "clk"), *[("r%d" % index, "CLK") for index in range(REGISTERS)])
    else:
        components.append(f"- root {BUFFER} + PLACED ( 18000 16200 ) N ;")
        components.append(f"- leaf_0 {BUFFER} + PLACED ( 10000 13500 ) N ;")
        components.append(f"- leaf_1 {BUFFER} + PLACED ( 26000 13500 ) N ;")
        connect("clk", ("PIN", "clk"), ("root", "A"))
        connect("clk_root", ("root", "Y"), ("leaf_0", "A"), ("leaf_1", "A"))
        connect("clk_leaf_0", ("leaf_0", "Y"))
        connect("clk_leaf_1", ("leaf_1", "Y"), *[("r%d" % index, "CLK") for index in range(4, REGISTERS)])
        last = "clk_leaf_0"
        for step in range(late_buffers):
            components.append(f"- late_{step} {BUFFER} + PLACED ( {4000 + 500 * step} 8100 ) N ;")
            connect(last, (f"late_{step}", "A"))
            last = f"clk_late_{step}"
            connect(last, (f"late_{step}", "Y"))
        connect(last, ("r0", "CLK"))
        connect("clk_leaf_0", *[("r%d" % index, "CLK") for index in range(1, 4)])

    pins = [
        "- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 18000 21600 ) S ;",
        "- in_a + NET in_a + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 0 10800 ) E ;",
        "- out_y + NET q7 + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 40000 10800 ) W ;",
    ]
    lines = [
        "# Written by tests/cases/make_clock_skew_cases.py.",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {name} ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 40000 21600 ) ;",
        f"COMPONENTS {len(components)} ;",
        *["    " + line for line in components],
        "END COMPONENTS",
        f"PINS {len(pins)} ;",
        *["    " + line for line in pins],
        "END PINS",
        f"NETS {len(nets)} ;",
    ]
    for net, members in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in members) + " ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


SDC = """# Written by tests/cases/make_clock_skew_cases.py.
create_clock -name core_clk -period 851 [get_ports clk]
set_input_delay -clock core_clk 100 [get_ports in_a]
set_output_delay -clock core_clk 100 [get_ports out_y]
"""

cases = {
    "clock_skew_good.def": design("clock_skew_good", tree=True, late_buffers=0),
    "clock_skew_bad.def": design("clock_skew_bad", tree=True, late_buffers=6),
    "clock_skew_no_tree.def": design("clock_skew_no_tree", tree=False, late_buffers=0),
    "clock_skew.sdc": SDC,
}
for name, text in cases.items():
    with open(os.path.join(HERE, name), "w") as out:
        out.write(text)
