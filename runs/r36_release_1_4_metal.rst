R36: release 1.4, review rows R4-5 and R8-3 in metal on the spared directory
============================================================================

Release 1.4 makes R4-5's fix, mapped on paper in R35, for real on release 1.3's spared directory of both revisions, and adds R8-3, which the review of the change found: a duplicate dirty eviction into a set that is not full took both ways, and the writeback done cleared only way 0. ``make r14`` runs ``eco/spares/metal.tcl`` with ``eco/spares/r4_5_fix.tcl`` on ``build/spares/<revision>/ciu_directory``. The R8-3 part is one more moved input: way 1's clear was a NOR3 of way 1's hit terms and way 0's hit, and that input now sits on the victim cluster's tie-low net. The change was first made without it and timed, then made again with it. Both revisions below are the second.

The working build ran from commit 2e23128, which added R8-3, to commit 48d4c2d, whose later changes are configurations' comments, the 1.04 GHz workload period, checks and records, on a build whose releases 1.1 to 1.3 equal, file for file, a build of commit 7b4306d (R38). The script's report, the same in both revisions but for the slack::

   metal change r4_5_fix: cells added, removed, resized or moved 0
   metal change r4_5_fix: signal nets routed again 18: _06421_ _07008_ _07009_ _08951_ _08998_ _09000_ _10788_ _14408_ _25472_ net3208 net799 net800 r4_5_flight_counted_n r4_5_flight_spare_n r4_5_full_or_spare spare_vc1_lo spare_vc2_hi spare_vc2_lo
   metal change r4_5_fix: clock nets joined 1: clknet_leaf_86__08085_
   router violations: 0
   metal change r4_5_fix: spare_vc1_sdff_1 joins chain 0 after u_victims.flight_ways\[1\]$_DFFE_PP_
   metal change r4_5_fix, extracted SS setup worst     29.5 TNS        0.0  hold worst     35.0 TNS       0.0 ps  (1.00 GHz)
   metal change r4_5_fix, extracted SS setup worst      5.3 TNS        0.0  hold worst     35.0 TNS       0.0 ps  (1.04 GHz)

``scripts/net_changes.py`` finds 20 nets whose wiring differs from release 1.3's in each revision: the 18 signal nets above, the leaf clock net, which kept its wires and gained a branch, and ``_29939_``, untouched, on which the router moved one M2 and M3 jog by 36 nm beside the new wires, as in R35. The sign-off's ``nets_rerouted`` counts the same 20. No cell, fill included, changed master, place or orientation.

Paths through the changed nets
------------------------------

Slack of the worst path through each net, extracted, one corner a session (``eco/spares/paths.tcl``): setup at SS / hold at SS / setup at FF / hold at FF, in ps. ``_25484_`` is way 1's clear, the NOR3's output, and ``_25472_`` the way-0 hit that it no longer reads.

