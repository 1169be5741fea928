R23: the arbiter's aside register, and the 1.00 GHz revision again from the corrected RTL
=========================================================================================

R22's case (seed 7 of the workload at 0.9615 ns, core clock 700 ps late) gave 966 lines per 1,000 cycles against 985. Lane 1 received no bank credit and channel 1 sent no command for 67 cycles in a row. The trace shows bank 1 issuing a line in the cycle in which the dirty eviction of that same line reached the arbiter. The arbiter's bank-1 queue held the line, as the victim rule requires, but the queue is kept in order, so its head stopped every line behind it. The queue filled, the bank's command credits ran out, the bank took no line, and the crossbar returned no credit to lane 1 until the writeback done, 70 cycles later. The traffic is legal at any period. At 1.0 ns seed 230 alone meets the same window and gives 895, so the 1.00 GHz revision had the fault too. Because it is a fault in cycles, no timing ECO can mend it.

Commit 037cf9e moves a held queue head into one aside register in the arbiter, frees its queue entry and returns the credit to the bank. The aside line compares every notice with its line as a queue entry does, and once released it takes its bank's channel ahead of that bank's queue. A second held head waits in its queue while the register is taken (design review, R5-1, which stays open). The plan's arbiter section describes the register, and the Interface specification's ordering rule now names lines that the unit holds for a victim. The change came after RTL freeze and after release 1.0, so the 1.00 GHz revision was implemented again from the corrected RTL, and the 1.04 GHz ECO round was run on its new databases (plan, Late change). The lane and directory RTL did not change.

RTL figures
-----------

Synthesis of the top gives 18,503 cells, 8,212 registers and 3,573.5 um2, against 17,613 cells in R17, and its netlist was proved equal to the RTL. Each figure below is the least lane's lines per 1,000 cycles of ``+test=workload``, run in Verilator with the sign-off command's options (``--timing --x-initial unique --x-assign unique``, ``+verilator+seed+1``) and the testbench of commit cfc3379, on the RTL of commit 5786f0e (before) and 037cf9e (after).

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - R22's case, seed 7 at 0.9615 ns, core clock 700 ps late
     - 966 (FAIL)
     - 993
   * - seed 230 at 1.0 ns
     - 895 (FAIL)
     - 992
   * - seeds 151 and 251 at 0.9615 ns
     - 941 and 928 (FAIL)
     - 993 and 992
   * - seeds 1 to 300 at 1.0 ns, each alone
     - 299 pass, seed 230 fails
     - 300 pass, least 985 (seed 275)
   * - seeds 1 to 300 at 0.9615 ns, each alone
     - 298 pass, seeds 151 and 251 fail
     - 300 pass, least 987
   * - eight draws from seed 1 at 1.0 ns
     - 993, 992, 992, 990, 992, 994, 994, 992
     - the same
   * - eight draws from seed 1 at 0.9615 ns
     - 993, 993, 993, 991, 993, 995, 994, 991
     - the same

