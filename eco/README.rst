ECOs
====

Release 1.2 of Jawfish-CIU is made from the routed databases of release 1.1 by two ECOs. A functional ECO puts the arbiter's new queue logic (design review, R5-1) into the routed top and gives the 1.00 GHz revision. Timing ECO rounds on that revision give the 1.04 GHz revision. Release 1.3 puts spare cells into the routed databases of release 1.2, in both revisions, and release 1.4 mends review row R4-5 in the directory by a change of metal alone on those spares. Release 1.5 lays the directory out again, so release 1.4's change in metal is no longer part of the release build. The scripts of release 1.1 are not touched, and its RTL and testbench stand in ``releases/1.1`` as a frozen copy, so ``make`` still rebuilds its databases, and every ECO starts from them.

Functional ECO
--------------

Release 1.2's RTL and testbench stand in ``releases/1.2``, which ``designs/jawfish_ciu_eco.json`` lists, and release 1.1's in ``releases/1.1``, from which ``designs/jawfish_ciu.json`` builds release 1.1's top. The change between them is kept as ``functional/arbiter_queue.patch`` for reading; no rule applies it. The lane and the directory do not change.

#. The new RTL is synthesized with the project's settings into ``build/eco/functional/synth``, and the equivalence checker proves that netlist equal to the new RTL.
#. ``functional/netlist_dump.tcl`` writes the connectivity of the routed top of release 1.1 and of the new netlist.
#. The equivalence checker compares the routed netlist with the new netlist, registers paired by name (``$(ECO_POINTS)``, ``points.txt``). The registers and outputs that it finds different are the changed points. A register that the checker pairs with one of another name is a pairing of its own and is left out with a note.
#. ``functional/patch.py`` simulates both netlists on the same 2,048 random values of every register, input and partition output. For each word of 64 values a bus is drawn all zero, all one, random, or as one of two templates that every bus in that mode shares bit by bit, so that the wide compares also see equal values. Its changed points must include every point that the checker named, and any other must be one that the checker paired by behaviour, or it stops. For each changed point and each new register it copies the new fan-in back to the nearest nets that the routed netlist already carries with the same values (or their inverse, through one new inverter), and removes the routed logic that then drives nothing. New flops become scan flops on the clock net and scan enable of the routed flop of their own queue that comes first by name, and follow that flop in its scan chain. The result is a script of database edits (``patch.tcl``), the new chain list, the patched netlist and ``patch.rpt``. The script also simulates the patched netlist against the new one at every point.
#. A net that matches in simulation may still differ in states that the values missed. The patched netlist is therefore proved equal to the new netlist, register by register (``$(ECO_CHECK)``). Each difference that the proof finds is fed back to the script as values of its own, with the routed net that the checker blamed set aside, and the script runs again, up to five passes (``checks/``).
#. ``functional/jawfish_ciu.tcl`` opens release 1.1's routed top with ``open.tcl`` and runs the edits. Each new cell starts at the routed register whose new fan-in it belongs to and moves to the median place of what it connects to, at most 15 um from that register. The new cells are legalized with the others locked. Slew, capacitance and setup of the new logic are repaired on placement estimates with every other cell and net kept from the repair, except the drivers of the nets that now also feed new cells. Kept cells on the paths that still miss may then change size or threshold in place, their nets unchanged. ``close.tcl`` legalizes again, routes the touched nets, fills, writes the database and extracts (``build/eco/functional/patched``).
#. Placement estimates read this logic's setup about 150 ps better than extraction, so ``functional/jawfish_ciu_timing.tcl`` then swaps thresholds, sizes cells only where that is not enough, and repairs hold where it misses, on the extracted database at the 1.00 GHz period, as a step of its own (``build/eco/functional/jawfish_ciu``). The kept nets that now also feed new cells show more slew once routed, so the repair of the patch before routing keeps a slew and capacitance margin of 20%. A slew repair on the extracted database was tried and left 1,279 router violations, because the resized cell made the incremental global route rip up 91 nets of the crowded north strip (R29).
#. The timing views, the GDS and the proof of the routed netlist against the new netlist, register by register, follow. With the proof of the new netlist against the new RTL, this proves the ECO's netlist equal to the new RTL. A proof of the routed netlist against the RTL from power-up, as the placed netlists get, was tried on the ECO's netlist and stopped unfinished after several minutes, so it is not used. The partitions are linked unchanged into the same folder, which is then laid out like a round (``build/eco/functional/<level>``).

