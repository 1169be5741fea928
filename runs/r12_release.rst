R12: release run from a clean checkout
======================================

Every level was built from a clean checkout to GDS with 8 threads and judged by the whole sign-off, partitions first, then the top, and the project's own checks ran on the final netlists of all three. The partitions ran at commit 4f482fc, and the top at commit d427f45, whose further changes touch only the way the partitions' abstracts are written, so the partitions' layouts and GDS files are the ones that their runs judged (the top's ``levels`` check confirms it). Figures were recorded in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS, hold at FF
     - figures
   * - ``ciu_lane``
     - SIGNOFF PASS, 27 checks
     - +20.1 ps, +3.4 ps
     - IR 0.26%, power 6.3 mW, mutants 28 of 30 and 15 of 20, coverage 100% and 100%
   * - ``ciu_directory``
     - SIGNOFF PASS, 27 checks
     - +20.1 ps, +7.2 ps
     - IR 0.39% and 0.36%, power 35.8 mW, mutants 26 of 30 and 19 of 20, coverage 100% and 100%
   * - ``jawfish_ciu``
     - SIGNOFF FAIL, 27 checks passed, ``ir`` and ``drc`` failed
     - +20.0 ps, +11.1 ps
     - routing clean, ``levels`` pass, power 65.1 mW, mutants 29 of 30 and 20 of 20, coverage 99.8% and 99.8%

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - flat timing, func and shift, SS and FF
     - pass: setup +12.2 ps at SS, hold +6.5 ps at FF, core-clock skew 76.0 ps at SS and 45.8 ps at FF over 40,348 registers
   * - idle power
     - pass: 3.785 mW against 33.329 mW, 11.36%
   * - SLVT share
     - pass: 3.61%
   * - scan shift
     - pass: 33 chains (longest 2,010 flops)
   * - four-state reset
     - pass: 660 samples of ``hdr_ready``, ``cmd_valid`` and ``reg_ack`` known after reset
   * - floorplan
     - pass: lane 56.2%, directory 54.2% placed, channels 11.7 to 11.9 um

Fixes on the way
----------------

The first top of this run, built on the rebuilt partitions, left 173 router violations. The lane had grown one row (its input-field gates), which moved every partition 0.43 um east and put lane 3's west edge under an M7 strap pair. There the channel's M6 straps met the M7 straps with two via arrays 0.2 um apart (88 V6 cut-spacing markers), so the M7 offset was moved to keep 0.8 um from every partition edge. The rest came from the lane's own wires, which now ran along its north edge, and whose shapes, grown by the abstract writer's default factor, merged into M5 obstructions that enclosed its pins. Abstracts with every shape as drawn routed clean but held a million rectangles, on which the sign-off router checker had not finished one strip of the top after 30 minutes. The abstracts now give the grown shapes inside and the exact shapes within 1 um of the edges, and fold every wire stub on a pin's track into that pin, repeating until none is left (a stub that crossed the band's edge had left 24 end-of-line markers). The router then finished the top with no violation.

The top's LVS found that ``ciu_directory`` was not drawn as in its own GDS. The lane's and the directory's DEFs give one name to vias of different metal enclosure (``VIA_VIA45_1_2_58_58``), and the merge had drawn the lane's copy in the directory. The merge now names each partition's via cells after the partition. It also writes GDS without time stamps, so a level built again gives the same file. The hold round of the top's final stage had taken a directory-to-arbiter path to -0.5 ps at SS, so it now keeps 10 ps of setup margin and repairs setup after its hold buffers.

What failed
-----------

::

   fail drop/VDD: 4.584 % (at most 1.6), 32.1 mV at u_directory (208.896, 164.787)
   fail drop/VSS: 4.5279 % (at most 1.6), 31.7 mV at u_directory (208.896, 164.403)
   fail rule/M4.W.3: 12 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        at (119.87, 137.01) in jawfish_ciu, (120.08, 137.01) in jawfish_ciu, (119.58, 137.39) in jawfish_ciu and 9 more

The IR check draws the directory's 35.8 mW from its own run at the middle of each of its M6 supply pins (``ir/VDD.current.csv`` shows 1 to 2 mA on each pin's segment from x = 204.4 to 208.9 um), so the whole current crosses to the top's grid within a few microns of the directory's centre line, and the drop is read there. The M7 offset that clears the partition edges puts the nearest strap pair 4.7 um from that node. A trial with a strap pair over the node (offset 1.506 um, routed clean) read 3.09% and 3.76%, so the offset alone is not the cause. R7 read 0.76% with no run of the directory to take its power from, so the two figures are not comparable. A grid that meets 1.6% under this load was not found in this run.

The DRC markers lie inside the directory, at the vias between its 0.216 um M5 straps and the M4 supply rails of its register files, whose M4 enclosures are 0.096 um tall. The directory's own run drew 36 of its 156 deck windows and missed them, and the top's windows found them. The straps of R9 must be changed without losing the directory's IR margin of 0.014 points.

Not run: the 1.04 GHz revision. The top's DRC and the partitions' DRC ran on drawn windows only, as the deck samples them.
