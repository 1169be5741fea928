R47: release 1.6 from a clean checkout, with the directory's scan inputs buffered
=================================================================================

Three starts of ``make signoff`` on clean clones, each with ``build/`` empty, on a new machine. The first two stopped early; the third is the run of record.

Runs that stopped
-----------------

* Commit 720a834 (``make -j 3 signoff THREADS=8 SIGNOFF_JOBS=4``): the build stopped after 29 minutes with ``No rule to make target 'build/r16/base/ciu_directory/1_synth.sdc', needed by 'build/r16/ports/ciu_directory/1_synth.sdc'``. The port step of R46 copies the constraints from the directory's base layout, whose make writes them, but the rule that calls that make did not name them among its outputs. The working build of R46 already held the file, so it had not shown there. Commit 4a67478 names them.
* Commit 4a67478 (the same command): the build passed, and the lanes' and the 1.00 GHz directory's sign-off runs were under way when the run was stopped by hand. ``scripts/own_model_arcs.py``, run on its directory alone, again found the hold arc of ``scan_in[2]`` optimistic by 3.75 ps at SS and TT (164.87 ps flat against 161.12 ps in the model), as in R46.

The hold arc of ``scan_in[2]``
-----------------------------

The reports of both sessions of the comparison, at SS, give the cause. In the layout, ``scan_in[2]`` runs some 110 um from its pin on the north edge to its first cell (``hold5396``, an ``HB1xp67``), 13.9 fF of wire, and the budget's ``BUFx4`` driver reaches the pin after 17.59 ps and the first cell 11.41 ps later. The view gives the pin the whole 13.9 fF, so the same driver, timed into that lumped load, reaches it after 22.05 ps. Inside the block the two agree exactly: clock latency plus hold time less the path from the pin is 163.94 ps in both. The 4.46 ps of the driver, less 0.71 ps on the clock port, is the 3.75 ps. A parent's driver meets the same lumped load, so the view was optimistic at the top in the same way.

The scan stitch joins each scan input straight to the head of its chain, so the four scan inputs were the directory's only inputs without a port buffer. Commit c573101 gives each a ``BUFx4`` at its pin in the port step (``eco/ports_ciu_directory.tcl``), in the decap fill along the north edge: 4 cells added, 8 nets routed again, 0 router violations. The directory's timing in the flow's extraction kept +22.4 ps of setup at SS, and its hold at FF rose from +8.4 to +9.5 ps. The 1.04 GHz round again swapped 31 cells (+5.0 ps), and the spare map made again from the new layouts equals the committed one. On a working build of that commit (a copy of the stopped run's build, with ``make r16 THREADS=8``) ``own_model_arcs`` passed: the directory's hold arcs lie at most 0.6 ps on the pessimistic side, and no arc of any level, corner or revision is more than 3.0 ps optimistic. That build's release 1.6 layouts equal the run of record's byte for byte.

The run of record
-----------------

``make -j 4 signoff THREADS=8 SIGNOFF_JOBS=3`` on a clean clone of commit c573101. The build took 28 minutes, and the four partition runs then ran side by side, followed by the two tops. The tops' configurations carry ``patience = 2`` (commit 720a834), which doubles the command's time-outs, since the flat top's longest gate-level runs took 16 of its 20 minutes alone in R46.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - static IR drop
     - placed cells
     - mutants, all and control
   * - ``ciu_lane_r16``
     - SIGNOFF PASS
     - +22.4 ps
     - +9.2 ps
     - 0.26%
     - 24,712
     - 29 of 30, 16 of 20
   * - ``ciu_directory_r16``
     - SIGNOFF PASS
     - +24.7 ps
     - +9.4 ps (+6.2 in R46)
     - 0.18%
     - 36,886 (36,882)
     - 29 of 30, 19 of 20
   * - ``jawfish_ciu_r16``
     - not ended: 25 checks PASS, none failed
     - +46.2 ps (+48.8 in R46)
     - +4.0 ps
     - 0.98%
     - 
     - not ended
   * - ``ciu_lane_r16_1g04``
     - SIGNOFF PASS
     - +12.6 ps
     - +9.4 ps
     - 0.26%
     - 24,720
     - 29 of 30, 16 of 20
   * - ``ciu_directory_r16_1g04``
     - SIGNOFF PASS
     - +10.1 ps
     - +9.4 ps (+6.2)
     - 0.18%
     - 36,886
     - 29 of 30, 19 of 20
   * - ``jawfish_ciu_r16_1g04``
     - not ended: 25 checks PASS, none failed
     - +23.5 ps (+27.9)
     - +4.2 ps (+4.3)
     - 0.99%
     - 
     - not ended