Outside the three stalled seeds every run gives the same figure before and after, because a held queue head is rare (about once in 1.6 million cycles of the workload's eviction traffic).

Layout and sign-off
-------------------

Every level was built from a clean checkout of commit 51c82d3 with 8 threads and judged by the whole sign-off with ``make -j 3 signoff``, which also ran the ECO round of the 1.04 GHz revision on the new databases (R24). The lane and directory were built again from unchanged RTL, constraints and flow, and every figure of theirs equals R17's except the workload power, which the top's new traffic moves slightly. The figures were recorded in ``signoff.csv``. The lock check compares the project with the locked limits kept beside the project's own folder, which a clean checkout elsewhere does not have, so it was not applicable in this build. Run on its own in the project's folder at commit 2f05af9, it passes at every level.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS, hold at FF
     - figures
   * - ``ciu_lane``
     - SIGNOFF PASS, 27 checks
     - +22.4 ps, +9.3 ps
     - IR 0.26%, power 6.29 mW, skew 22.0 ps, cell area 4,341.5 um2, mutants 28 of 30 and 15 of 20, coverage 100% and 100%
   * - ``ciu_directory``
     - SIGNOFF PASS, 27 checks
     - +39.3 ps, +14.4 ps
     - IR 0.18%, power 35.85 mW, skew 31.8 ps, cell area 5,564.6 um2, mutants 26 of 30 and 19 of 20, coverage 100% and 100%
   * - ``jawfish_ciu``
     - SIGNOFF PASS, 28 checks
     - +93.3 ps, +13.4 ps
     - IR 0.72% (VDD) and 0.97% (VSS), power 65.13 mW, skew 53.3 ps, 27,942 placed cells, deck clean in 154 of 770 windows, ``levels`` pass, mutants 29 of 30 and 20 of 20, coverage 99.8% and 99.8%

The verdict lines of the three runs and the top's drop items::

   SIGNOFF PASS ciu_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ciu_directory: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jawfish_ciu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   drop/VDD  0.72414 % (at most 1.6), 5.07 mV at u_directory (208.896, 164.787)
   drop/VSS  0.972 % (at most 1.6), 6.8 mV at u_directory (208.896, 164.403)

The top's pictures in ``doc/images`` were drawn from this build. The lane's and the directory's, drawn from it too, are byte for byte those of R17.

The top's own figures against R17:

.. list-table::
   :header-rows: 1

   * - figure
     - R17
     - R23
   * - cells after synthesis (sign-off count)
     - 17,808
     - 18,498
   * - placed cells of its own
     - 27,237
     - 27,942
   * - repair buffers, clock buffers
     - 8,461, 896
     - 8,476, 888
   * - cell area
     - 4,992.3 um2
     - 5,078.6 um2
   * - wire length
     - 429,807 um
     - 447,920 um
   * - setup at SS, hold at FF
     - +90.5 ps, +12.8 ps
     - +93.3 ps, +13.4 ps
   * - workload power
     - 64.94 mW
     - 65.13 mW

The project's own checks on the final netlists of the same build:

.. list-table::
   :header-rows: 1

   * - own check
     - R17
     - R23
   * - flat timing, func and shift, SS and FF
     - setup +13.0 ps at SS, hold +12.8 ps at FF, core-clock skew 41.4 ps at SS and 43.8 ps at FF
     - pass: setup +13.0 ps at SS, hold +12.6 ps at FF, core-clock skew 79.6 ps at SS and 54.5 ps at FF
   * - floorplan (utilization with the routed hold buffers at SRAM inputs, channels, pins, scan order)
     - directory 52.2% (R21, on R17's layouts)
     - pass: lane 56.0%, directory 52.2%, channels 11.7 to 11.9 um
   * - idle power
     - 11.02%
     - pass: 3.904 mW against 33.238 mW, 11.74%
   * - SLVT share
     - 1.79% over the hierarchy
     - pass: 2.24% over the hierarchy (lane 1.03%, directory 3.43%, top 4.97%)
   * - scan shift
     - 25 chains through the top, longest 2,010 flops
     - pass: 25 chains through the top, longest 2,031 flops, and each partition's 4 on its own
   * - four-state reset
     - pass
     - pass

The core-clock skew across the hierarchy grew from 41.4 ps to 79.6 ps at SS, within its 100 ps. The earliest register is in the directory (``evict_slice_q[1]``, 411.8 ps) and the latest in the crossbar's buffer of bank 0 and lane 3 (491.4 ps). The clock trunk still lines up the mean arrivals, with the partitions' registers 6.5 ps (FF) and 9.5 ps (SS) after the top's in the clock-tree log, so the growth lies in the spread of the top's own register tree, built again for the new netlist, which the sign-off command reads as 53.3 ps against R17's 44.2 ps. The flat hold margin is +12.6 ps against R17's +12.8 ps, so the tree was left as built and not traced further.