.. list-table::
   :header-rows: 1

   * - net
     - 1.00 GHz
     - 1.04 GHz
     - worst setup path at SS, 1.00 GHz
   * - ``r4_5_full_or_spare``
     - +62.5 / +293.6 / +475.4 / +133.9
     - +23.7 / +293.8 / +436.8 / +133.7
     - ``u_victims.queue[0][26]$_DFFE_PP_/QN`` to ``g_bank[0].u_bank.u_input_queue.head[4]$_DFFE_PP_/D``
   * - ``r4_5_flight_spare_n``
     - +273.4 / +101.0 / +608.3 / +40.4
     - +230.4 / +102.9 / +567.9 / +41.3
     - ``spare_vc1_sdff_1/QN`` to ``u_victims.spill_count[6]$_SDFF_PP0_/D``
   * - ``r4_5_flight_counted_n``
     - +195.8 / +277.5 / +568.8 / +131.2
     - +157.0 / +281.3 / +530.3 / +132.9
     - ``u_victims.flight_valid$_SDFF_PP0_/QN`` to ``u_victims.overflow_count[6]$_SDFFE_PP0P_/D``
   * - ``_06421_``
     - +253.5 / +70.6 / +589.8 / +26.7
     - +215.2 / +70.6 / +551.5 / +26.7
     - ``u_victims.flight_ways[1]$_DFFE_PP_/QN`` to ``u_victims.overflow_count[6]$_SDFFE_PP0P_/D``
   * - ``_07008_``
     - +155.1 / +99.4 / +528.4 / +41.0
     - +113.8 / +101.4 / +488.4 / +41.9
     - ``u_victims.queue_count[0]$_SDFF_PP0_/QN`` to ``g_bank[0].u_bank.u_input_queue.head[4]$_DFFE_PP_/D``
   * - ``_07009_``
     - +131.2 / +115.9 / +516.4 / +46.7
     - +93.1 / +115.4 / +478.1 / +46.5
     - ``u_victims.queue_count[1]$_SDFF_PP0_/QN`` to ``g_bank[0].u_bank.u_input_queue.head[4]$_DFFE_PP_/D``
   * - ``_08951_``
     - +62.5 / +161.7 / +475.4 / +83.3
     - +23.7 / +162.2 / +436.8 / +83.6
     - ``u_victims.queue[0][26]$_DFFE_PP_/QN`` to ``g_bank[0].u_bank.u_input_queue.head[4]$_DFFE_PP_/D``
   * - ``_08998_``
     - +219.9 / +317.2 / +553.9 / +149.2
     - +181.0 / +319.8 / +515.3 / +150.4
     - ``u_victims.queue[0][38]$_DFFE_PP_/QN`` to ``g_bank[0].u_bank.u_input_queue.head[4]$_DFFE_PP_/D``
   * - ``_09000_``
     - +422.8 / +235.7 / +692.9 / +106.7
     - +385.0 / +234.7 / +654.9 / +106.3
     - ``u_victims.queue_count[1]$_SDFF_PP0_/QN`` to ``u_victims.queue[1][24]$_DFFE_PP_/D``
   * - ``_10788_``
     - +252.8 / +240.9 / +574.6 / +107.4
     - +210.4 / +244.2 / +534.6 / +108.8
     - ``u_victims.queue_count[0]$_SDFF_PP0_/QN`` to ``g_bank[0].u_bank.u_input_queue.head[4]$_DFFE_PP_/D``
   * - ``_14408_``
     - +127.2 / +161.7 / +527.2 / +83.3
     - +88.2 / +162.2 / +488.4 / +83.6
     - ``u_victims.queue[0][26]$_DFFE_PP_/QN`` to ``u_victims.older_marks[62]$_SDFFE_PP0P_/D``
   * - ``_25472_``
     - +173.0 / +264.0 / +409.3 / +129.9
     - +134.5 / +264.0 / +370.8 / +129.9
     - ``g_bank[0].u_bank.u_victims.u_macro/rdata_out[23]`` to ``u_victims.way_valid[0][0]$_SDFFE_PP0P_/D``
   * - ``_25484_``
     - +195.5 / +283.0 / +420.7 / +140.2
     - +157.0 / +283.0 / +382.2 / +140.2
     - ``g_bank[0].u_bank.u_victims.u_macro/rdata_out[38]`` to ``u_victims.way_valid[35][1]$_SDFFE_PP0P_/D``
   * - ``net3208``
     - none / none / none / none
     - none / none / none / none
     - none
   * - ``net799``
     - +192.5 / +327.1 / +557.1 / +160.4
     - +154.0 / +327.1 / +518.7 / +160.3
     - ``u_victims.flight_valid$_SDFF_PP0_/QN`` to ``u_victims.overflow_count[6]$_SDFFE_PP0P_/D``
   * - ``net800``
     - +192.5 / +261.4 / +557.1 / +119.6
     - +154.0 / +261.7 / +518.7 / +119.9
     - ``u_victims.flight_valid$_SDFF_PP0_/QN`` to ``u_victims.overflow_count[6]$_SDFFE_PP0P_/D``
   * - ``clknet_leaf_86__08085_``
     - none / none / none / none
     - none / none / none / none
     - none

The tightest new path runs from the queue head through the spare match, the AOI22 and the AO331 into bank 0's input queue, at +62.5 ps at 1.00 GHz and +23.7 ps at 1.04 GHz, as in R35. The flop's scan output to the next flop's scan input holds +40.4 ps at FF, and the leaf's other registers are clocked 0.3 to 0.7 ps later than before (R35), so the leaf's hold is not at risk with one more sink (design review, R7-6). ``net3208`` is ``scan_en`` and is held at 0 in functional timing.

