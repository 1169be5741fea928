R1: first synthesis of every level
==================================

Each level was synthesized at the slow corner with RVT read first, then LVT and SLVT, at a 0.96 ns design target, from the RTL of the commits in the table of runs. The lane was swept over ``OUTSTANDING`` to set the size that brings it nearest its planned 22,000 cells.

.. list-table::
   :header-rows: 1

   * - level
     - ``OUTSTANDING``
     - cells
     - registers
     - SLVT
   * - ciu_lane
     - 56
     - 19,425
     - 
     - 
   * - ciu_lane
     - 64
     - 21,154
     - 6,017
     - 3.6%
   * - ciu_lane
     - 65
     - 22,355
     - 6,160
     - 
   * - ciu_lane
     - 66
     - 22,205
     - 6,235
     - 
   * - ciu_lane
     - 67
     - 22,706
     - 
     - 
   * - ciu_directory
     - 
     - 27,427
     - 7,091
     - 
   * - jawfish_ciu, crossbar depth 6, arbiter queue 6
     - 
     - 20,525
     - 10,345
     - 

``OUTSTANDING`` was set to 66. Sizes that are not a power of two need no wider index here, because the completion's entry field already has 7 bits.

The top's own cells passed its ceiling of 18,000 at the planned depths. The crossbar's credit loop measured five cycles, and four once the lane's egress spent a credit in the cycle it landed, so ``XBAR_DEPTH`` and the directory's input queue were set to 4 and the arbiter queue kept at 6. The directory's first count fell once its victim bookkeeping was kept once for the four identical tables (about 9,000 cells). With the arbiter's victim hold added, the counts at high effort were 21,265 (lane), 26,137 (directory) and 17,813 (top), the figures of the table of runs. The directory is 19% over its planned 22,000, because of the pending-decrement tables and the forwarding stages, and the top is above its planned 13,000 and under its ceiling.

Not run: the synthesis tool's own netlist reset check, which has no function for the register files.