``make eco_functional`` runs these steps. The sign-off configuration ``signoff/jawfish_ciu_eco.toml`` judges the result with the same locked limits. Its ``[frozen]`` table starts from release 1.1's routed top and keeps ports, pins, pin order, outline and clock tree, the new flops excepted, and its goal bounds the cells added and moved to 5% of the start's.

Timing ECO
----------

The 1.04 GHz revision is made from the 1.00 GHz revision of release 1.2 by ECO rounds. RTL, floorplan, pins, macros, power grid and clock tree stay as they are. A round may swap a data-path cell's threshold voltage, resize it or add a buffer, and at most 2% of a level's cells may be added or moved over all rounds (plan, ECO room).

Constraints
~~~~~~~~~~~

The revision's constraints are ``constraints/<level>_<mode>_1g04.sdc``, for both modes at every level. They are made from the first revision's files beside them by a make rule that sets the core clock's ``set period`` to 961.5 ps, and every port budget follows, because each is derived from that variable. The register port's 5 ns and the shift period of 10 ns are not derived from it and stay. So do the top's bounds of 1 ns on the resets and on the register-port crossings, which are set in ns in both revisions.

``make own_eco_constraints`` proves that each file differs from its first-revision copy in the period line alone, and that the shift files are equal. ``make own_eco_constraints_bad`` runs the check on ``tests/cases/eco_constraints_lane_header.sdc``, a lane copy whose header budget moved from 50% to 45%, and must fail.

Baseline
~~~~~~~~

``make eco_baseline`` measures every database of the 1.00 GHz revision (``build/eco/functional/<level>``) at 961.5 ps in ``build/eco/baseline``. ``measure.tcl`` runs once for each mode and corner, in a session with that corner's libraries alone, as sign-off times them, on the parasitics that the finishing stage extracted. The top reads its partitions' timing views of the same revision. It writes one row for each figure:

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
~~~~~~

Round N of a level is the script ``eco/round<N>_<level>.tcl``. It runs on the level's database of round N - 1, or on the 1.00 GHz revision's in round 1, and writes ``build/eco/round<N>/<level>/``, a folder laid out like a level's build folder (``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``, ``views/`` and ``reports/eco.rpt``). The partitions' rounds come first, and the top's round reads their views of the same round. A level without a script in a round keeps the database of its last round. ``ECO_ROUNDS`` in the Makefile lists the rounds. The last round of every level is copied to the revision's layout, ``build/<level>/eco/final`` with the suffixes ``.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``, and the revision's views are written from it into ``build/<level>/eco/views`` by the rule that the hand-off uses (``LAYOUT_1g04`` and ``VIEWS_1g04`` in the Makefile).

Each script starts with ``open.tcl`` and ends with ``close.tcl``:

#. ``open.tcl`` reads the start database with both corners' libraries, reads its parasitics for each corner and the functional constraints at the new period with ``scan_en`` left free, as the flow does. It marks every cell that drives a clock as not to be touched, removes the fillers, records every cell and the pins of every net, and opens an incremental global route with the layers and adjustments of the global route stage, the top's closed layers over its partitions included.
#. The script's own edits follow. Threshold swaps come first, because they add and move no cell, then upsizing, and hold repair only where hold is under its margin, since hold repair also pads ends that meet hold narrowly.
#. ``close.tcl`` locks every cell that kept its master, legalizes the rest and unlocks them again. It then removes the wires of every net whose pins changed and of every net on a cell that was added, moved or given other pin shapes. A threshold swap keeps its wires, because the three thresholds share every footprint. The incremental route is closed, the router works on the open nets, up to ``eco_route_passes`` times while violations remain, and the rows are filled again. In the top, a step that touched no net keeps every wire instead (``eco_keep_untouched_wires``), because closing the incremental route there ripped up untouched nets of the north strip and the router left two of them with slew misses (R29). The database, the DEF and the netlists are written ahead of the extraction, and the report gives the timing at both corners, the cells added, removed, resized and moved, the nets routed again and the router violations.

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
   * - ``eco_keep_untouched_wires``
     - 1 in the top
     - A step of the top that touched no net keeps every wire (R29).
   * - ``eco_patch_setup_margin``, ``eco_patch_slew_margin``
     - 40 ps, 20% in the top
     - The functional ECO's repair on placement estimates, which read setup about 150 ps better than extraction (R27).

