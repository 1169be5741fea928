R33: Release 1.3, spare cells, 1.00 GHz revision
================================================

Release 1.3 puts spare cells into release 1.2's routed databases of every level (the plan, Spare cells). The maps in ``eco/spares`` were made by ``scripts/spare_map.py`` from the plan and the start layouts of both revisions, and ``make spares`` put them in. The figures below were first taken in the working build, made by the scripts and maps of release 1.3 before its commit, and then from one clean ``make -j 3 signoff`` of commit ff66344 with the release bars, whose results end this record.

Cells and wires
---------------

No cell of the start moved, was resized or was removed other than fill, at any level of either revision. The insertion's report and the sign-off's frozen check agree on the cells. The nets differ: the script counts the tie nets it routed, while the sign-off's ``nets_rerouted`` counts every net whose wiring differs from the start's, new nets included. ``scripts/net_changes.py`` on each final DEF against its start accounts for the whole difference.

.. list-table::
   :header-rows: 1

   * - level
     - spares
     - tie cells
     - cells added (sign-off)
     - tie nets (script)
     - other nets changed
     - ``nets_rerouted`` (sign-off)
   * - lane
     - 306
     - 48
     - 354, 1.45%
     - 48
     - 0
     - 48
   * - directory
     - 558
     - 86
     - 644, 1.82%
     - 86
     - 0
     - 86
   * - top
     - 426
     - 64
     - 490, 1.71%
     - 64
     - 16
     - 80

::

   eco round spares: cells added 490, removed 0, resized 0, moved 0
   eco round spares: tie nets routed 64, left unrouted 0
   router violations with every other wire held: 3
   router violations: 0
   eco round spares, extracted    SS setup worst      8.0 TNS        0.0  hold worst     25.3 TNS       0.0 ps
   eco round spares, extracted    FF setup worst    305.0 TNS        0.0  hold worst      4.4 TNS       0.0 ps

In the partitions the tie nets were routed in a copy of the layout in which every other net is a special net with fixed wiring, and no other wire changed. At the top that copy left three cut-spacing faults on V4 between the tie nets of cluster ``aq1`` and held vias, because the router does not keep every rule against special wiring. The router then mended them in the layout itself, and moved 15 signal wires and one leaf clock wire (``clknet_leaf_96_clk``, a short M2 piece, 99.8% of its wire kept), all within 2 um of ``aq1``. No wire on M6 to M9 changed, and the top's configuration keeps those layers. The top's worst setup path in the flow's extraction went from +9.0 ps to +8.0 ps, and in the sign-off from +46.7 ps to +45.6 ps.

The same count explains release 1.2's figures, where the functional ECO's report gave 1,322 nets routed again and its frozen check 3,392. The report counted the signal nets that the edit touched and that still existed (918 new, 322 with changed pins, 82 on moved or resized cells). The frozen check also counts the 171 removed nets, 12 clock nets on edited cells, and 1,887 nets that no edit touched but that the incremental global route, left with an overflow of 1,077 in the north strip, and the detailed router laid again, all in that strip: 1,322 + 171 + 12 + 1,887 = 3,392.

Three earlier ways were tried and left. The timing ECO's own close step (incremental global route and detailed route in the layout) changed 28, 63 and 754 nets that no edit touched, the top's up to M7 and 115 of them for more than three quarters of their length. Holding the wires as routing blockages left 8, 18 and 8 faults at line ends and corners, which blockages do not carry, and mending them in the layout changed 18 clock nets of the top, among them trunk nets, because neither the site search nor the held copy kept the clock nets' double spacing. Closing each fault's spot to the tie nets on a further pass raised the top's faults from 3 to 6 and 11. The sites are now chosen clear of every wire at its own rule's spacing, and the held copy keeps the clock nets' spacing.

