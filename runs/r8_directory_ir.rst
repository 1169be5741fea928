R8: directory IR drop against its strap pitch
=============================================

The directory's static drop was 0.79% on VDD and 0.64% on VSS in R6, against its share of 0.4%, with the worst points at the occupancy register files on the south edge. Its supply enters only over the M6 straps, which run east to west at a 5.4 um pitch (11 pin shapes per net), and reaches the register files through M5 straps at the same pitch. Two layouts were built from commit b739ad9 with the directory's strap pitch changed in its settings, and judged with ``signoff run --only routing,power,ir,slack``.

.. list-table::
   :header-rows: 1

   * - straps
     - IR VDD
     - IR VSS
     - routing
     - slack
   * - M5 and M6 at 5.4 um (R6)
     - 0.79%
     - 0.64%
     - pass
     - pass
   * - M5 and M6 at 2.7 um
     - 0.36%
     - 0.33%
     - fail, 4 shorts on M4 at bank 3's victim register file (x = 229.8 um)
     - pass
   * - M6 at 2.7 um, M5 at 5.4 um
     - 0.56%
     - 0.52%
     - pass
     - pass

::

   fail shorts: 4 shorts: VDD to _07756_ on M4 at 229.819 1.212 um, VSS to _07780_ on M4 at 229.819 4.668 um, ...

Halving both pitches meets the limit, so the drop is in the straps between the pins and the register files, and the M5 straps carry most of it. At the denser M5 pitch a strap lands over the east edge of the easternmost register file, where the router's M4 wires to its pins meet the strap's vias. Neither layout was adopted. The next layout keeps M5 at 2.7 um and moves the M5 straps off the register files' pin edges (or adds M5 straps only over the register files), then runs the whole sign-off.