Qualification
~~~~~~~~~~~~~

Every round of a level is qualified against the baseline by ``qualify.py``, which writes ``qualification.rst`` (the round's table against the baseline) and ``qualification.log`` beside the round's database. The same measurement as the baseline's is repeated on the round's database, so setup is measured again after any hold repair. A round fails its qualification when any of these holds:

* an endpoint count differs from the baseline's in any mode and corner
* hold misses at any endpoint, in any mode and corner
* setup is worse than the baseline's in failing endpoints or total negative slack
* slew, capacitance or fanout misses outnumber the baseline's
* the cells added and moved, against the 1.00 GHz revision's DEF, pass 2% of its cells
* the router reports a violation, or the placement check finds a fault

The last line of the log also says whether setup is met in every mode and corner, which the revision needs and a single round need not reach. ``make own_eco_qualify`` asks for a passing qualification of every level's last round. ``make own_eco_qualify_bad`` qualifies the frozen lane, which both revisions share, against its own baseline with one endpoint count set to 1 (``tests/cases/eco_endpoint_lost.sed``), and must fail.

Targets
-------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make eco``
     - rebuilds the frozen databases of every level (``make gds DESIGN=jawfish_ciu``), then the functional ECO, the baseline, every round with its views, GDS and qualification, the revision's layouts and the partitions' views of the revision
   * - ``make eco_rounds``
     - the baseline and rounds on the 1.00 GHz revision's databases as they stand
   * - ``make eco_functional``
     - the functional ECO alone, from the frozen databases as they stand
   * - ``make signoff_eco``
     - the sign-off of the 1.04 GHz revision (the partitions' ``signoff/<level>_1g04.toml`` and ``signoff/jawfish_ciu_eco_1g04.toml``), partitions first, each in ``build/signoff_<name>``, and the own checks on the ECO's netlists
   * - ``make signoff``
     - the 1.00 GHz revision's sign-off and own checks, then ``make signoff_eco``

The sign-off configurations of the revision (``signoff/ciu_lane_1g04.toml``, ``signoff/ciu_directory_1g04.toml``, ``signoff/jawfish_ciu_eco_1g04.toml``) include the same locked limits as the 1.00 GHz revision's and read the revision's constraints. Their ``[frozen]`` table starts from the 1.00 GHz revision's routed DEF (the partitions' frozen one, the top's functional ECO) and keeps ports, logic, clock tree, pins, pin order and outline. Their goals bound the period to 0.9615 ns and the cells added and moved to 2% of the frozen database's. The top's configuration reads the partitions' views from ``build/<partition>/eco/views``, their GDS from ``build/<partition>/eco/final.gds`` and their sign-off reports from ``build/signoff_<partition>_1g04``.

Spare cells
-----------

Release 1.3 carries spare cells in the base layers of every level, in both revisions, so that a later fix can be made in metal alone. The plan (Spare cells) gives their kinds, mixes and clusters, and ``spares/plan.json`` holds them. The steps, by ``make spares``:

#. ``scripts/spare_map.py`` places each cluster's cells in sites that fill holds in both revisions' routed layouts, nearest the cluster's point, where they cover no wire of the start and each pin has a free M2 track above it. ``make spare_maps`` writes the map of each level, ``spares/<level>.csv`` (name, cell, kind, cluster, mix and place), and a report of the clusters beside it. The maps are committed, and the build reads them.
#. ``spares/insert.tcl`` opens the level's routed layout of the revision with ``open.tcl``, removes the fill, creates the spares and tie cells at their sites with the status fixed, ties their inputs, and puts the fill back.
#. ``scripts/spare_hold.py`` writes a copy of that layout as a DEF in which every signal net but the tie nets is a special net, its wires and vias drawn as fixed shapes, a clock net's grown by its wider spacing. The router moves no special wiring and keeps most rules against it, though not the cut spacing to a held via, which left three faults beside the top's cluster ``aq1`` (R33), so ``spares/route.tcl`` routes the tie nets in that copy around the start's wires, and ``spare_hold.py`` turns their wiring into wire-encoder commands. Held as routing blockages instead, the wires lost their line-end and corner rules, and 8 to 18 faults a level were left for the router to mend in the layout itself.
#. ``spares/finish.tcl`` lays the tie nets' wires into the layout and checks it with the router. Where the copy left a fault, the router mends it in the layout itself and may move a wire beside it. Extraction, the netlists and the timing report follow.

Each level and revision has its own folder, ``build/spares/<revision>/<level>``, with the usual files, views and GDS, and its own sign-off configuration (``signoff/<level>_spares.toml`` and ``signoff/<level>_spares_1g04.toml``). Their ``[frozen]`` tables start from release 1.2's routed layout of the same level and revision. ``make own_spares`` reads each level's final DEF and netlist of both revisions and checks them against the maps. ``make own_spares_bad`` checks three bad copies, a spare moved by one site, an input on a signal net and a cluster short of one kind, and passes only when each of them fails.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A fix takes its spares from the clusters nearest the logic it changes, by the names in the map (``spare_<cluster>_<kind>_<index>``). For each spare input that the fix uses, the wire from the cluster's tie net (``spare_<cluster>_lo``, or ``spare_<cluster>_hi`` on the second input of a NAND) to that pin is removed and the pin is joined to its new signal. Inputs that the fix does not use stay tied. The spare's output is joined to the pins that it drives, whose old wires are cut. A spare flop's clock joins the leaf clock net of the registers it works with, and its scan enable the nearest ``scan_en`` net. To join a scan chain it is put between two flops of one chain, and the chain's polarity after it flips, because ``SDFHx1`` has only an inverted output. The change may touch M1 to M6 and the vias between them in a partition, and M1 to M7 and their vias in the top. M8 and M9 carry only the top's grid. Cells, wells, implants, gates and contacts are never touched.

Such a change is made on the spared database like an ECO round: ``open.tcl``, the connections by odb calls, and routing of only the changed nets. The layout and the netlist then carry the fix, and the sign-off configuration of the level takes ``[frozen]`` with ``base_layers`` kept, which shows that no cell was added, moved or removed.

Release 1.4: review rows R4-5 and R8-3 in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 mends the directory's victim unit (design review, R4-5 and R8-3) on release 1.3's spared directory of both revisions, by a change of metal and vias alone. The RTL change is ``spares/r4_5_fix.patch`` against release 1.3's sources, and ``rtl/`` holds its result. A writeback done of the spare entry's line whose set holds a valid way takes bank 0's port under the notice priority, so that the way is cleared in the cycle after the spare is freed, a new flop (``flight_spare``) keeps the flight stage from counting that victim down twice, and the flight stage clears every way that holds its line.

``spares/metal.tcl`` runs a change on the routed database: it records every cell and every net's pins, runs the change's script (``spares/r4_5_fix.tcl``), stops if any cell was added, removed, moved, resized or changed status, removes the wires of the signal nets whose pins changed, routes them incrementally, writes the chain file with the spare flop in its place, and extracts. Fill is not touched, and clock nets keep their wires while the router adds the branch to a new pin. The script names each pin by the net it must leave, and each spare by its mapped place, so it stops on a layout that differs from the one it was written for.

.. list-table::
   :header-rows: 1

   * - part of the fix
     - spares and pins
   * - ``head_needs_read`` without the spare match
     - ``remap5133/B`` moved to the net on its input A
   * - notice priority also for the spare's line
     - ``spare_vc1_aoi22_0`` (inputs from the inverted spare match and both queue-count bits), its output on inputs A2 and A3 of the AO331 ``_31936_``
   * - ``flight_spare``
     - ``spare_vc1_sdff_1`` on the leaf clock net ``clknet_leaf_86__08085_``, D from the spare match, SE on ``scan_en``, put into chain 0 after ``u_victims.flight_ways[1]``
   * - no second count-down
     - ``spare_vc2_nand2_2`` of ``flight_valid`` and the flop's inverted output, in place of ``_37066_/A``'s input
   * - every way cleared (R8-3)
     - ``remap5182/B``, the way-0 hit of way 1's clear, moved to ``spare_vc2_lo``

The change takes three of the 36 spares of clusters ``vc1`` and ``vc2`` and one pin of ``vc2``'s tie-low net. ``vc1`` keeps 16 of its 18 spares and ``vc2`` 17, and ``spares/used.json`` lists what each change takes, which the maps' ``use`` column repeats. In each revision 18 signal nets are routed again and one clock net gains a branch, and the router moved one jog of the untouched net ``_29939_`` by 36 nm on M2 and M3. The router left no violation. The wires lie on M1 to M6 and the vias between them, and the mask list, the GDS layers that differ from release 1.3's, holds M2 to M6 and V1 to V5 for the directory and the same for the top, whose GDS holds the directory (run record R36). Chain 0 of the directory now holds 1,894 flops. Every scan flop inverts, so a bit shifted through that chain now arrives as it entered, where it arrived inverted before.

``make r14`` builds both revisions into ``build/r14/<revision>/<level>``: the changed directory with its views and GDS, the lanes linked from release 1.3 and the top's layout copied from release 1.3 with new views and a new GDS. The checks:

* ``own_r14_proof``: the fixed RTL is synthesized into ``build/r14/synth/ciu_directory`` and proved equal to the RTL, and each revision's routed netlist is proved equal to that netlist, register by register, with the directory's own clock (``$(ECO_CHECK)``). ``own_r14_proof_bad`` takes the change without its moved AND input, which the proof finds different.
* ``own_r14_qualify``: each mode and corner of the directory and the top is timed on release 1.3's and release 1.4's layouts, one session each, and compared. The endpoints differ only by the spare flop's data and scan inputs, and setup, hold and the electrical limits still hold (``spares/qualify.py``).
* ``own_r14_unchanged``: the lanes' and the top's DEF, netlist and parasitics are release 1.3's byte for byte. The sign-off's frozen check refuses a final layout equal to its start, so this check stands in for it on those levels. ``own_r14_unchanged_bad`` shows it failing on the changed directory.
* ``own_masks``: the mask list above (``scripts/mask_layers.py``). ``own_masks_bad`` moves one spare by one site and must see base layers change.
* ``own_spares_r14``: every used spare is off its tie nets and every other one is tied as release 1.3 left it. ``own_spares_r14_bad`` judges release 1.3's layouts as release 1.4's and an unused input joined to a signal.

The directory's sign-off configurations (``signoff/ciu_directory_r14.toml``, ``signoff/ciu_directory_r14_1g04.toml``) keep ports, pins, pin order, outline, placement, base layers and clock tree against release 1.3's spared directory of the same revision, and the wiring of every layer but for the nets that the change touched. Their goals hold cells added, moved, removed and resized at 0.

Release 1.5: the directory laid out again
-----------------------------------------

Release 1.5 widens the directory's pending-decrement entries from 5 to 7 bits (512 flops) and changes how its overflow marks are cleared (Interface specification, Occupancy and Dirty victims). That is beyond the spares and a functional ECO, so the directory is implemented again from the RTL of record, with release 1.1's floorplan settings. The floorplan takes its pins from ``PIN_PLACEMENT``, a file of ``place_pin`` commands that ``scripts/pin_placement.py`` writes from release 1.1's routed directory, so every pin of the new layout stands where releases 1.1 to 1.4 have it and the top's wiring meets it unchanged. The lanes keep release 1.3's layouts byte for byte, and the top its cells and placement, with the wires of the nets that reach into the directory routed again.

``make r15`` builds ``build/r15``:

#. ``base/ciu_directory``, the 1.00 GHz layout, by the flow's own stages.
#. ``eco/ciu_directory``, one timing ECO round on it (``round1_ciu_directory.tcl``, as in release 1.2), at 0.9615 ns.
#. ``<revision>/ciu_directory``, each revision with spare cells by the flow of release 1.3, from ``spares/r15/ciu_directory.csv``. ``make r15_spare_map`` writes that map from both revisions' routed layouts, and ``spares/r15/used.json`` lists no change, so every spare is tied.
#. ``<revision>/ciu_lane``, release 1.3's lanes, linked.
#. ``<revision>/jawfish_ciu``, release 1.3's top with its wires near the directory routed again. The top reaches the directory's pins on M2 to M6 within 2 um of its edge, where its wires had been drawn around release 1.1's directory wires, and with the new directory they shorted and opened there. ``scripts/partition_nets.py`` lists the top's signal nets with wires or vias on M1 to M6 inside the directory's outline, and ``partition_wires.tcl`` reads release 1.3's top from its DEF with the new abstracts, removes those nets' wires, routes them again incrementally and extracts. Cells, placement, fill and the clock nets' wires stay as they were. At 0.9615 ns the rewired top (``1g04/jawfish_ciu_wired``) then gets a round of threshold swaps and sizes (``round2_jawfish_ciu.tcl``, run as a round of this release), which swapped 5 cells and kept every wire. The top then gets new timing views and a new GDS.

The checks:

* ``own_r15_proof``: the new directory's netlist synthesized from the RTL of record is proved equal to that RTL, and each revision's routed netlist equal to that netlist, register by register, with the directory's own clock.
* ``own_r15_eco_qualify``: the round is qualified against the new 1.00 GHz layout measured at 0.9615 ns, per mode and corner, with the endpoint counts compared (``qualify.py``).
* ``own_r15_unchanged``: the lanes' DEF, netlist and parasitics are release 1.3's byte for byte. ``own_r15_unchanged_bad`` must fail on the new directory. The top's sign-off configurations keep everything of release 1.3's top but the wiring below M8.
* ``own_spares_r15`` and ``own_spare_maps_r15``: the directory's spares against the new map, which must equal one made again from the plan and the layouts, and the lanes' and the top's against release 1.3's maps. ``own_spares_r15_bad`` judges release 1.3's directory by the new map.
* ``bench_netlist_r15`` and ``bench_netlist_r15_1g04``: the whole bench on each revision's routed directory. ``bench_netlist_r15_bad`` runs ``spill_clear`` and ``eviction_rate`` on release 1.3's directory, where both must fail.

Release 1.4's change in metal (``spares/metal.tcl``, ``spares/r4_5_fix.tcl``, ``spares/r4_5_fix.patch``) and its checks (``own_r14_*``, ``own_masks``, ``bench_netlist``) stay in the tree and run on release 1.4's layouts with ``make r14``. They run as released at commit 66c65f7, and ``make signoff`` and CI no longer build them.


Release 1.6: the directory laid out again
-----------------------------------------

Release 1.6 changes the directory's drain slots, widens its pending-decrement entries to 8 bits and gives each entry's row a clock gate of its own (Interface specification, Occupancy and Throughput and latency). The directory is implemented again from the RTL of record by the steps of release 1.5, with the same pins. ``make r16`` builds ``build/r16`` as ``make r15`` builds ``build/r15``:

* ``build/r16/base``: the 1.00 GHz layout from the RTL of record.
* ``build/r16/ports``: the drivers of the output ports taken to the super-low threshold (``ports_ciu_directory.tcl``). The flow sizes the output ports' buffers for the partition budget's load of 4 fF, and left 46 of them as hold buffers of the regular or low threshold (``HB1xp67``). The top's wires from ``cmd_data[39]``, ``[52]`` and ``[72]`` took their slew to 0.339 ns and the next buffer's to 0.344 ns at SS, over the limit of 0.32 ns. Each of the 46 takes the same cell of the super-low threshold, which has the same size and pins, so no cell moves and every wire is kept. The same step gives each of the four scan inputs a port buffer (``BUFx4``) at its pin, in the decap fill along the north edge: the scan stitch had joined each scan input straight to the head of its chain, and the timing view then gave the top a pin that carried the whole wire inside, 13.9 fF and some 110 um to the first cell on ``scan_in[2]``, whose hold arc read 3.75 ps early against the layout's own timing at SS and TT. Only the four buffers are placed and only their eight nets are routed again.
* ``build/r16/eco``: one timing ECO round on that layout at 0.9615 ns, which swapped 31 cells to a faster threshold, qualified against that layout as its baseline.
* ``build/r16/<revision>/<level>``: the spares of both revisions from ``spares/r16/ciu_directory.csv`` (558 spares and 86 ties, none used), release 1.3's lanes linked, and release 1.3's top with its 1,524 nets near the directory routed again. The 1.04 GHz top's round then finds setup met (+7.5 ps at SS in the flow's extraction, R47) and changes nothing.

The checks of release 1.6 are those of release 1.5 under the names ``own_r16_proof``, ``own_r16_eco_qualify``, ``own_r16_unchanged``, ``own_spares_r16``, ``own_spare_maps_r16``, ``bench_netlist_r16`` and ``bench_netlist_r16_1g04``. ``bench_netlist_r16_bad`` runs ``drain_line`` and ``drain_register`` on release 1.5's routed directory, where both must fail.

Release 1.5's layouts and their checks (``own_r15_*``, ``own_spares_r15``, ``bench_netlist_r15``) stay in the tree and build from release 1.5's frozen sources with ``make r15``. They run as released at commit 1b78249, and ``make signoff`` and CI no longer build them.
