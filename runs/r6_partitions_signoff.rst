R6: partitions from a clean checkout, full sign-off
===================================================

A clean checkout of commit 92a181f was built to GDS for both partitions (the flow's own stages, four threads each) and the sign-off command ran in full on each, with ``--record``. The layout of that commit puts every macro pin on its routing tracks, keeps the power straps 1.08 um inside the die edge, and buffers every stitched scan output. Both partitions routed with no router violation.

.. list-table::
   :header-rows: 1

   * - figure
     - ciu_lane
     - ciu_directory
   * - verdict
     - FAIL (structure only), then PASS
     - FAIL (mutants, ir)
   * - setup, func, SS
     - +23.9 ps
     - +28.3 ps
   * - hold, func and shift, FF
     - +12.3 ps
     - +10.9 ps
   * - setup, shift, SS
     - +3.67 ns
     - +3.73 ns
   * - clock skew, latency at SS
     - 37 ps, 221 ps
     - 39 ps, 224 ps
   * - die
     - 73.0 x 117.2 um
     - 254.0 x 59.1 um
   * - utilization, placed cells, logic cells
     - 59.3%, 26,629, 21,456
     - 54.0%, 37,120, 29,330
   * - power (workload), of it clock
     - 7.07 mW, 0.97 mW
     - 37.7 mW, 1.53 mW
   * - IR drop (limit 0.4%)
     - 0.28%
     - 0.79% VDD, 0.64% VSS
   * - router markers, deck markers
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control (bars 85% and 70%)
     - 93.3%, 75%
     - 76.7%, 75%
   * - bench
     - 993 lines per 1,000 cycles, 13 cycles
     - same

The lane's only failure was 92 unread inputs: the header's requester ID and reserved bits and the configuration bus's byte address, which the interface specification leaves unread. They were listed with that reason, and the lane was run again in full from the same layout, with that list as committed in 1f45528: SIGNOFF PASS, 27 checks passed and none failed.

The directory's IR drop peaks at the register files:

::

   fail drop/VDD: 0.79057 % (at most 0.4), 5.53 mV at g_bank[3].u_bank.u_occupancy.u_macro (217.276, 13.92)
   fail drop/VSS: 0.64 % (at most 0.4), 4.48 mV at g_bank[1].u_bank.u_occupancy.u_macro (91.324, 13.92)

Its eight register files at 2 mW each draw from M5 and M6 straps 5.4 um apart, and the M6 straps, which run east to west, are the partition's only feed (11 pin shapes per net). R8 tries denser straps.

The directory's mutant draw left seven survivors in all modules and five in control logic (two more proved equivalent): an input-queue head bit, a bank's busy term, a victim-table write-mask bit, a configuration pending flag, a hold-buffer free count, a pending-table drain level bit, an injected-byte counter bit, and in control logic the victim lookup's read request and dirty test, the pending table's notice index compare, and the reset of the victim valid bits. The testbench of commit 2e26092 adds exact reads of ``INJECTED``, more held lines than a hold buffer takes, eviction patterns that differ between entries, a victim in every set and a write-mask case. ``signoff run --only design,bench,mutants`` then caught 26 of 30 at the directory level and 19 of 20 in control logic, and the lane's draw stayed at 28 of 30. The top's draw stayed at 29 of 30 and 20 of 20 with that bench, in the CI run of its commit. Four survivors are left: the input queue's copy of the metered flag (a metered line never waited in the head register in the runs, which a better stimulus can reach), a bank's busy term (it only keeps the root clock gate open), a configuration pending flag that drops a register read only in the cycle before a drain (the register port's clock crossing gives no control of that cycle), and a drain-level bit that delays a drain by one count without losing one within a short test.