Both revisions carry the same spares with the same names at the same places. The directory's 86 and the top's 64 tie nets are routed alike in both revisions, and five of the lane's 48 are not (design review, R7-10).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - static IR drop
     - utilization
     - leakage (TT)
   * - lane
     - SIGNOFF PASS
     - +22.4 ps (release 1.2: +22.4)
     - +9.2 ps (+9.3)
     - 0.26%
     - 58.25% (57.78), spares 0.48 points
     - 0.1421 mW (0.1421)
   * - directory
     - SIGNOFF PASS
     - +39.3 ps (+39.3)
     - +14.4 ps (+14.4)
     - 0.18%
     - 54.07% (53.57), spares 0.50 points
     - 1.0612 mW (1.0611)
   * - top
     - SIGNOFF PASS
     - +45.6 ps (+46.7)
     - +4.1 ps (+4.1)
     - 0.97%
     - 74.73% (74.66), spares 0.08 points
     - 0.0368 mW (0.0367)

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
     - ``u_meter.bucket[72]``
     - ``u_meter.bucket[92]``
     - +22.4
     - 24 stages; largest FAx1 110.3, SDFHx1 80.1, AO332x1 79.4
   * - lane
     - hold at FF
     - ``bank_credit[2]``
     - ``u_egress.returned[2]``
     - +9.2
     - 4 stages; largest AND2x2 16.7, BUFx4 16.5
   * - directory
     - setup at SS
     - ``g_bank[0].u_bank.u_occupancy.u_macro``
     - ``g_bank[0].u_bank.s2_occupancy[19]``
     - +39.3
     - 21 stages; largest fakeregfile_64x64 239.8, FAx1 69.6, OR4x1 46.1
   * - directory
     - hold at FF
     - ``g_bank[0].u_bank.s1_record[32]``
     - ``g_bank[0].u_bank.s1_record[31]``
     - +14.4
     - 2 stages; SDFHx1 39.8
   * - top
     - setup at SS
     - ``u_arbiter.aside_turn[1]``
     - ``u_arbiter.g_queue[0].u_queue.head_ready``
     - +45.6
     - 18 stages; largest SDFHx1 127.8, AND3x1 74.4, OA33x2 71.8
   * - top
     - hold at FF
     - ``u_arbiter.g_queue[2].u_queue.write_select[0]``
     - ``u_arbiter.g_queue[2].u_queue.write_select[1]``
     - +4.1
     - 2 stages; SDFHx1 36.8

Every configuration keeps ports, pins, pin order, outline, clock tree, placement, logic, netlist and base layers, the spares, their tie cells and nets and the fill excepted, and the frozen check passed with them. The constrained, clocks, structure, equivalence and crossings checks accept the spare flops with their tied clocks (design review, R7-1 and R7-9).

Own checks
----------

All passed on the spared netlists: flat timing across the hierarchy (setup +8.0 ps at SS, hold +4.4 ps at FF, skew 79.6 ps at SS and 54.5 ps at FF, after the check learned to skip clock pins without a clock), SLVT 2.21% over the hierarchy, idle power 11.98% (4.006 mW against 33.427 mW), the scan shift of 25 chains through the top and 4 in each partition, the floorplan check (39 spare flops of the top on no chain), the four-state reset on the RTL and on the routed netlists of both revisions, and the spare check of both revisions with the maps made again from the plan. The spare check failed on each of its bad inputs (a spare moved by one site, an input on ``scan_en``, a cluster short of one kind, a map without cluster ``mt0``).

Not run: a gate-level simulation of a spare's use. The spares' leakage is in the sign-off's power figures and in the idle-power check, and changes neither by more than 0.1 uW.

Clean build
-----------

One ``make -j 3 signoff THREADS=8 SIGNOFF_RECORD= SIGNOFF_FLAGS=--release`` from a clean checkout of commit ff66344, beside the locked limits, took 87 minutes and ended with exit 0. Every sign-off run of it carried the release bars, with the lock checked and the record compared with ``runs/signoff.csv`` (``record``: 20 of 20 items at the partitions, 21 of 21 at the tops):

::

   SIGNOFF PASS ciu_lane_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ciu_directory_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS jawfish_ciu_spares: 31 passed; not applicable: antenna, rebuilt, faults

Its spared DEFs of all six levels and revisions are equal byte for byte to the working build's, and so are its figures: setup, hold, drop, cells added and ``nets_rerouted`` as in the tables above. Every own check of both revisions passed in it (flat timing, SLVT, idle power, scan shift, floorplan, the four-state reset on the RTL and on both revisions' netlists, the constraints' proof, the rounds' qualification, the spare maps and the spare check). ``make handoff`` then wrote 27 files a revision, with the same checksums as the working build's hand-off. ``make own_model_arcs`` ran on the working build's views, which equal the clean build's in their inputs, and passed.
