R46: release 1.6's port drivers and sign-off
============================================

The top failed its electrical check in R45 on the slew of three directory outputs. Each of them was driven by an ``HB1xp67`` of the regular threshold, which the directory's flow had left on 46 of its 344 output ports while sizing them for the partition budget's load of 4 fF. At SS such a cell's output slew is about 250 ps into 11.5 fF (``BUFx4``'s is about 50 ps), and the top's wires from ``cmd_data[39]``, ``[52]`` and ``[72]`` took it over the limit of 0.32 ns.

Fix
---

``eco/ports_ciu_directory.tcl`` runs on the routed 1.00 GHz directory, before its 1.04 GHz round and its spares (commit 9905df6). Every output port's driver that is a hold buffer of the regular or low threshold takes the same cell of the super-low threshold, which has the same size and pins, and at 11.5 fF about 30% less slew. The step swapped 46 cells (43 of the regular and 3 of the low threshold), moved none and touched no wire, and the directory's timing in the flow's extraction did not change (setup +22.4 ps at SS, hold +8.4 ps at FF). The 1.04 GHz round, started from that layout, again swapped 31 cells (+5.0 ps), the spare map made again from the new start equals the committed one, and the top's rewiring ran again against the new views:

.. list-table::
   :header-rows: 1

   * - top, flow's extraction
     - R44
     - R46
   * - 1.00 GHz, after the rewiring
     - +8.6 ps at SS, +4.2 ps at FF
     - +11.5 ps at SS, +4.2 ps at FF
   * - 1.04 GHz, after the rewiring
     - -15.4 ps at SS
     - +11.6 ps at SS, +4.6 ps at FF
   * - 1.04 GHz, after its round
     - +5.7 ps, 3 cells swapped
     - unchanged, no cell swapped

With the faster port drivers the rewired 1.04 GHz top gained 27 ps at SS, so its round found nothing to do. R44's worst path was not kept for a comparison. The worst slew in the top is now 0.292 ns at SS, at ``hold12612/A`` (the sign-off's electrical check alone, run on both tops before their full runs).

Build and runs
--------------

The working build began as a copy of R45's clean build (its sign-off folders left out), and ``make r16 THREADS=8`` at commit 9905df6 then built the port step, the directory's round, the spares, the views and both tops again, in about 10 minutes. The directory's runs used ``-j 4``, the tops' ``-j 6``, all with ``--record``. The lanes' runs are R45's, whose folders were copied beside the others for the tops' power and drop checks, which read the partitions' reports.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - static IR drop
     - placed cells
     - mutants, all and control
   * - ``ciu_lane_r16`` (R45)
     - SIGNOFF PASS
     - +22.4 ps
     - +9.2 ps
     - 0.26%
     - 24,712
     - 29 of 30, 16 of 20
   * - ``ciu_directory_r16``
     - SIGNOFF PASS
     - +24.7 ps (+12.4 in release 1.5)
     - +6.2 ps (+12.8)
     - 0.18% (0.30%)
     - 36,882
     - 28 of 30, 18 of 20
   * - ``jawfish_ciu_r16``
     - FAIL (gatesim: ``latency,drain_line`` gave no verdict in 20 minutes), 29 other checks PASS
     - +48.8 ps (+44.1)
     - +4.0 ps (+3.9)
     - 0.98% (0.97%)
     - 29,179
     - 29 of 30, 20 of 20
   * - ``ciu_lane_r16_1g04`` (R45)
     - SIGNOFF PASS
     - +12.6 ps
     - +9.4 ps
     - 0.26%
     - 24,720
     - 29 of 30, 16 of 20
   * - ``ciu_directory_r16_1g04``
     - SIGNOFF PASS
     - +10.1 ps (+10.0)
     - +6.2 ps (+12.8)
     - 0.18% (0.31%)
     - 36,882
     - 28 of 30, 18 of 20
   * - ``jawfish_ciu_r16_1g04``
     - FAIL (gatesim, the same run), 29 other checks PASS
     - +27.9 ps (+26.5)
     - +4.3 ps (+4.2)
     - 0.99% (0.99%)
     - 29,179
     - 29 of 30, 20 of 20

The 1.04 GHz directory's cells added or moved against its start, spares counted, are 1.78% (the goal allows 2%).

