Timing ECO
==========

The 1.04 GHz revision of Jawfish-CIU is made from the routed databases of the 1.00 GHz revision by ECO rounds. RTL, floorplan, pins, macros, power grid and clock tree stay as they are. A round may swap a data-path cell's threshold voltage, resize it or add a buffer, and at most 2% of a level's cells may be added or moved over all rounds (plan, ECO room). The scripts and constraints of the 1.00 GHz revision are not touched, so ``make`` still rebuilds its databases, and the rounds start from them. Since release 1.0 the 1.00 GHz revision was implemented again from RTL that the arbiter's stall made necessary (plan, Late change), and the rounds run unchanged on its new databases.

Constraints
-----------

The revision's constraints are ``constraints/<level>_<mode>_1g04.sdc``, for both modes at every level. They are made from the first revision's files beside them by a make rule that sets the core clock's ``set period`` to 961.5 ps, and every port budget follows, because each is derived from that variable. The register port's 5 ns and the shift period of 10 ns are not derived from it and stay. So do the top's bounds of 1 ns on the resets and on the register-port crossings, which are set in ns in both revisions.

``make own_eco_constraints`` proves that each file differs from its first-revision copy in the period line alone, and that the shift files are equal. ``make own_eco_constraints_bad`` runs the check on ``tests/cases/eco_constraints_lane_header.sdc``, a lane copy whose header budget moved from 50% to 45%, and must fail.

Baseline
--------

``make eco_baseline`` measures every frozen database at 961.5 ps in ``build/eco/baseline``. ``measure.tcl`` runs once for each mode and corner, in a session with that corner's libraries alone, as sign-off times them, on the parasitics that the finishing stage extracted. The top reads its partitions' timing views of the same revision. It writes one row for each figure:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``endpoints``
     - timing endpoints of the mode
   * - ``setup_wns_ps``, ``setup_tns_ps``, ``setup_failing``
     - worst and total negative setup slack, and the endpoints that miss setup
   * - ``hold_wns_ps``, ``hold_tns_ps``, ``hold_failing``
     - the same for hold
   * - ``slew_misses``, ``capacitance_misses``, ``fanout_misses``
     - pins over Liberty's limits
   * - ``cells``
     - cells in rows with signal pins, as sign-off counts its placed cells

The same target runs the flat timing check of the hierarchy with the revision's constraints (``flat_timing.txt``). At the new period that check is expected to fail, so only its figures are required.

Rounds
------

Round N of a level is the script ``eco/round<N>_<level>.tcl``. It runs on the level's database of round N - 1, or on the frozen one in round 1, and writes ``build/eco/round<N>/<level>/``, a folder laid out like a level's build folder (``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``, ``views/`` and ``reports/eco.rpt``). The partitions' rounds come first, and the top's round reads their views of the same round. A level without a script in a round keeps the database of its last round. ``ECO_ROUNDS`` in the Makefile lists the rounds. The last round of every level is copied to the revision's layout, ``build/<level>/eco/final`` with the suffixes ``.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``, and the revision's views are written from it into ``build/<level>/eco/views`` by the rule that the hand-off uses (``LAYOUT_1g04`` and ``VIEWS_1g04`` in the Makefile).

Each script starts with ``open.tcl`` and ends with ``close.tcl``:

#. ``open.tcl`` reads the start database with both corners' libraries, reads its parasitics for each corner and the functional constraints at the new period with ``scan_en`` left free, as the flow does. It marks every cell that drives a clock as not to be touched, removes the fillers, records every cell and the pins of every net, and opens an incremental global route with the layers and adjustments of the global route stage, the top's closed layers over its partitions included.
#. The script's own edits follow. Threshold swaps come first, because they add and move no cell, then upsizing, and hold repair only where hold is under its margin, since hold repair also pads ends that meet hold narrowly.
#. ``close.tcl`` locks every cell that kept its master, legalizes the rest and unlocks them again. It then removes the wires of every net whose pins changed and of every net on a cell that was added, moved or given other pin shapes. A threshold swap keeps its wires, because the three thresholds share every footprint. The incremental route is closed, the router works on the open nets, up to ``eco_route_passes`` times while violations remain, and the rows are filled again. The database, the DEF and the netlists are written ahead of the extraction, and the report gives the timing at both corners, the cells added, removed, resized and moved, the nets routed again and the router violations.

``make views`` and ``make gds`` of the flow do not reach these folders, so the Makefile runs ``flow/views.tcl`` with the revision's functional constraints and the round's partition views, and the GDS merge, on them itself. ``open.tcl`` reads the round's copy of the constraints, ``1_synth.sdc``, as the flow's stages read theirs. The settings of the rounds stand in ``eco/settings/<level>.tcl``.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - ``eco_setup_margin``
     - 5 ps
     - At the 1.00 GHz release the flow's extraction read setup 1 to 8 ps worse than sign-off's at each level.
   * - ``eco_hold_margin``
     - 0
     - The frozen databases meet hold at sign-off with a few ps, and padding adds cells against the 2% bar.
   * - ``eco_dont_use``
     - ``ICG*``
     - Clock gates belong to the clock tree.
   * - ``eco_route_passes``
     - 3
     - The router goes on from the wires that stand while violations remain.

Qualification
-------------

Every round of a level is qualified against the baseline by ``qualify.py``, which writes ``qualification.rst`` (the round's table against the baseline) and ``qualification.log`` beside the round's database. The same measurement as the baseline's is repeated on the round's database, so setup is measured again after any hold repair. A round fails its qualification when any of these holds:

* an endpoint count differs from the baseline's in any mode and corner
* hold misses at any endpoint, in any mode and corner
* setup is worse than the baseline's in failing endpoints or total negative slack
* slew, capacitance or fanout misses outnumber the baseline's
* the cells added and moved, against the frozen DEF, pass 2% of its cells
* the router reports a violation, or the placement check finds a fault

The last line of the log also says whether setup is met in every mode and corner, which the revision needs and a single round need not reach. ``make own_eco_qualify`` asks for a passing qualification of every level's last round. ``make own_eco_qualify_bad`` qualifies the frozen lane against its own baseline with one endpoint count set to 1 (``tests/cases/eco_endpoint_lost.sed``), and must fail.

Targets
-------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make eco``
     - rebuilds the frozen databases of every level (``make gds DESIGN=jawfish_ciu``), then the baseline, every round with its views, GDS and qualification, the revision's layouts and the partitions' views of the revision
   * - ``make eco_rounds``
     - the same on the frozen databases as they stand
   * - ``make signoff_eco``
     - the sign-off of ``signoff/<level>_1g04.toml`` on the revision's layout of each level, partitions first, each in ``build/signoff_<level>_1g04``, and the own checks on the ECO's netlists
   * - ``make signoff``
     - the 1.00 GHz revision's sign-off and own checks, then ``make signoff_eco``

The sign-off configurations of the revision include the same locked limits as the first revision's and read the revision's constraints. Their ``[frozen]`` table starts from the frozen routed DEF and keeps ports, logic, clock tree, pins, pin order and outline. Their goals bound the period to 0.9615 ns and the cells added and moved to 2% of the frozen database's. The top's configuration reads the partitions' views from ``build/<partition>/eco/views``, their GDS from ``build/<partition>/eco/final.gds`` and their sign-off reports from ``build/signoff_<partition>_1g04``.
