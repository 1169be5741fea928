R4: first full sign-off of the directory
========================================

The directory was routed and finished to GDS from the layout of commit d0e002e (RTL of commit 8c5338b), and the sign-off command ran in full on it. The verdict was SIGNOFF FAIL, with 16 checks passing. It is the first figure for every check at this level.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - slack
     - pass
     - setup +33.7 ps (SS, func), hold +6.8 ps (FF, func), shift mode +3.72 ns
   * - clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
     - skew 34 ps, latency 215 ps at SS, clock slew 30 ps
   * - placement, grid, macros, size, crossings, equiv
     - pass
     - utilization 52.8%, 31,706 placed cells, 26,115 logic cells
   * - coverage
     - pass
     - lines 98.1%, branches 96.0%
   * - mutants
     - fail
     - 24 of 30 caught (80%, bar 85%); control logic 75% (bar 70%)
   * - bench, gatesim
     - fail
     - the sustained workload run only (R3)
   * - power, ir
     - error
     - the workload run fails on the final netlist, so no activity was taken
   * - routing, lvs, drc
     - fail
     - 80 router markers, 24 shorts, 4 deck markers (M5.AUX.3), nearly all between signal pins and VDD on M4 and M5 at the north edge
   * - electrical
     - fail
     - ``scan_out[2]`` and ``scan_out[3]`` have no port buffer after stitching
   * - structure
     - fail
     - 14 unread inputs of the configuration bus, since listed with their reason
   * - rtl
     - fail
     - the RTL had moved on (throughput work on the pending table and victim filter), so the layout was older than the RTL
   * - record
     - error
     - no row in ``runs/signoff.csv`` yet

::

   fail shorts: 24 shorts: VDD to cfg_rdata[28] on M5 at 76.044 54.732 um, VDD to cfg_rdata[27] on M5 at 76.140 54.732 um, ...
   fail rule/M5.AUX.3: 4 of 'M5 may not bend' at (200.35, 54.71) in ciu_directory, ...
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3]

The edge faults come from a core with no margin, whose power straps reach the die edge where the signal pins are. The fix is in the floorplan and grid, together with the scan-output buffers. Timing closed at both corners with 33.7 ps of setup margin, short of the 40 ps that the 1.04 GHz revision needs at this level.
