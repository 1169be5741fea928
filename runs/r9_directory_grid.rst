R9: directory grid and register-file pin access
===============================================

R8 showed that the directory's drop sits in its straps between the M6 pins and the register files, and that a strap over a register file's pin edge stops the router. This run keeps the M6 straps at the half pitch of R8 (2.7 um) and doubles the width of the M5 straps (0.216 um) instead of their count, so that their positions can be chosen. The pin edges of the eight register files fall at eight different places modulo the 5.4 um pitch, and the widest gap between them is 1.30 um. The M5 offset puts each strap pair in that gap, at least 0.35 um from every pin edge.

With the straps clear, the router still left 12 markers at bank 3's victim register file (shorts and end-of-line spacing on M4 at x = 229.8 um). Some of the register files' pins lie on the M4 track of the macro's own supply stripes, 48 nm from the stripe's end. The router had reached four of them at bank 3 by a via from M5, whose M4 enclosure touched the stripe, while the other banks' copies of the same pins were reached along M4. An M5 obstruction over each register file's pin column, 0.2 um to either side and present only while routing, leaves those pins the planar access. The router then finished with no violation.

::

   Violations left: 5 Metal Spacing on M4, 4 Lef58SpacingEndOfLine on M4, 3 Short on M4.
     3 at ( 229.77 1.16 ) - ( 229.82 1.26 ): pins or wires hemmed in by obstructions or supply wires
   Short: net:_07756_ net:VDD on M4 at (229.788, 1.200) - (229.824, 1.224)

   drop/VDD pass 0.38629 % (at most 0.4), 2.7 mV at g_bank[2].u_bank.u_occupancy.u_macro (154.3, 13.92)
   drop/VSS pass 0.35843 % (at most 0.4), 2.51 mV at g_bank[2].u_bank.u_occupancy.u_macro (154.3, 13.92)

.. list-table::
   :header-rows: 1

   * - figure
     - R6 (M5 and M6 at 5.4 um)
     - R9
   * - IR drop VDD, VSS
     - 0.79%, 0.64%
     - 0.39%, 0.36%
   * - router violations
     - 0
     - 12 without the pin keep-out, 0 with it
   * - setup at SS, hold at FF
     - +28.3 ps, +10.9 ps
     - +20.1 ps, +7.2 ps
   * - mutants, all and control logic
     - 23 of 30, 15 of 20
     - 26 of 30, 19 of 20
   * - power
     - 37.7 mW
     - 35.8 mW

The whole sign-off ran on this layout (commit 339b45e's flow and settings, built to GDS with 8 threads). 26 checks passed, DRC and LVS among them. Two failed, neither on the layout: ``ir`` because the pending row for the old drop was still listed, and ``record`` because power and wire length differ from the figures recorded for R6. The row has since been removed, and the figures are recorded again by the next recorded run. The drop's margin is 0.014 points on VDD, so a grid change that removes M5 or M6 metal over the register files will fail it.
