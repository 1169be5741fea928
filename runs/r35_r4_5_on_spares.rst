R35: R4-5 as a metal-only change on the spares
==============================================

Review row R4-5 is mended by the RTL change ``eco/spares/r4_5_fix.patch``. A writeback done of the spare entry's line whose set holds a valid way now reads the table under the notice priority, so that it clears the way of a duplicate dirty eviction in the cycle that frees the spare, and a new flop, ``flight_spare``, keeps the flight stage from counting that victim down a second time. In the spared directory the change takes one spare flop, one AOI22 and one NAND2, and moves one input of an existing AND, all in metal (``eco/spares/r4_5_fix.tcl``). The change is shown on paper here: release 1.3's layouts do not carry it.

A first map placed the victim logic's change clusters at the centres of their registers, and there the fix was 21.6 ps short at SS at 1.00 GHz and 60.0 ps short at 1.04 GHz. The clusters were moved for that reason, not the fix: ``vc1`` now stands at 200.5 um, 30.0 um, beside the queue head's compare with the spare entry, and ``vc2`` beside the flight stage and the overflow counter.

The change ran on copies of the spared directory of both revisions, built with the map and plan of commit 3471e76, as an ECO round: ``eco/open.tcl``, 18 pin moves by odb calls, and ``eco/close.tcl``, which routes the nets whose pins changed and extracts. No cell was added, removed, resized or moved, and the fill came back to the same places, so all 35,982 cells and 50,312 fill, tap and decap cells keep their masters and places. Of the 19 nets whose wiring differs, 18 are the change's. The router also moved one M3 jog of ``_29939_`` by 36 nm. The leaf clock net kept its wires and gained a branch, and its registers are clocked 0.3 to 0.7 ps later.

Cluster ``g21`` shares ``vc1``'s point and ``g08`` stands 5 um from ``vc2``. Their nearest cells, routed and timed the same way, took 3.5 um less wire in all and left the tightest path within 0.6 ps, so the change clusters' cells were taken and the grid clusters stay whole for other fixes.

Wire is the router's length at 1.00 GHz, before and after (the 1.04 GHz routes are within 0.3 um). Slack is the worst path through the pin or net after extraction: setup SS / hold SS / setup FF / hold FF, in ps.

.. list-table::
   :header-rows: 1

   * - net or pin
     - change
     - spare pin
     - wire (um)
     - 1.00 GHz
     - 1.04 GHz
   * - ``remap5133/B``
     - cut from ``_08951_``, joined to ``_08998_``
     -
     - 1.26, 1.35
     - 219.9 / 336.4 / 554.9 / 149.0
     - 180.9 / 340.5 / 516.2 / 151.1
   * - ``_08951_`` (not ``head_spare_done``)
     - joined
     - ``spare_vc1_aoi22_0/A1``, ``B1``
     - 12.24, 13.03
     - 62.6 / 293.6 / 475.5 / 135.3
     - 23.9 / 293.7 / 436.9 / 135.4
   * - ``_07009_`` (``queue_count[1]``, inverted)
     - joined
     - ``spare_vc1_aoi22_0/A2``
     - 29.75, 31.77
     - 309.0 / 303.9 / 599.9 / 133.8
     - 270.4 / 303.8 / 561.4 / 133.8
   * - ``_10788_`` (``queue_count[0]``)
     - joined
     - ``spare_vc1_aoi22_0/B2``
     - 12.46, 20.41
     - 254.4 / 338.7 / 575.1 / 149.6
     - 209.3 / 344.4 / 534.1 / 151.9
   * - ``r4_5_full_or_spare``
     - ``_31936_/A2`` and ``A3`` cut from ``_09000_`` and ``_07008_``, joined
     - ``spare_vc1_aoi22_0/Y``
     - new, 4.45
     - 62.6 / 293.6 / 475.5 / 133.8
     - 23.9 / 293.7 / 436.9 / 133.8
   * - ``_14408_`` (``head_spare_done``)
     - joined
     - ``spare_vc1_sdff_1/D``
     - 4.43, 7.88
     - 469.8 / 161.6 / 712.9 / 83.3
     - 430.7 / 162.1 / 674.2 / 83.6
   * - ``clknet_leaf_86__08085_``
     - joined
     - ``spare_vc1_sdff_1/CLK``
     - 27.02, 28.05
     - 273.8 / 100.5 / 608.4 / 40.1
     - 231.8 / 102.3 / 568.5 / 41.1
   * - ``net3208`` (``scan_en``)
     - joined
     - ``spare_vc1_sdff_1/SE``
     - 26.77, 26.82
     - held at 0
     - held at 0
   * - ``_06421_`` (scan out of ``flight_ways[1]``)
     - ``u_victims.queue[0][2]/SI`` cut, joined
     - ``spare_vc1_sdff_1/SI``
     - 1.69, 3.11
     - 834.5 / 70.6 / 906.6 / 26.7
     - 796.1 / 70.5 / 868.1 / 26.6
   * - ``r4_5_flight_spare_n``
     - ``u_victims.queue[0][2]/SI`` joined
     - ``spare_vc1_sdff_1/QN`` to ``spare_vc2_nand2_2/B``
     - new, 39.77
     - 273.8 / 100.5 / 608.4 / 40.1
     - 231.8 / 102.3 / 568.5 / 41.1
   * - ``net799`` (``flight_valid``)
     - joined
     - ``spare_vc2_nand2_2/A``
     - 1.12, 10.60
     - 197.0 / 329.7 / 569.4 / 159.9
     - 158.3 / 329.7 / 530.8 / 159.9
   * - ``r4_5_flight_counted_n``
     - ``_37066_/A`` cut from ``net800``, joined
     - ``spare_vc2_nand2_2/Y``
     - new, 5.90
     - 197.0 / 277.0 / 569.4 / 131.1
     - 158.3 / 280.0 / 530.8 / 132.3