The lanes' figures equal R45's. The 1.04 GHz directory's cells added or moved against its start, spares counted, are 1.78% (the goal allows 2%). The directory's surviving mutants are 2 (a term of bank 0's ``busy`` tied to 1) and 109 (the victim unit's ``flight_ways`` never loaded), as in R46's mutation run alone: ``drain_read`` kills mutants 13 and 99 in the full run too.

The tops' runs started once their partitions' had ended, with 3 workers each. When the run was stopped they had passed 25 checks each and failed none: lock, placement, size, structure, design, frozen (release 1.3's cells and placement kept), grid, equivalence, LVS, crossings, RTL, power, macros, parasitics, electrical (the directory's outputs within the slew limit), slack, corners, routing, drop, constrained, clocks, exceptions, SDC, coverage and the bench. The slack above is read from the timing reports of these runs: setup at SS in the functional mode, hold at FF. Their gate-level simulations had passed 70 and 67 of their 96 simulations (12 runs from four starts on two netlists) and failed none; the ``latency,drain_line`` run at the flat top took 940 to 1,000 s of CPU, within the doubled time-out. Their mutation and DRC checks had not ended, and ``make signoff`` had not reached its own checks.

The project's own checks
------------------------

``make signoff`` of commit c573101 runs the project's own checks one after another once all six sign-off runs have ended, which would have been hours later. They were therefore run by hand in the same clone and build folder, while the tops' sign-off runs went on, with the same make targets (``make <check> THREADS=8``): the two idle-power checks and the rest in three groups side by side. ``make own_model_arcs`` and ``make handoff``, which ``make signoff`` does not run, were run there too.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``own_flat_timing``, ``own_eco_flat_timing``
     - PASS: setup +8.4 ps at SS, hold +4.3 ps at FF, skew 79.6 and 52.8 ps; 1.04 GHz +4.8 ps and +4.4 ps, skew 78.6 and 51.9 ps
   * - ``own_slvt``, ``own_eco_slvt``
     - PASS: 2.61% and 2.72% over the hierarchy
   * - ``own_floorplan``
     - PASS (8 items): lane 56.0%, directory 54.9% with 42 hold buffers at its 1,144 SRAM inputs
   * - ``own_scan_shift``, ``own_eco_scan_shift``
     - PASS: 25 chains through the top, the longest 2,091 flops
   * - ``xstate``, ``xstate_netlist``, ``xstate_netlist_1g04``
     - PASS
   * - ``own_r16_proof``
     - EQUIVALENT: the synthesized netlist to the RTL, and each revision's routed directory, with its scan input buffers, to that netlist, register by register
   * - ``own_r16_eco_qualify``
     - PASS: 0 added, 0 moved, 31 resized of 36,242 cells, setup met in every mode and corner
   * - ``own_r16_unchanged``, ``own_spares_r16``, ``own_spare_maps_r16``
     - PASS: the lanes as release 1.3's; the spares of every level as mapped; the new directory's map made again from the new layouts equals the committed one
   * - ``bench_netlist_r16``, ``bench_netlist_r16_1g04``
     - 12 of 12 runs on each routed directory
   * - ``own_eco_constraints``, ``own_eco_qualify``, ``release_sources``
     - PASS
   * - ``own_idle_power``, ``own_eco_idle_power``
     - PASS: 11.75% in both revisions (idle 4.018 mW, workload 34.202 mW at 1.00 GHz)
   * - ``own_model_arcs``
     - PASS: no arc of any level, corner or revision more than 3.0 ps optimistic; the directory's hold arcs at most 0.6 ps either way, the worst arc the top's hold at ``cpl_entry[23]``, 2.7 ps at SS; ``own_model_arcs_bad`` fails as it must (396 problems)

``make handoff`` wrote 30 files a revision, and both lists of checksums check. The pictures in ``doc/images`` of the directory and the top, with and without spares marked, were drawn again from these 1.00 GHz layouts with ``scripts/layout_picture.py`` and the options of the picture rules.

The frozen check's refusal of a start equal to the final layout (``signoff/pending``) was tried again with signoff 1.6d, on a copy of the lane's 1.00 GHz configuration whose start is release 1.3's layout, equal to release 1.6's: ``frozen.start is the final layout itself``, as before.

Not run
-------

* The end of the tops' runs of R47: their gate-level simulation, mutation and DRC checks, the record of their figures and the run's own-check loop. Release 1.6 is therefore not signed off, and ``runs/signoff.csv`` keeps the tops' rows of R46.
* ``make signoff`` as changed by commit afec56a (own checks beside the sign-off runs, ``SIGNOFF_TOP_JOBS``): only its expansion was checked, by reading the Makefile; no run has used it.
* CI on any commit of this record; the landing's CI runs it.
