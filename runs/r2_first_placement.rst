R2: first placement of every level at 1.00 GHz
==============================================

Every level was placed through scan stitching and detailed placement, with timing at the slow corner on placement parasitics, ideal clocks and no timing repair.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - utilization
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - ciu_lane
     - 24,346
     - 55.9%
     - -6.1
     - -6.1
     - -5.1
   * - ciu_directory
     - 31,156
     - 51.0%
     - +66.6
     - 0
     - +24.0
   * - jawfish_ciu
     - 32,246 (own)
     - 73.8%
     - -88.4
     - -1,226
     - +29.3

The lane's one failing path runs from ``rst_n``, with 60% of the period outside, to ``hdr_ready``, because the lane's logic uses ``rst_n`` before any register. Its hold misses are scan hops left for the repair after the clock tree. The top's misses are all in a crossbar bank, from the buffers' fill state through the round-robin pick to the bank's output register:

::

   Startpoint: u_xbar.g_bank[2].u_bank.g_lane[2].u_buffer.full_entry[3]
   Endpoint: u_xbar.g_bank[2].u_bank.line_data[50]
     316.51 ^ _22421_/Y (OR2x2_ASAP7_75t_SL)
     771.11 ^ rebuffer4130/Y (BUFx3_ASAP7_75t_SL)
    1027.59   data arrival time
     -88.41   slack (VIOLATED)

The grant fans out to 71 bits of four buffers, and the placer spread the crossbar's cells into the channel above the lanes instead of the north strip, so 450 ps of the path is buffering. The fix is to keep the crossbar in the north strip, which the top's layout takes next. Every flow check, the floorplan check and the early sign-off passed on all three placed databases.
