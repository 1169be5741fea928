R42: release 1.5's sign-off
===========================

Every level of both revisions of release 1.5 was judged on the working build: first with ``--record``, which wrote ``runs/signoff.csv`` (commit 1b78249), and then again with the release bars (``--release``), which compare the figures with that record and allow no open item. The layouts are those of R41 at commit eb5dd75; the record runs of the lanes and of the 1.00 GHz directory ran with the testbench of commit 142936a, the others with that of b517a4a, which adds ``+test=drain_every``; every release run ran with b517a4a's. Release 1.4's change in metal was not built.

.. list-table::
   :header-rows: 1

   * - level
     - record run
     - release run
     - setup at SS
     - hold at FF
     - static IR drop
     - placed cells
     - mutants, all and control
   * - ``ciu_lane_r15``
     - PASS
     - PASS
     - +22.4 ps
     - +9.2 ps
     - 0.26%
     - 24,712
     - 29 of 30, 16 of 20
   * - ``ciu_directory_r15``
     - PASS
     - PASS
     - +12.4 ps (+39.3 in release 1.4)
     - +12.8 ps (+14.4)
     - 0.30% (0.18%)
     - 39,074
     - 28 of 30 in the record run, 29 of 30 in the release run; 20 of 20
   * - ``jawfish_ciu_r15``
     - PASS
     - PASS
     - +44.1 ps (+45.6)
     - +3.9 ps (+4.1)
     - 0.97%
     - 29,179
     - 29 of 30, 20 of 20
   * - ``ciu_lane_r15_1g04``
     - PASS
     - PASS
     - +12.6 ps
     - +9.4 ps
     - 0.26%
     - 24,720
     - 29 of 30, 16 of 20
   * - ``ciu_directory_r15_1g04``
     - PASS
     - PASS
     - +10.0 ps (+15.3)
     - +12.8 ps (+14.4)
     - 0.31%
     - 39,074
     - 28 of 30, 20 of 20
   * - ``jawfish_ciu_r15_1g04``
     - PASS
     - PASS
     - +26.5 ps (+30.6)
     - +4.2 ps (+4.2)
     - 0.99%
     - 29,179
     - 29 of 30, 20 of 20

Earlier runs of this release, superseded: the first layout of the directory (before the drain order's fix) gave SIGNOFF PASS at 1.00 GHz with +40.1 ps; its 1.04 GHz run failed the frozen check because its table excepted fill that matched no change (``frozen.except names that match no change: FILLER_*``), and the configuration now excepts the spares alone; the top with release 1.3's wires failed LVS and routing at the directory's edge (R41); the first run of the rewired 1.04 GHz top after its round failed the grid check (R41). A run with ``--record`` and ``--release`` together is refused (``CI and releases compare figures with the record; write it in a run of your own``).

The directory's mutation run at the testbench of commit 142936a left two survivors. Mutant 20, an inverted bit of the drain mask that kept bank 2's entry 25 from ever draining, is killed by ``+test=drain_every`` (R40). Mutant 2 ties one term of bank 0's ``busy`` to 1, which keeps the directory's clock running while it is idle; it changes no port and survives, so only a power measurement of an idle directory would see it, and no test of the bench measures power.

The project's own checks on the same layouts (logs under ``build/own``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``own_flat_timing``, ``own_eco_flat_timing``
     - PASS: setup +9.9 ps at SS, hold +4.2 ps at FF, skew 80.3 and 53.4 ps; 1.04 GHz +4.8 ps and +4.4 ps
   * - ``own_slvt``, ``own_eco_slvt``
     - PASS: 2.21% and 2.33% over the hierarchy
   * - ``own_floorplan``
     - PASS: lane 56.0%, directory 54.8% with 8 hold buffers at its 1,144 SRAM inputs, chains traced, 50 spare flops on no chain
   * - ``own_scan_shift``, ``own_eco_scan_shift``
     - PASS: 25 chains through the top, the directory's 4 of 2,023 and 2,024 flops
   * - ``xstate``, ``xstate_netlist``, ``xstate_netlist_1g04``
     - PASS
   * - ``own_r15_proof``
     - EQUIVALENT: the synthesized netlist to the RTL, and each revision's routed directory to that netlist, register by register
   * - ``own_r15_eco_qualify``
     - PASS: 0 added, 0 moved, 77 resized, setup met in every mode and corner, endpoint counts equal
   * - ``own_r15_unchanged`` (and ``_bad``)
     - PASS: the lanes' DEF, netlist and parasitics equal release 1.3's; the new directory differs
   * - ``own_spares_r15``, ``own_spare_maps_r15`` (and ``own_spares_r15_bad``)
     - PASS: 558 spares and 86 tie cells in the directory as mapped, the lanes' and the top's as in release 1.3; release 1.3's directory fails the new map
   * - ``bench_netlist_r15``, ``bench_netlist_r15_1g04``
     - 12 of 12 runs on each routed directory, with the testbench of commit 142936a and again with that of b517a4a, which holds ``drain_every``
   * - ``bench_netlist_r15_bad``
     - release 1.3's directory fails ``spill_clear``, ``eviction_rate`` and ``drain_order``, each on its own errors
   * - ``own_idle_power``, ``own_eco_idle_power``
     - PASS: 11.98% (idle 4.024 mW, workload 33.574 mW) and 11.99%; the first 1.00 GHz run, at low priority beside the sign-off runs, failed when its testbench build passed the check's time-out of 3,600 s, and the run made again without other load passed
   * - ``own_eco_constraints``, ``own_eco_qualify``, ``release_sources``
     - PASS

``make handoff`` wrote 30 files a revision from these layouts, each list of checksums checking. The 1.00 GHz top had been rewired before the rewiring script added the supply pins' rules (commit eb5dd75), so it was laid out again with that script afterwards: its DEF, netlist, parasitics, GDS, abstract and timing views equal the signed-off ones byte for byte.

``make own_model_arcs`` compared every view of every level, corner and revision of release 1.5 with flat timing of its own layout: every arc lies within 3.0 ps on the optimistic side (PASS). Not run for release 1.5: a clean-clone build of the layouts. ``.ci/run`` on a clean clone of commit eb5dd75 with an empty ``HOME`` passed its 21 steps in 77 minutes, at low priority beside these runs.
