R7: top level from a clean checkout, full sign-off and the project's own checks
===============================================================================

The top was built to GDS from the clean checkout of R6 (commit 92a181f), reading the two partitions by their routed abstracts and per-corner timing views, and the sign-off command ran in full on it. The project's own checks then ran on the final netlists and parasitics of all three levels.

Top, layout and sign-off
------------------------

Placement now fences the crossbar and arbiter into the north strip and the register path into the region west of the directory, then lifts the fences. Against the first routed top (before the fence, the grid-aligned macros and the routed views) this took the cells in the channel above the lanes from 7,326 to 3,716 (3,166 of them repeaters), global-route overflow from 589 to 14, and router violations from 37,657 to 11.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, placement, size, design, grid, equiv, crossings, rtl, lvs, bench, coverage, mutants, power, parasitics, corners, macros, ir, exceptions, clocks, constrained, sdc, gatesim, drc, goals
     - pass
     - IR drop 0.76% (the top's share is 1.6%), power 32.7 mW, mutants 29 of 30 and 20 of 20, lines 99.8%, branches 99.8%, bench 993 lines per 1,000 cycles
   * - slack
     - fail
     - setup +9.4 ps; hold -3.5 ps at FF on two scan paths between crossbar buffers, in func and shift
   * - routing
     - fail
     - 68 end-of-line keep-outs on M5 where top wires end on a lane pin beside the lane's own wire, 5 markers between two top nets on M6 above lane 1
   * - electrical
     - fail
     - ``reg_rst_n`` meets logic with no port buffer
   * - structure
     - fail
     - the 188 reserved command outputs and ``reg_addr[1:0]``, since listed with their reason

::

   fail hold/func/FF: -0.003523 ns (at least 0), u_xbar.g_bank[1].u_bank.line_data[61]$_DFF_P_/QN to u_xbar.g_bank[0].u_bank.g_lane[2].u_buffer.g_entry[2].data[43]$_DFF_P_/SI; 2 of 17369 endpoints miss
   fail rules/Lef58EolKeepOut/M5: 68 in .../routing/violations.txt: _08467_ and inst:u_lane1 at 122.592 123.288 um, ...
   fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_rst_n

The verdict was SIGNOFF FAIL with 24 checks passing. ``levels`` failed too: it read the lane's first run (FAIL on structure) rather than its passing second run, and found no run of the directory on the GDS that the top's build had written again with the views. It cannot pass while the directory fails.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - SLVT share
     - pass
     - 3.81% over the hierarchy (limit 35%)
   * - scan shift
     - pass
     - lane 4 chains (longest 1,559), directory 4 (1,841), top 25 (2,010), clocks at 10 ns
   * - floorplan
     - pass
     - lane 56.2%, directory 54.2% placed, top channels 11.7 to 11.9 um, pin sides, chains, routing layers
   * - flat timing and skew
     - fail
     - setup -87.9 ps at SS, hold -21.1 ps at FF, core-clock skew 247.6 ps at SS and 160.5 ps at FF (limit 100 ps)
   * - idle power
     - fail
     - 5.208 mW idle against 33.293 mW in the workload, 15.64% (limit 15%)

The flat run shows what the top's own sign-off cannot: its slack leaves out the paths inside the partitions, and the partitions' clock pins are tapped 84 to 167 ps against a target of 36 ps, because the top's free-running clock nets lie only near the west edge and the north strip. The worst setup path enters at ``hdr3_data[32]`` and runs through about eight of the top's hold buffers into lane 3's input register. The cure is a clock trunk along the channel above the lanes, so that each partition's pin can be tapped where its insertion delay needs, and the top's hold repair then needs no buffers on the header inputs.
