R29: release 1.2, both revisions from one clean build
=====================================================

Release 1.2 was built and judged from a clean checkout of commit 61f8acb with one ``make -j 3 signoff`` (8 threads, 4 jobs a sign-off run), in a folder beside the locked limits, so that the lock check ran. Every figure of this record comes from that build, except those of the two stopped builds below, of commits 1fc4b3a and b4762b2, which are named where they are given. The build rebuilt release 1.1's databases, the functional ECO of the top (the 1.00 GHz revision), the timing ECO rounds (the 1.04 GHz revision), the sign-off command on six levels and the project's own checks. The 1.04 GHz figures are recorded in R30.

A first clean build of commit 1fc4b3a was stopped. Its functional ECO's timing step repaired slew on the extracted database, which resized one cell, and the incremental global route then ripped up 91 nets of the north strip. Three router passes ended with 1,279 violations (273 shorts, 2 opens). Commit b4762b2 moved the slew margin into the repair before routing, and left the timing step with threshold swaps and sizes. That build's partitions had passed their sign-off at 1.00 GHz (lane and directory) and at 1.04 GHz (lane).

Release 1.1's databases
-----------------------

The rebuilt databases of release 1.1 equal R23's byte for byte: ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds`` of ``ciu_lane``, ``ciu_directory`` and ``jawfish_ciu``, and the partitions' views (Liberty at SS, TT and FF, and LEF), although the views were written again after the change to ``flow/views.tcl`` of commit 8acddd1. The partitions of release 1.2 are these files, linked.

A second clean build, of commit b4762b2, was stopped at the top's first 1.04 GHz round. The round swapped 38 thresholds and touched no net, but closing the incremental global route ripped up nets of the north strip, and two nets that no edit had touched were routed longer, with 347 ps of slew against the limit of 320 ps. The round failed its qualification (4 slew misses against none in the baseline). Commit 61f8acb lets a step of the top that touches no net keep every wire.

This build (commit 61f8acb) also rebuilt the 1.04 GHz revision's partitions equal byte for byte to R24's (``final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds`` and the Liberty views), since their rounds did not change.

Functional ECO
--------------

The equivalence checker named 51 changed registers by name and paired 54 others by behaviour, and the patch script's simulation found 56 changed registers, the 51 and 5 of the 54 (the queues' ``write_select[0]`` and one ``read_select[4]``). The first pass of the patch reused a routed net that differs from the new one where a queue entry's line equals the notice line, and the proof found it; the second pass was proved equal to the new netlist, register by register.

::

   changed points 56
   new registers 60
   cells copied 820, inverters 22, flops added 60, cells removed 171
   patch pass 1: Verdict: NOT-EQUIVALENT (exit 1)
   patch pass 2: Verdict: EQUIVALENT (exit 0): ... mode strict, register by register
   eco round functional: cells added 918, removed 171, resized 98, moved 19
   eco round functional: nets routed again 1322
   router violations: 0
   eco round functional, extracted SS setup worst    -92.5 TNS     -540.7  hold worst     25.3
   eco round functional_timing: cells added 0, removed 0, resized 31, moved 0
   eco round functional_timing: no net touched, every wire kept
   eco round functional_timing, extracted SS setup worst      9.0 TNS        0.0  hold worst     25.3
   eco round functional_timing, extracted FF setup worst    305.0 TNS        0.0  hold worst      4.4
   routed netlist against the new netlist: Verdict: EQUIVALENT (exit 0), mode strict, register by register
   new netlist against the new RTL: Verdict: EQUIVALENT (exit 0), mode replace

Sign-off at 1.00 GHz
--------------------

Every level gives SIGNOFF PASS, with the lock check run, and the figures were recorded in ``runs/signoff.csv``:

::

   SIGNOFF PASS ciu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ciu_directory: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jawfish_ciu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... setup_slack_ns=0.046653 hold_slack_ns=0.00414 ... power_mw=65.26 ... eco_cells_pct=3.3534

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - IR drop (VDD, VSS)
     - power
     - cells
   * - ``ciu_lane``
     - +22.4 ps
     - +9.3 ps
     - 0.26%, 0.26%
     - 6.30 mW
     - 24,358 placed, 21,589 after synthesis
   * - ``ciu_directory``
     - +39.3 ps
     - +14.4 ps
     - 0.16%, 0.18%
     - 35.84 mW
     - 35,330 placed, 30,288 after synthesis
   * - ``jawfish_ciu_eco``
     - +46.7 ps
     - +4.1 ps
     - 0.72%, 0.97%
     - 65.26 mW
     - 28,689 placed, 19,245 after synthesis

