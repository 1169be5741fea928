R48: release 1.6 signed off from a clean checkout
=================================================

``make -j 4 signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_TOP_JOBS=6`` on a clean clone of commit 2b67628, with ``build/`` empty. The design, its constraints and its flow are those of commit c573101 (R47); the later commits change how ``make signoff`` orders its runs (afec56a: the project's own checks beside the sign-off runs, and ``SIGNOFF_TOP_JOBS`` workers for each top) and records and documents. This is the first run of ``make signoff`` as afec56a changed it.

Timeline
--------

The make started at 02:20 and ended at 06:10 (3 hours 50 minutes). The 1.00 GHz levels were built by 02:40 and their partitions' runs started then; the 1.04 GHz levels, after the ECO rounds and spares, by 02:48. The four partition runs ran side by side with 3 workers each and ended between 04:15 and 04:24. The tops' runs started as their partitions' ended, with 6 workers each, and ended at 05:49 and 05:56. The project's own checks took the first free job slot at 04:16 and ran one after another beside the tops' runs until 06:10.

Every layout of both revisions equals R47's byte for byte (DEF, GDS, netlist and parasitics of every level), and so do the hand-off views' checksums.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - static IR drop
     - placed cells
     - coverage, lines and branches
     - mutants, all and control
   * - ``ciu_lane_r16``
     - SIGNOFF PASS (29 checks)
     - +22.4 ps
     - +9.2 ps
     - 0.26%
     - 24,712
     - 100%, 100%
     - 29 of 30, 16 of 20
   * - ``ciu_directory_r16``
     - SIGNOFF PASS (29 checks)
     - +24.7 ps
     - +9.4 ps
     - 0.18%
     - 36,886
     - 100%, 100%
     - 29 of 30, 19 of 20
   * - ``jawfish_ciu_r16``
     - SIGNOFF PASS (30 checks)
     - +46.2 ps
     - +4.0 ps
     - 0.98%
     - 29,179
     - 99.8%, 99.8%
     - 29 of 30, 20 of 20
   * - ``ciu_lane_r16_1g04``
     - SIGNOFF PASS (29 checks)
     - +12.6 ps
     - +9.4 ps
     - 0.26%
     - 24,720
     - 100%, 100%
     - 29 of 30, 16 of 20
   * - ``ciu_directory_r16_1g04``
     - SIGNOFF PASS (29 checks)
     - +10.1 ps
     - +9.4 ps
     - 0.18%
     - 36,886
     - 100%, 100%
     - 29 of 30, 19 of 20
   * - ``jawfish_ciu_r16_1g04``
     - SIGNOFF PASS (30 checks)
     - +23.5 ps
     - +4.2 ps
     - 0.99%
     - 29,179
     - 99.8%, 99.8%
     - 29 of 30, 20 of 20

``runs/signoff.csv`` takes the tops' rows of this run; its partition rows are equal to R47's. The tops' figures differ from R46's, which the record held until now, as the layouts do: setup +46.2 ps (+48.8 in R46) and +23.5 ps (+27.9), hold +4.0 ps and +4.2 ps (+4.3 at 1.04 GHz). The top's surviving mutant is 30 (a stage of the core reset synchronizer stuck at 1), the directory's 2 and 109, the lane's 8, 94, 102, 107 and 108, as before. The top's uncovered lines are ``ciu_top_reg_handler.sv`` lines 198 and 199.

The tops' gate-level simulation checks passed 24 of 24 items each with ``patience = 2``; the command's report gives each check's end in seconds after its run's start: gate-level simulation 4,547 s and 4,528 s, DRC 4,942 s and 4,898 s, mutants 5,540 s and 5,542 s. The partitions' gate-level simulation checks ended 4,388 to 4,968 s and their mutation checks 5,721 to 5,828 s after their runs' start. Each run notes that its bench runs took about 250 s in all, over the 40 s at which the command warns that gate-level simulation and mutants get slow.

The project's own checks
------------------------

``make signoff`` ran them itself (``build/signoff_own.status`` 0), in the same build folder as the sign-off runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``release_sources``
     - PASS: releases 1.1, 1.2, 1.4 and 1.5 equal to their checksums
   * - ``xstate``, ``xstate_netlist``, ``xstate_netlist_1g04``
     - PASS: the RTL of record and the routed netlists of both revisions
   * - ``own_flat_timing``, ``own_eco_flat_timing``
     - PASS: setup +8.4 ps at SS, hold +4.3 ps at FF, skew 79.6 and 52.8 ps; 1.04 GHz +4.8 ps and +4.4 ps, skew 78.6 and 51.9 ps
   * - ``own_slvt``, ``own_eco_slvt``
     - PASS: 2.61% and 2.72% over the hierarchy
   * - ``own_idle_power``, ``own_eco_idle_power``
     - PASS: 11.75% in both revisions (idle 4.018 mW and 4.021 mW, workload 34.202 mW and 34.225 mW)
   * - ``own_scan_shift``, ``own_eco_scan_shift``
     - PASS: 25 chains through the top, the longest 2,091 flops; the directory's 4 chains of 2,089 and 2,090 flops
   * - ``own_floorplan``
     - PASS: lane 7 items, directory 7 (54.9% with 42 hold buffers at its 1,144 SRAM inputs), top 8 (channels 11.7 to 11.9 um)
   * - ``own_eco_constraints``, ``own_eco_qualify``
     - PASS: the 6 constraint files of 961.5 ps; the lane's round 1 (8 added, 125 resized), release 1.1's directory's round 1 (17 resized) and the top's round 2 (38 resized), setup met in every mode and corner
   * - ``own_r16_proof``
     - EQUIVALENT: the synthesized directory to the RTL, and each revision's routed directory to that netlist, register by register
   * - ``own_r16_eco_qualify``
     - PASS: 0 added, 0 moved, 31 resized of 36,242 cells, setup met in every mode and corner
   * - ``own_r16_unchanged``, ``own_spares_r16``, ``own_spare_maps_r16``
     - PASS
   * - ``bench_netlist_r16``, ``bench_netlist_r16_1g04``
     - PASS: 12 of 12 runs on each revision's routed directory

``make own_model_arcs`` and ``make handoff``, which ``make signoff`` does not run, were run afterwards in the same clone and build folder. ``own_model_arcs`` passed: no arc of any level, corner or revision is more than 3.0 ps optimistic, the worst the top's hold at ``cpl_entry[23]``, 2.7 ps at SS and TT. ``make handoff`` wrote 30 files a revision, and both checksum lists check.

The pictures in ``doc/images`` (the top, with and without spares marked and small, the directory and the lane, with and without spares marked) were drawn again from this run's 1.00 GHz layouts with ``scripts/layout_picture.py`` and the options of the picture rules, into a scratch folder: all seven are byte for byte the committed ones.

Not run
-------

* The ``_bad`` variants of the own checks were not run again here: ``bench_netlist_r16_bad`` was last run in R46 and ``own_model_arcs_bad`` in R47, where both failed as they must, and the others in earlier runs.
* ``make r14`` and ``make r15`` and their checks, which build earlier releases from their frozen sources.
* CI on any commit of this record; the landing's CI runs it.