The project's own checks, run one after another on the same build beside the sign-off runs (logs under ``build/own``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``own_flat_timing``, ``own_eco_flat_timing``
     - PASS: setup +11.5 ps at SS, hold +4.2 ps at FF, skew 79.4 and 52.6 ps; 1.04 GHz +4.8 ps and +4.6 ps, skew 78.8 and 52.1 ps
   * - ``own_slvt``, ``own_eco_slvt``
     - PASS: 2.61% and 2.72% over the hierarchy (the directory 5.12%)
   * - ``own_floorplan``
     - PASS: lane 56.0%, directory 54.9% with 42 hold buffers at its 1,144 SRAM inputs, chains traced, 50 spare flops on no chain
   * - ``own_scan_shift``, ``own_eco_scan_shift``
     - PASS: 25 chains through the top, the directory's 4 of 2,089 and 2,090 flops
   * - ``xstate``, ``xstate_netlist``, ``xstate_netlist_1g04``
     - PASS
   * - ``own_r16_proof``
     - EQUIVALENT: the synthesized netlist to the RTL, and each revision's routed directory to that netlist, register by register
   * - ``own_r16_eco_qualify``
     - PASS: 0 added, 0 moved, 31 resized of 36,238 cells, setup met in every mode and corner
   * - ``own_r16_unchanged``
     - PASS: the lanes' DEF, netlist and parasitics equal release 1.3's
   * - ``own_spares_r16``, ``own_spare_maps_r16``
     - PASS: 558 spares and 86 tie cells in the directory as mapped, the lanes' and the top's as in release 1.3
   * - ``bench_netlist_r16``, ``bench_netlist_r16_1g04``
     - 12 of 12 runs on each routed directory
   * - ``own_idle_power``, ``own_eco_idle_power``
     - PASS: 11.74% (idle 4.017 mW, workload 34.203 mW) and 11.75%
   * - ``own_eco_constraints``, ``own_eco_qualify``, ``release_sources``
     - PASS
   * - ``own_model_arcs``
     - FAIL: the directory's hold arc of ``scan_in[2]`` is optimistic by 3.75 ps at SS and TT in both revisions (164.87 ps flat against 161.12 ps in the model), over the check's 3.0 ps; every other arc of every level, corner and revision lies within it
   * - ``bench_netlist_r16_bad``
     - release 1.5's routed 1.00 GHz directory, built for it with ``make r15``'s rules at commit 9905df6, fails ``drain_line`` and ``drain_register`` (24 errors, ``reg_ack`` at the 8th and 9th edge)

``make handoff`` wrote 30 files a revision from these layouts, each list of checksums checking. The pictures in ``doc/images`` of the directory and the top, with and without spares marked, were drawn again from these 1.00 GHz layouts with ``scripts/layout_picture.py`` and the options of the picture rules; each differs from R44's.

The tops
--------

Both tops passed every check but the gate-level simulation, whose run of ``+test=latency,drain_line`` on the flat netlist gave no verdict within 20 minutes for any of its four initial states; the runs after it in the same worker were not started. The frozen tables hold release 1.3's cells and placement (0 added, moved, removed or resized); 3,608 and 3,719 nets differ in their wires from the frozen start, which counts the rewiring of R44 and R46 against release 1.3. DRC found 0 violations, and the router none. Top mutant 30 survives, as in every release since R37.

Testbench changes after the runs
--------------------------------

The top's gate-level run of ``+test=latency,drain_line`` gave no verdict within the sign-off's 20 minutes in either revision: the case swept every header offset of bursts of 8, 32 and 63 entries at two drain levels, 320 cases each from its own power-on, 6.33 million cycles with the ``latency`` case. Commit b124281 keeps every offset of the 8-entry bursts and of the longer ones up to their third drain, then every 8th, 124 cases and 1.93 million cycles with the ``latency`` case. Release 1.5's RTL still fails it (21, 45 and 76 cycles at offset -4, 30 errors) and the RTL of record passes (14 cycles at most). Commit 75b4a77 likewise steps ``drain_register``'s request over five ``reg_clk`` periods instead of eight (100 reads, 1.59 million cycles with the ``hazard`` case), and release 1.5's RTL still fails it with 24 errors. With the testbench of 75b4a77 the 1.00 GHz top's gate-level simulation, run alone (``--only gatesim -j 8``), passed all 24 items in 1,774 s, the ``drain_line`` run taking 16 minutes with the testbench of b124281 and the ``hazard,drain_register`` run 13 minutes. The 1.04 GHz top's was not run with it.

Directory mutants 13 and 99 sit in banks 0 and 3, which no drain case reached. ``+test=drain_read`` (commits d5f67a9 and 0d46876, in the ``reg_reset`` run, since the sign-off allows 12 runs) requests an ``OCCUPANCY`` read and takes one entry of the same bank to the drain level 2 to 32 cycles after the request edge, at level 128 on every bank and 125 on bank 1. At one offset the read becomes pending in the first cycle of a drain after an idle slot. Copies of the RTL with each mutation in its own bank fail it (mutant 13: ``register read of 00005500 got no acknowledge``, 7 errors; mutant 99: ``read of 000055c0 gave 00000001, model has 00000003``, 2 errors), and the RTL of record passes. The routed directory of each revision passes all 12 runs with it. The sign-off's bench, coverage and mutation checks of the directory, run alone with the testbench of 0d46876 (``--only lock,design,bench,mutants,coverage``, SIGNOFF PARTIAL by design of the option), killed both: 29 of 30 and 19 of 20, with mutants 2 and 109 alive.

Not run: a ``make signoff`` of a clean checkout of commit 9905df6 or later, and the full sign-off of any level with the testbench of b124281 or later.