The top's ``[frozen]`` check against release 1.1's routed top passed with 918 cells added, 171 removed, 104 resized and 19 moved, and 3,392 nets routed again, so the cells added and moved are 3.35% of the start's cells (goal at most 5%). The partitions' figures equal R23's, because their layouts are R23's. The bench of every level passes its 12 runs: 990 lines per 1,000 cycles for the least lane over eight draws (draws between 990 and 991 in the figures), 13 cycles from header to command, and a shared rate of 554 and 513 with random steering, where R23 had 587 and 568 before the bench drew one random value a statement (R28). Coverage of the top is 99.8% of lines and branches, and the mutants are caught at 96.7% (29 of 30, with survivor 30, a stage of the core reset synchronizer stuck at 1) and 100% of the control mutants.

The worst paths, from the sign-off's reports:

.. list-table::
   :header-rows: 1

   * - run
     - path
     - start
     - end
     - slack (ps)
     - data path
   * - ciu_lane
     - setup at SS
     - u_meter.bucket[72]$_SDFF_PP0_
     - u_meter.bucket[92]$_SDFF_PP0_
     - +22.4
     - 24 stages; largest FAx1_ASAP7_75t_L 110.3, SDFHx1_ASAP7_75t_L 80.1, AO332x1_ASAP7_75t_R 79.4
   * - ciu_lane
     - hold at FF
     - bank_credit[2]
     - u_egress.returned[2]$_SDFF_PP0_
     - +9.3
     - 4 stages; largest AND2x2_ASAP7_75t_R 16.7, BUFx4_ASAP7_75t_R 16.5, SDFHx1_ASAP7_75t_R 1.7
   * - ciu_directory
     - setup at SS
     - g_bank[0].u_bank.u_occupancy.u_macro
     - g_bank[0].u_bank.s2_occupancy[19]$_DFF_P_
     - +39.3
     - 21 stages; largest fakeregfile_64x64 239.8, FAx1_ASAP7_75t_L 69.6, OR4x1_ASAP7_75t_SL 46.1
   * - ciu_directory
     - hold at FF
     - g_bank[0].u_bank.s1_record[32]$_DFF_P_
     - g_bank[0].u_bank.s1_record[31]$_DFF_P_
     - +14.4
     - 2 stages; largest SDFHx1_ASAP7_75t_R 39.8, SDFHx1_ASAP7_75t_R 0.1
   * - jawfish_ciu_eco
     - setup at SS
     - u_arbiter.aside_turn[1]$_SDFF_PP0_
     - u_arbiter.g_queue[0].u_queue.head_ready$_SDFF_PP0_
     - +46.7
     - 18 stages; largest SDFHx1_ASAP7_75t_R 127.8, AND3x1_ASAP7_75t_L 74.3, OA33x2_ASAP7_75t_L 71.4
   * - jawfish_ciu_eco
     - hold at FF
     - u_arbiter.g_queue[2].u_queue.write_select[0]$_SDFFE_PP1P_
     - u_arbiter.g_queue[2].u_queue.write_select[1]$_SDFFE_PP0P_
     - +4.1
     - 2 stages; largest SDFHx1_ASAP7_75t_R 36.8, SDFHx1_ASAP7_75t_R 0.1

The top's worst setup path runs from the aside register's turn through the channel choice and the pop into the new search to ``head_ready``. In the flow's own extraction it had -92.5 ps after the patch's repair and +9.0 ps after 31 threshold swaps, and the sign-off reads +46.7 ps, with 5% OCV on its own parasitics.

Own checks at 1.00 GHz
----------------------

The own checks of the 1.00 GHz revision ran on ``build/eco/functional``:

::

   own_flat_timing: PASS (final netlists of build/eco/functional, constraints jawfish_ciu_<mode>.sdc, ...)
     setup +9.0 ps at SS, hold +4.4 ps at FF, skew 79.6 ps at SS and 54.5 ps at FF
   own_slvt: PASS (final netlists, whole hierarchy 2.24% SLVT, limit 35%)
   own_idle_power: PASS (idle 4.006 mW, workload 33.424 mW, 11.98%)
   own_scan_shift jawfish_ciu: PASS (25 chains, longest 2091 flops, 2155 shift cycles at 10 ns)
   own_floorplan: lane 7 passed, directory 7 passed, top 8 passed (chains 20:2091 21:2031 22:2031 23:2031 24:84)
   xstate_reset: PASS (design, RTL of designs/jawfish_ciu_eco.json)
   xstate_reset: PASS (design, netlists of build/eco/functional)

The top's register tree spreads 55.2 ps at SS (56.4 ps in R23) and 46.6 ps at FF, with the same latest register, and the skew across the hierarchy is R23's 79.6 ps, so the ECO added nothing to it (``make clock_spread``). The idle share is 11.98% against R23's 11.74%: the 60 age flops are on the queues' free-running clock.

Release runs
------------

``signoff run --release`` ran on every level in the same build folder, with the record of this build in ``runs/signoff.csv``:

::

   SIGNOFF PASS ciu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ciu_directory: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jawfish_ciu_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check compared 19 and 21 figures with this build's and passed. The runs of the 1.04 GHz levels are in R30.

Not run in this build: the hand-off views were written after it (``make handoff``) and the timing models compared with them (``make own_model_arcs``), both from the same build folder.
