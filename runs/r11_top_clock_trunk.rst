R11: the top's clock trunk, pin access and hold on extraction
=============================================================

R7 left the top with 73 routing markers, hold at FF short by 3.5 ps, ``reg_rst_n`` without a port buffer, and flat timing far off (setup -87.9 ps, hold -21.1 ps, core-clock skew 247.6 ps at SS). These layouts were built with the flow of commit 87b8455 on the partitions of R6 (the lane before its input-field gates and the directory before its new grid). The figures below are from ``signoff run --only routing,slack,electrical,clocks`` and the own flat timing check on the last of them.

Clock across the hierarchy
--------------------------

The partitions' clock pins sit at the middle of their north edges, up to 360 um from the ``clk`` port, and the tree builder reached them 84 to 167 ps after the root against a target of 36 ps, so every partition's registers were clocked late against the top's. The top now builds a trunk of its own after the register tree. A spine of ``BUFx16f`` buffers, one every 80 um, runs from the port down the west edge to the middle of the channel above the lanes and east along it to a root between the outer lanes. The root drives two equal halves of the lanes and a branch that crosses the directory on M7 to its pin, and a ``BUFx12`` leaf stands beside each pin. Pins that come in early get delay buffers while each one brings them nearer the latest. The register tree's root is then moved behind delay buffers on the spine net that best lines the top's registers up with the partitions' at FF and SS together (five ``BUFx4`` on the first spine net). The trunk's cells and nets are kept out of repair.

::

   u_lane1/clk    trunk clock_leaf_u_lane1   FF  143.4 ps, target  133.9 ps; SS  221.2 ps, target  204.5 ps
   own_flat_timing func slow: PASS (setup 15.3 / 0.0 ps, hold 30.7 / 0.0 ps, skew 61.6 ps)
   own_flat_timing func fast: PASS (setup 264.7 / 0.0 ps, hold 8.6 / 0.0 ps, skew 39.3 ps)

With the partitions on time, the top's hold repair no longer puts chains of buffers on the header inputs (875 such buffers in the south band before, none after).

Routing markers
---------------

The 68 end-of-line markers on M5 came from the partitions' abstracts. Eight pins of each lane and two of the directory have the partition's own wire leading into them, which the abstract gave as an obstruction exactly as wide as the pin and on its track. A top wire landing on the pin then ended against that obstruction. The abstract now carries each such stub as part of its pin, which is what it is. The pins, the blocked area and the timing views are unchanged.

The 5 markers on M6 were via stacks onto lane 1's completion pins, which stand every 0.096 um and are crossed by a single M6 track. M6 is now closed over each lane for global routing and obstructed over its north pins during routing, so the router reaches them on M5 from the channel. Two scan pins deep inside a lane obstruction keep their access from M6. With these keep-outs the router's first call stops at about 500 violations and a second call finishes, so the top's route stage calls it up to three times.

Hold and the port buffer
------------------------

The two hold misses were scan hops between crossbar buffers on differently gated branches, where the estimate at global route was up to 10 ps optimistic. The top's final stage now extracts, and while hold is under 8 ps it runs a round of hold repair with the fillers removed, incremental global routing, detailed placement and detailed routing of every touched net. One round took extracted hold from +2.1 to +11.2 ps with 1,230 buffers. ``buffer_ports`` passes by ``reg_rst_n``, whose only loads are its synchronizer's reset pins, so the buffer is inserted on that net by name and kept from the later repairs.

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - R11
   * - routing markers
     - 73
     - 0
   * - setup at SS, hold at FF (sign-off)
     - +9.4 ps, -3.5 ps
     - +40.1 ps, +7.5 ps
   * - electrical
     - fail, ``reg_rst_n``
     - pass
   * - flat setup, hold, skew at SS and FF
     - -87.9 ps, -21.1 ps, 247.6 and 160.5 ps
     - +15.3 ps, +8.6 ps, 61.6 and 39.3 ps
   * - global-route overflow after repair
     - 14
     - 6
   * - top's own cells, repair buffers
     - 46,800, 21,459
     - 47,189, 21,645

Not run on this layout: DRC, LVS, IR, power, mutants and the other checks of the whole sign-off, which the release run makes. The router's own report still lists 7 M5 spacing faults between top wires and partition obstructions at pins, which sign-off's routing check does not count (they were in R7 too). Skew across the trials of this layout ranged from 56.6 to 76.3 ps at SS.
