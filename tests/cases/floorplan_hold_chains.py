#!/usr/bin/env python3
"""Write a routed lane DEF whose SRAM inputs each carry a chain of hold buffers, for the floorplan check."""

import sys

CHAIN = 40
INPUTS = ["addr_in[%d]" % bit for bit in range(8)] + ["wd_in[%d]" % bit for bit in range(32)] + ["ce_in", "we_in"]

components = ["    - u_tag_map fakeram7_256x32 + FIXED ( 0 30000 ) N ;"]
nets = []
for index, pin in enumerate(INPUTS):
    previous = ("u_tag_map", pin)
    for step in range(CHAIN):
        name = "hold_%d_%d" % (index, step)
        components.append("    - %s HB4xp67_ASAP7_75t_R + PLACED ( %d %d ) N ;" % (name, 2000 + 400 * step, 270 * index))
        nets.append("    - net_%d_%d ( %s %s ) ( %s Y ) ;" % (index, step, previous[0], previous[1], name))
        previous = (name, "A")

lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ciu_lane ;",
         "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 73008 117720 ) ;",
         "COMPONENTS %d ;" % len(components)] + components + ["END COMPONENTS", "NETS %d ;" % len(nets)] + nets
lines += ["END NETS", "END DESIGN"]
sys.stdout.write("\n".join(lines) + "\n")
