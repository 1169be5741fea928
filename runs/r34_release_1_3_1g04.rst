R34: Release 1.3, spare cells, 1.04 GHz revision
================================================

The 1.04 GHz revision of release 1.3 is release 1.2's 1.04 GHz revision (R30) of every level with the same spares as the 1.00 GHz revision (R33), put in by the same script on its own databases. The spare map of each level was made from the free sites of both revisions, so every spare has the same name and place in both. No timing ECO round was run again, because the spares load no timed net and their tie nets never switch. The sign-off shows the timing unchanged within 0.1 ps at every level. The figures come from the same builds as R33.

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - tie nets
     - other nets changed
     - ``nets_rerouted``
     - verdict
     - setup at SS (R30)
     - hold at FF (R30)
     - static IR drop
   * - lane
     - 354
     - 48
     - 0
     - 48
     - SIGNOFF PASS
     - +12.6 ps (+12.6)
     - +9.4 ps (+9.3)
     - 0.26%
   * - directory
     - 644
     - 86
     - 0
     - 86
     - SIGNOFF PASS
     - +15.3 ps (+15.3)
     - +14.4 ps (+14.4)
     - 0.18%
   * - top
     - 490
     - 64
     - 16, beside cluster ``aq1``, as in R33
     - 80
     - SIGNOFF PASS
     - +30.6 ps (+30.7)
     - +4.2 ps (+4.2)
     - 0.99%

The spares are counted against the revision's own start database, so the 2% of the plan is the revision's own (design review, R7-11).

The worst paths, from the sign-off's reports:

.. list-table::
   :header-rows: 1

   * - level
     - path
     - start
     - end
     - slack (ps)
     - data path
   * - lane
     - setup at SS
     - ``u_decode.write_offset[2]``
     - ``u_splitter.remaining[10]``
     - +12.6
     - 24 stages; largest SDFHx1 104.2, AO332x1 66.0, AND4x1 58.9
   * - lane
     - hold at FF
     - ``bank_credit[2]``
     - ``u_egress.returned[2]``
     - +9.4
     - 4 stages; largest AND2x2 16.7, BUFx4 16.5
   * - directory
     - setup at SS
     - ``g_bank[2].u_bank.s1_from_table``
     - ``g_bank[2].u_bank.s2_occupancy[19]``
     - +15.3
     - 22 stages; largest FAx1 85.3, SDFHx1 60.3, OR4x1 50.2
   * - directory
     - hold at FF
     - ``g_bank[0].u_bank.s1_record[32]``
     - ``g_bank[0].u_bank.s1_record[31]``
     - +14.4
     - 2 stages; SDFHx1 39.8
   * - top
     - setup at SS
     - ``u_arbiter.g_queue[3].u_queue.read_select[3]``
     - ``u_arbiter.channel_command[23]``
     - +30.6
     - 12 stages; largest SDFHx1 161.8, HB1xp67 78.9, BUFx5 77.3
   * - top
     - hold at FF
     - ``u_arbiter.g_queue[2].u_queue.write_select[0]``
     - ``u_arbiter.g_queue[2].u_queue.write_select[1]``
     - +4.2
     - 2 stages; SDFHx1 36.8

Own checks, all passed: flat timing at 0.9615 ns (setup +4.8 ps at SS, hold +4.4 ps at FF, skew 79.6 ps at SS and 54.5 ps at FF), SLVT 2.32% over the hierarchy, idle power 11.99% (4.010 mW against 33.446 mW), the scan shift through every chain, the four-state reset on the routed netlists, the spare check, the constraints' proof and the last rounds' qualification of R30.

The clean build of commit ff66344 (R33) gave the same figures with the release bars:

::

   SIGNOFF PASS ciu_lane_spares_1g04: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ciu_directory_spares_1g04: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS jawfish_ciu_spares_1g04: 31 passed; not applicable: antenna, rebuilt, faults