Qualification against release 1.3
---------------------------------

Each mode and corner of the directory and the top was timed on release 1.3's and release 1.4's layout of the same revision, one session each, and compared (``make own_r14_qualify``). Each pair is release 1.3's figure, then release 1.4's, in ps.

.. list-table::
   :header-rows: 1

   * - level and revision
     - mode, corner
     - setup WNS
     - hold WNS
     - endpoints
   * - directory, 1.00 GHz
     - func, SS / func, FF
     - +29.5, +29.5 / +244.0, +244.1
     - +35.0, +35.0 / +14.8, +14.8
     - 16,459, 16,461
   * - directory, 1.00 GHz
     - shift, SS / shift, FF
     - +3695.9, +3696.0 / +3844.0, +3844.1
     - +35.0, +35.0 / +14.8, +14.8
     - 16,459, 16,461
   * - directory, 1.04 GHz
     - func, SS / func, FF
     - +5.3, +5.3 / +228.6, +228.7
     - +35.0, +35.0 / +14.8, +14.8
     - 16,459, 16,461
   * - directory, 1.04 GHz
     - shift, SS / shift, FF
     - +3695.9, +3695.9 / +3844.0, +3844.1
     - +35.0, +35.0 / +14.8, +14.8
     - 16,459, 16,461
   * - top, 1.00 GHz
     - func, SS / func, FF
     - +8.0, +8.0 / +304.9, +304.9
     - +25.3, +25.3 / +4.4, +4.4
     - 18,511, 18,511
   * - top, 1.04 GHz
     - func, SS / func, FF
     - +7.1, +7.1 / +285.6, +285.6
     - +25.3, +25.3 / +4.4, +4.4
     - 18,511, 18,511

The top's shift mode is equal in both revisions (+659.7 / +842.5 setup, +25.3 / +4.4 hold). In every mode and corner of the directory the two new endpoints are ``spare_vc1_sdff_1/D`` and ``spare_vc1_sdff_1/SI``, and no endpoint is gone. No slew, capacitance or fanout limit is missed in either layout.

Proofs, masks, spares and chains
--------------------------------

* The fixed RTL's netlist, synthesized into ``build/r14/synth/ciu_directory``, is proved equal to the RTL, and the routed netlist of each revision equal to that netlist, register by register with ``flight_spare`` paired to ``spare_vc1_sdff_1``, with the directory's clock alone (``make own_r14_proof``): ``Verdict: EQUIVALENT (exit 0)`` twice. The netlist without the moved AND input is proved different (``NOT-EQUIVALENT (exit 1)``, ``make own_r14_proof_bad``). Before R8-3 was added, the same routed netlist with only ``remap5182/B`` on the tie net was proved equal to the netlist of the RTL with R8-3, which is how the pin was found.
* The mask list (``make own_masks``), release 1.3's GDS against release 1.4's, the same for both revisions and for the directory and the top: 10 of the directory's 34 layers and of the top's 44 differ, M2, M3, M4, M5, M6 and V1 to V5, and no base layer. M1 shows no difference in the GDS, although the router's report names short M1 wires on the new nets. Those lie within shapes that release 1.3's M1 already holds, such as the cells' pins, which was not traced shape by shape. With one spare moved by one site the script reports well, fin, gate, gate cut, active, both selects, LIG, LISD, V0, SDT, the boundary and M1 (``make own_masks_bad``).
* The spare check of release 1.4 (``make own_spares_r14``) passes with the three used spares off their tie nets and ``remap5182/B`` on ``spare_vc2_lo``, every other spare tied as before. It fails on release 1.3's layouts judged as release 1.4's (56 faults) and on an unused input joined to ``scan_en`` (2 faults).
* The directory's chain 0 holds 1,894 flops, with ``spare_vc1_sdff_1`` after ``u_victims.flight_ways[1]``. The scan shift passes every chain of both revisions (longest 1,894 flops, 1,958 shift cycles), the floorplan check traces the chains in the routed layout with the used spare flop on chain 0 and the 49 unused ones on none, and it fails on release 1.3's directory with release 1.4's map.
* The four-state reset passes on the RTL and on the routed netlists of both revisions (660 samples known after reset).
* The lanes' and the top's DEF, netlist and parasitics equal release 1.3's byte for byte (``make own_r14_unchanged``).

