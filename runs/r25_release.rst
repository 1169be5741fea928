R25: release runs of both revisions from the corrected RTL
==========================================================

The release bars of the sign-off command (``signoff run --release``: nothing open, and the main figures compared with ``signoff.csv``) were run on all six levels of both revisions, from a clean checkout in a folder beside the locked limits, so the lock check ran too. Each level was built again to GDS, and the ECO round run again, with 8 threads (``make signoff_eco_build``) from commit 2f05af9, whose design, constraints, flow and sign-off configurations equal those of R23's commit 51c82d3 and whose testbench holds the two cases of review row R5-6. The partitions ran with 4 threads each, two at a time, at commit 2f05af9, whose ``signoff.csv`` holds R23's and R24's partition figures. The tops ran side by side with 7 threads each at commit 2b246be, which adds the tops' figures to ``signoff.csv``, the records and the documents, and empties the pending list.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - ``ciu_lane``
     - SIGNOFF PASS, 29 checks
   * - ``ciu_directory``
     - SIGNOFF PASS, 29 checks
   * - ``jawfish_ciu``
     - SIGNOFF PASS, 30 checks
   * - ``ciu_lane_1g04``
     - SIGNOFF PASS, 30 checks
   * - ``ciu_directory_1g04``
     - SIGNOFF PASS, 30 checks
   * - ``jawfish_ciu_1g04``
     - SIGNOFF PASS, 31 checks

The first run of the 1.00 GHz top failed power, ir, levels and record with an error and no figure::

   ERROR power        0 of 1 items passed, 1022 s
           error run: macro.report: there is no file build/signoff_ciu_lane/report.json

The top reads each partition's own run from ``build/signoff_<level>``, and the partitions' release runs had been written to ``build/release_<level>``. Links from the first names to the second were made, and both tops were run again. The 1.04 GHz top's first run was stopped for the same reason before it ended.

Every recorded figure of the six runs equals R23's and R24's, within rounding (the top's workload power 65.13 mW against 65.129 mW), because the build repeats exactly. The verdict lines::

   SIGNOFF PASS ciu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ciu_directory: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jawfish_ciu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ciu_lane_1g04: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ciu_directory_1g04: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS jawfish_ciu_1g04: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks were not run again in this checkout. They passed in R23 and R24 on netlists of the same design, constraints and flow, whose sign-off figures this run repeats. Release 1.1 (tag ``v1.1``) is the 1.00 GHz revision of the corrected RTL with the 1.04 GHz revision's ECO scripts.
