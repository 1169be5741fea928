R39: release 1.4, one clean make signoff with the release bars
==============================================================

A clean clone of the project was built with ``make -j 3 signoff_r14_1g04_build THREADS=8`` at commit b90c173: release 1.1's layouts from their frozen sources, the functional ECO, the timing ECO rounds, release 1.3's spares in both revisions and release 1.4's change in metal, in 27 minutes. Every one of its 255 layout files (databases, DEFs, netlists, parasitics, GDS, views, abstracts, chain files and synthesized netlists of every release and revision) equals the working build's byte for byte. The clone was then brought forward to commit 2f52b93 and later to 48d4c2d, whose changes are the record of the working build's runs, documents and a target that ``make signoff`` does not run, and ``make -j 3 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD= SIGNOFF_FLAGS=--release`` ran in it, beside the locked limits. It rebuilt nothing, ran the sign-off command with the release bars on all six levels of release 1.4, the record compared rather than written, and then every own check. ``make handoff`` followed in the same clone. At 48d4c2d the hand-off rule read the release folder before it was set, so it ran there with ``RELEASE_DIR=build/r14`` on the command line, which is what commit 66c65f7 makes the default. It wrote 30 files a revision, whose checksums equal those that 66c65f7's rule wrote on the working build.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS / hold at FF (ps)
     - static drop
   * - ``ciu_lane_r14``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - +22.4 / +9.2
     - 0.26%
   * - ``ciu_directory_r14``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - +39.3 / +14.4
     - 0.18%
   * - ``jawfish_ciu_r14``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - +45.6 / +4.1
     - 0.97%
   * - ``ciu_lane_r14_1g04``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - +12.6 / +9.4
     - 0.26%
   * - ``ciu_directory_r14_1g04``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - +15.3 / +14.4
     - 0.18%
   * - ``jawfish_ciu_r14_1g04``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - +30.6 / +4.2
     - 0.99%

The verdicts equal the working build's (R36) figure for figure, and the record check passed at every level. The release bars passed with ``signoff/pending`` holding its one row of the project's own (the missing ``[frozen]`` tables of the unchanged levels).

Own checks of the clean build, in the same clone (the checks of release 1.4's change were started beside ``make signoff``'s own run of them, so that they were done sooner):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - release sources, four-state reset (RTL and both revisions' netlists)
     - PASS
   * - flat timing, 1.00 GHz and 1.04 GHz
     - PASS: setup +8.0 and +4.8 ps at SS, hold +4.4 ps at FF, skew 79.6 ps at SS and 54.5 ps at FF
   * - SLVT, floorplan (chains traced in the routed layouts)
     - PASS: 2.21% and 2.32%; every level
   * - idle power, 1.00 GHz
     - PASS, 11.98%
   * - scan shift, 1.00 GHz
     - PASS, longest chain 2,091 flops, the directory's chain 0 1,894
   * - timing ECO constraints and rounds' qualification
     - PASS
   * - proof of the changed directory, both revisions
     - EQUIVALENT, register by register
   * - timing against release 1.3, directory and top, both revisions
     - PASS
   * - lanes and top unchanged, mask list (four GDS pairs), spare maps and spare check
     - PASS; masks M2 to M6 and V1 to V5
   * - testbench on the routed directory, both revisions
     - 12 of 12 runs each

Not finished when this record was written: the 1.04 GHz idle power, then the 1.04 GHz scan shift and ``make signoff``'s own repeat of the checks of the change, which had already passed run by hand in the clone. On the working build, whose files are equal, the 1.04 GHz idle power gave 11.99% and the 1.04 GHz scan shift passed (R36). A second run of the 1.04 GHz idle power, started by hand beside the make's own run in the same work folder, failed to build its testbench when the make's run cleared that folder (``the gate-level testbench did not build``). That failure is of the two runs sharing a folder; it is listed here and was not repeated. ``make own_model_arcs`` was run on the working build only (R36).