Sign-off of the working build
-----------------------------

All six configurations of release 1.4 were run with ``--record`` on the working build, and each gives SIGNOFF PASS with the lock check: ``ciu_lane_r14`` and ``_1g04`` (28 checks passed), ``ciu_directory_r14`` and ``_1g04`` (29), ``jawfish_ciu_r14`` and ``_1g04`` (29). The directory's frozen check keeps ports, pins, pin order, outline, placement, base layers and clock tree, and the wiring of every layer but the change's nets, with ``cells_added``, ``cells_moved``, ``cells_removed`` and ``cells_resized`` at 0 and ``nets_rerouted`` 20, the script's 18 signal nets and one clock net and the one untouched net above. Static drop is 0.26% in the lane, 0.18% in the directory and 0.97% (0.99% at 1.04 GHz) at the top, and the directory's synthesized netlist of the fixed RTL holds 30,517 cells against release 1.3's 30,288.

The worst setup path at SS and the worst hold path at FF of each level, from the sign-off's timing reports:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - path
     - hold at FF (ps)
     - path
   * - ``ciu_lane_r14``
     - +22.4
     - ``u_meter.bucket[72]$_SDFF_PP0_`` to ``u_meter.bucket[92]$_SDFF_PP0_``
     - +9.2
     - ``bank_credit[2]`` to ``u_egress.returned[2]$_SDFF_PP0_``
   * - ``ciu_lane_r14_1g04``
     - +12.6
     - ``u_decode.write_offset[2]$_DFFE_PP_`` to ``u_splitter.remaining[10]$_DFFE_PP_``
     - +9.4
     - ``bank_credit[2]`` to ``u_egress.returned[2]$_SDFF_PP0_``
   * - ``ciu_directory_r14``
     - +39.3
     - ``g_bank[0].u_bank.u_occupancy.u_macro`` to ``g_bank[0].u_bank.s2_occupancy[19]$_DFF_P_``
     - +14.4
     - ``g_bank[0].u_bank.s1_record[32]$_DFF_P_`` to ``g_bank[0].u_bank.s1_record[31]$_DFF_P_``
   * - ``ciu_directory_r14_1g04``
     - +15.3
     - ``g_bank[2].u_bank.s1_from_table$_DFF_P_`` to ``g_bank[2].u_bank.s2_occupancy[19]$_DFF_P_``
     - +14.4
     - ``g_bank[0].u_bank.s1_record[32]$_DFF_P_`` to ``g_bank[0].u_bank.s1_record[31]$_DFF_P_``
   * - ``jawfish_ciu_r14``
     - +45.6
     - ``u_arbiter.aside_turn[1]$_SDFF_PP0_`` to ``u_arbiter.g_queue[0].u_queue.head_ready$_SDFF_PP0_``
     - +4.1
     - ``u_arbiter.g_queue[2].u_queue.write_select[0]$_SDFFE_PP1P_`` to ``u_arbiter.g_queue[2].u_queue.write_select[1]$_SDFFE_PP0P_``
   * - ``jawfish_ciu_r14_1g04``
     - +30.6
     - ``u_arbiter.g_queue[3].u_queue.read_select[3]$_SDFFE_PP0P_`` to ``u_arbiter.channel_command[23]$_DFF_P_``
     - +4.2
     - ``u_arbiter.g_queue[2].u_queue.write_select[0]$_SDFFE_PP1P_`` to ``u_arbiter.g_queue[2].u_queue.write_select[1]$_SDFFE_PP0P_``

The lanes' and the top's figures equal release 1.3's (R33, R34), and the directory's too, because the tightest paths of the directory do not pass through the change.

Not run
-------

The TT corner was not checked for the change beyond the sign-off's own runs. Flat timing of the whole hierarchy was run on release 1.4's netlists by the own check and gives release 1.3's figures (+8.0 ps and +4.8 ps setup at SS, +4.4 ps hold at FF, skew 79.6 ps).