The longest new wire, ``r4_5_flight_spare_n`` at 39.8 um, runs from the flop in ``vc1`` to the NAND in ``vc2`` and the next flop of the scan chain, off the critical path with +273.8 ps of setup slack. It is twice the 20 um that the plan takes as a cluster's reach, because the fix joins the queue head's logic to the flight stage's, which stand about 40 um apart. The tightest changed path runs from ``u_victims.queue[0][26]`` through the spare match, the AOI22 and the AO331 into ``g_bank[0].u_bank.u_input_queue.head[4]``, at +62.6 ps at 1.00 GHz and +23.9 ps at 1.04 GHz, against +63.4 ps and +24.9 ps for the tightest path through that AO331 before the change. The block's figures, one corner a session:

.. list-table::
   :header-rows: 1

   * - revision and corner
     - setup / hold before (ps)
     - setup / hold after (ps)
   * - 1.00 GHz, SS
     - +29.5 / +35.0
     - +29.5 / +35.0
   * - 1.00 GHz, FF
     - +244.0 / +14.8
     - +244.1 / +14.8
   * - 1.04 GHz, SS
     - +5.3 / +35.0
     - +5.3 / +35.0
   * - 1.04 GHz, FF
     - +228.6 / +14.8
     - +232.5 / +14.8

At FF and 1.04 GHz the output budgets' reference register changed, which gives the 3.9 ps. Endpoints are 16,461 against 16,459, with no slew, capacitance or fanout miss.

::

   eco round r4_5: cells added 0, removed 0, resized 0, moved 0
   eco round r4_5: nets routed again 17
   router violations: 0
   eco round r4_5, extracted      SS setup worst     29.5 TNS        0.0  hold worst     35.0 TNS       0.0 ps
   eco round r4_5, extracted      SS setup worst      5.3 TNS        0.0  hold worst     35.0 TNS       0.0 ps
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register
   own_scan_shift ciu_directory: PASS (4 chains, longest 1894 flops, 1958 shift cycles at 10 ns)
   XSTATE PASS: 660 samples of hdr_ready, cmd_valid and reg_ack known after reset

The close step counts signal nets only, and the leaf clock net is the 18th. The routed netlists of both revisions were proved equal to the synthesized netlist of the fixed RTL, register by register, with ``flight_spare`` paired to ``spare_vc1_sdff_1``, and that netlist was proved equal to the fixed RTL. ``$(ECO_CHECK)`` lists the top's two clocks, and the checker refuses ``reg_clk`` for the directory, which has no such port, so these proofs ran on a copy whose clock list holds ``clk`` alone. The spared netlist without the change and the change without the NAND's output ended without a proof (exit 2), and the change without the AND's input was proved different (exit 1). The new flop follows ``u_victims.flight_ways[1]`` in chain 0, and the scan shift passes every chain of both revisions with that chain list and fails with the old one. The four-state reset passes with the changed directory in both revisions. The testbench's twelve runs pass on the fixed RTL and with each revision's changed routed directory, but its mesh stop never sends a duplicate dirty eviction. The failing case is simulated only by a directed test of the victim unit, which fails two checks on the release RTL and passes on the fixed one.

Not run: the sign-off command, the GDS, the timing views, the top's flat timing with the changed directory, the TT corner and IR drop. The own spare check fails on the changed layouts, with 13 faults in each DEF and netlist, all on the pins of the three taken spares, because the maps do not yet list taken spares, and no rule writes the new chain list. The reference model is not changed.
