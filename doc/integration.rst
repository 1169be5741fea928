Jawfish-CIU integration notes
=============================

Jawfish-CIU is delivered as one hard block, ``jawfish_ciu``, in ASAP7. It contains four copies of the lane partition (``ciu_lane``), one directory partition (``ciu_directory``) and the top level's own logic. The die is 344.736 x 216.270 um (Jawfish-CIU plan, Outlines). Signals are routed on M1 to M7, the block's grid runs up to M9, and its supply pins are on M9.

Two revisions of release 1.6 are handed over. They share the RTL, floorplan, pins, macros, power grid, clock tree and spare cells, so their abstracts have the same outline and pins. They differ in the core clock period and in the cells that the timing ECO resized, changed or added. Release 1.6 lays the directory out again from its new RTL (drains that give way to a waiting line or register read, 8-bit pending-decrement entries and a clock gate per entry), with the same outline and pins as every earlier release, so its abstract has the earlier releases' pins and its timing views and GDS are new. The top keeps release 1.3's cells and placement, and the wires of its nets that reach into the directory are routed again, so the top's GDS, parasitics and timing views are new too. The lanes are release 1.3's unchanged. Release 1.5 laid the directory out again in the same way for wider pending-decrement entries and the clearing of overflow marks beside a new spill. Release 1.4 is release 1.3 with a change of metal and vias alone in the directory, which mends its dirty-victim table for a duplicate dirty eviction (Metal change of release 1.4, below). The lanes' and the top's layouts are release 1.3's unchanged, and the top's GDS and timing views hold the changed directory. Release 1.3 is release 1.2 with spare cells in the base layers of every level (Spare cells, below). Release 1.2's top is a functional ECO of release 1.1's routed top, whose arbiter queues issue their oldest line that no victim blocks (Jawfish-CIU plan, Crossbar and arbiter). Its partitions are release 1.1's, and its outline, pins and pin order, macros, power grid and clock tree are those of release 1.1, with 60 flops added to existing clock nets.

.. list-table::
   :header-rows: 1

   * - revision
     - core clock
     - layout
     - views in ``build/handoff/``
   * - first
     - 1.000 ns (1.00 GHz)
     - the lanes' routed layouts and the functional ECO's layout of the top, with spare cells, and the directory laid out again, with its own spare cells
     - ``1g00/``
   * - second
     - 0.9615 ns (1.04 GHz)
     - timing ECO on the layouts without spares, with the same spare cells put in afterwards; the directory's round on its new layout
     - ``1g04/``

Hand-off views
--------------

``make handoff`` builds both revisions of release 1.6, and ``make handoff_1g00`` or ``make handoff_1g04`` one of them. Each needs its revision's layouts and constraints first, and fails while they are missing. ``make handoff RELEASE_DIR=build/r14`` or ``RELEASE_DIR=build/spares`` writes release 1.4's or 1.3's instead, once ``make r14`` or ``make spares`` has built them. Each revision folder holds one folder per level and a ``SHA256SUMS`` list of every file in it, which ``sha256sum -c SHA256SUMS`` checks.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``<level>.gds``
     - layout with the standard cells and the partitions merged in; the kit's SRAMs have no layout and stay empty
   * - ``<level>.lef``
     - abstract: pins, supply pins and obstructions
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model at each corner
   * - ``<level>.v``
     - routed netlist without tap, filler and decap cells
   * - ``<level>.spef``
     - extracted parasitics of the level's own nets
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of the functional and scan shift modes
   * - ``<level>_scan_chains.txt``
     - each scan chain of the level with its clock and length and its flops in shift order

Chip integration needs the ``jawfish_ciu`` files. The partitions' files are included for flat or hierarchical timing of the block, where each partition's netlist and parasitics are linked under its instances (``u_lane0`` to ``u_lane3``, ``u_directory``).

Each Liberty view is written in a session that loads one corner's libraries alone. With several corners loaded, the fast view took the slow corner's clock-to-output and hid hold misses at the level above. The views are written from the functional constraints without their ``set_driving_cell`` lines, because the timing model would otherwise count the clock port's driver into every arc, and with ``scan_en`` left free, so that the scan ports keep their arcs. The top's views are written with its partitions' views of the same revision and corner. Its timing model leaves out the exceptions that end on a pin or run through one, so the register-port crossings are timed as single-cycle paths in it and the model is pessimistic there. The model also drops the 1 ns bound of the reset inputs, which would credit the clock's insertion delay at the reset synchronizers, so the setup tables of ``rst_n`` and ``reg_rst_n`` are raised afterwards by the gap between the bounded and the single-cycle requirement (Timing models against flat timing).

The corners are those of the kit's libraries.

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - use
   * - ``SS``
     - slow, 0.63 V, 100 C
     - setup, and hold at SS
   * - ``TT``
     - typical
     - power
   * - ``FF``
     - fast
     - hold

The SRAMs have typical views only and are derated by 10% either way in every corner. Slack and hold figures that pass through them are estimates.

Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's Liberty view is compared with the timing of its own routed layout by ``make own_model_arcs`` (``MODEL_BUILD`` names the build folder). For every level, corner and revision one session times the layout with that corner's libraries alone, its parasitics and its functional constraints, and the top with its partitions' views of the same revision and corner. A second session times the view itself, as the one cell of a wrapper whose ports carry the same names, under the same constraints. Both sessions keep the port drivers and loads, leave ``scan_en`` free as the views do, and apply the 5% derates. The port budgets are referenced to the clock at its port in both, because a model has no register for the mean arrival to name.

Every figure is a time against the clock edge at the clock port. An input gives the latest arrival that meets setup and the earliest that meets hold, and an output the latest and earliest arrival of its data. The ports are then compared one by one. A difference counts as optimistic where the model accepts a later setup arrival or an earlier hold arrival than the layout, or gives an output earlier on its latest edge or later on its earliest. The check fails on an optimistic difference over 3 ps, and on an arc that one side has and the other lacks. Timing the slow lane by its fast view makes it fail (``make own_model_arcs_bad``).

The table gives the most optimistic difference of each arc kind over all ports and both revisions, from release 1.3's views (the build of R33 and R34, commit ff66344). Both revisions give the same figures to 0.1 ps. A positive figure is optimistic and a negative one pessimistic. The models contain no arc from an input to an output.

.. list-table::
   :header-rows: 1

   * - level
     - corners
     - setup (inputs)
     - hold (inputs)
     - latest output
     - earliest output
   * - ``ciu_lane``
     - SS, TT, FF
     - +1.2
     - +0.3
     - -1.6
     - +1.2
   * - ``ciu_directory``
     - SS, TT, FF
     - +0.6
     - +2.1
     - -0.7
     - +0.5
   * - ``jawfish_ciu``, reset inputs
     - SS, TT, FF
     - -0.6, -0.5, -0.4 (``rst_n``); -0.1, -0.1, -0.1 (``reg_rst_n``)
     - not checked
     -
     -
   * - ``jawfish_ciu``, other ports
     - SS, TT, FF
     - +0.8
     - +1.8
     - -0.1
     - +0.8

Figures are in ps. A model may be taken as exact to within 3 ps on every arc, in either direction, and the check fails above that. ``make own_model_arcs`` passes on release 1.3's views. On release 1.2's it failed on six reset arcs, up to 8.7 ps optimistic.

The reset inputs of the top are bounded to 1 ns from the pin without the clock's insertion delay, and the timing model drops that bound, which would time them as single-cycle paths on their own clock and credit the insertion delay at the reset synchronizers. In release 1.1's views that made ``rst_n`` optimistic by up to 384.4 ps at SS and ``reg_rst_n`` by 60.4 ps. ``flow/views.tcl`` measures each bounded port's requirement under the bound and as a plain single-cycle path, and raises its setup tables by the gap. That gap is measured with an ideal clock edge at the port, but the model's setup tables credit the capture clock's insertion delay, which grows with the transition at the clock port, so a table raised by one constant was exact only at a transition of 0. With the ports' BUFx4 drivers, ``reg_clk`` has a transition of 37.8 ps at the model's pin at SS, and ``reg_rst_n`` was 8.7 ps optimistic there, growing by about 0.2 ps a picosecond of clock transition. From release 1.3 the views are written by ``flow/views_reset.tcl``, which gives each bounded port's setup table its values at a clock transition of 0 for every clock transition. Under the bound the layout's requirement does not depend on the clock port's transition, so the reset inputs now agree with flat timing to within 0.7 ps on the pessimistic side at every corner, and need no margin. Release 1.1's and 1.2's views are written as before, so they still rebuild byte for byte. The register-port crossings inside the block are timed as single-cycle paths in the model, which is pessimistic there.

The comparison does not cover the ``shift`` mode, hold of the reset inputs (which the constraints exclude), the clock pins' own arcs (minimum period, pulse width and insertion delay), the capacitance and limits of the pins, or slews and loads other than those of the constraints. The top is compared with its layout timed with its partitions' views, not with the full hierarchy, so an error of a partition's view is counted at the partition alone.

Spare cells
-----------

Every level carries clusters of spare cells in its base layers, in both revisions, at the same places and with the same names, so that one change of the metal and via masks serves both revisions. The kinds, mixes and clusters are given in the Jawfish-CIU plan (Spare cells), and ``eco/spares/<level>.csv`` maps every spare and tie cell by name, cell and place, release 1.5's directory in ``eco/spares/r15/ciu_directory.csv``. Instances are named ``spare_<cluster>_<kind>_<index>``, and each cluster's tie cells ``spare_<cluster>_tielo`` and ``spare_<cluster>_tiehi`` drive the tie nets ``spare_<cluster>_lo`` and ``spare_<cluster>_hi``.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares
     - tie cells
   * - ``ciu_lane`` (each of four)
     - 24
     - 306
     - 48
   * - ``ciu_directory``
     - 43
     - 558
     - 86
   * - ``jawfish_ciu`` (own cells)
     - 32
     - 426
     - 64

Every unused spare has its inputs tied and its output open, and is in no scan chain and on no clock net, so the unused spares appear in the netlists and views as cells with constant outputs that drive nothing. They are in the leakage of the power figures. A metal-only change cuts the chosen inputs from their tie net, joins them to signals, and joins the spare's output where the fix needs it. It may change M1 to M6 and the vias between them in a partition, and M1 to M7 and their vias in the top. Cells, wells, implants, gates and contacts are not changed, and M8 and M9 carry only the top's grid. A change inside a partition also changes that partition's abstract and timing views, which ``make handoff`` writes again. The steps and the checks of such a change are described in the ECO scripts' own document.

Release 1.6's directory
-----------------------

Release 1.6's directory is a new layout: every layer of it differs from release 1.5's, so it needs a full mask set, not a change of metal. Its outline, ports, pins (layer, place and size of each) and pin order are those of every earlier release, which the sign-off's frozen table holds, so a parent that was routed to an earlier directory meets the same pins. A parent's wires that run inside the directory's outline near its pins, as the top's do within 2 um of its edge, must be checked against the new abstract, whose obstructions differ: the top's 1,524 such nets were routed again for this release (``eco/partition_wires.tcl``). The top's change is therefore in M2 to M7 and their vias in both revisions. The lanes' masks do not change.

Timing views of the new directory differ from release 1.5's, so a parent must take them again. Its output ports are sized for the partition budget's load of 4 fF, and the drivers that are hold buffers (46 ``HB1xp67`` cells, on ``cmd_data`` and ``victim_overflow``) are of the super-low threshold, so that the top's longest wires from them keep their slew within 0.32 ns at SS. A parent that loads an output port more than the top does must check its slew with the directory's views. Each scan input has a port buffer (``BUFx4``) at its pin, as every other input has, so a scan input's pin capacitance is that buffer's input and its wire into the chain lies behind it. Its spare cells are new (558 spares and 86 tie cells in 43 clusters, ``eco/spares/r16/ciu_directory.csv``), and none is used.

Metal change of release 1.4
---------------------------

Release 1.4 changes the directory's victim unit (design review, R4-5 and R8-3) in metal and vias alone, the same in both revisions. Later releases carry the same function in their new layouts and do not use this change. A writeback done of a line that a duplicate dirty eviction left in the spare entry and a table way, or in both ways, now ends every copy, so later writes to the line are no longer held until a core reset. The change takes three spares and moves two inputs of existing gates:

.. list-table::
   :header-rows: 1

   * - spare or pin
     - cluster
     - use
   * - ``spare_vc1_aoi22_0``
     - ``vc1``
     - the notice priority also for a writeback done of the spare's line
   * - ``spare_vc1_sdff_1``
     - ``vc1``
     - the new flop ``flight_spare``, on the leaf clock net ``clknet_leaf_86__08085_`` and in scan chain 0
   * - ``spare_vc2_nand2_2``
     - ``vc2``
     - the flight stage's count-down without the spare's victim
   * - ``remap5133/B``
     - 
     - moved to the net on its input A
   * - ``remap5182/B``
     - ``vc2``
     - moved to the tie-low net ``spare_vc2_lo``, so that way 1 is cleared on its own hit

Cluster ``vc1`` keeps 16 of its 18 spares and ``vc2`` 17, and every other cluster is whole. ``eco/spares/used.json`` lists the spares that each change takes, and the maps give each spare's use.

The masks that differ from release 1.3's are M2, M3, M4, M5 and M6 and the vias V1 to V5, in the directory's GDS and, because it holds the directory, in the top's. No base layer and no mask of M1, M7 to M9 or V6 to V8 differs, so a chip that holds release 1.3 needs ten new masks.

The new flop joins the directory's scan chain 0 (chip chain 16) after ``u_victims.flight_ways[1]``, which then holds 1,894 flops. Every scan flop has only an inverting output, so a bit shifted through that chain now leaves it as it entered, where it left inverted in release 1.3. The chain files of the hand-off name every flop in shift order. The flop has no reset. It reloads from the head of the notice queue in every cycle, its value counts only while the flight stage holds a notice, and that stage is empty from a core reset on.

The directory's timing views change with the change, and its abstract is release 1.3's byte for byte. The top's views are written again with the directory's new views, and its timing is unchanged within 0.1 ps (run record R36).

Pins
----

Signal pins are on M4 (west edge) and M5 (north and south edges). Their exact shapes are in the abstract LEF. The east edge has no pins. The function of each port is given in Jawfish-CIU interface, Top-level ports.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
     - edge
     - layer
   * - lane headers
     - ``hdrN_valid``, ``hdrN_ready``, ``hdrN_data[159:0]``, N = 0 to 3
     - 648
     - south, each stack's group under its lane
     - M5
   * - command channels
     - ``cmdN_valid``, ``cmdN_data[135:0]``, ``cmdN_credit``, N = 0 to 3
     - 552
     - north
     - M5
   * - completions
     - ``cpl_valid[3:0]``, ``cpl_lane[7:0]``, ``cpl_entry[27:0]``
     - 40
     - north
     - M5
   * - eviction notices
     - ``evict_kind[1:0]``, ``evict_slice[4:0]``, ``evict_class[2:0]``, ``evict_line[37:0]``
     - 48
     - north
     - M5
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - 83
     - west
     - M4
   * - clocks and resets
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - 4
     - west
     - M4
   * - scan
     - ``scan_en``, ``scan_in[24:0]``, ``scan_out[24:0]``
     - 51
     - west
     - M4
   * - supply
     - ``VDD``, ``VSS``
     - 2
     - over the whole die
     - M9

Every input must be driven as strongly as a ``BUFx4_ASAP7_75t_R``, and every output is timed into a load of 2 fF (``hdrN_ready``), 8 fF (``cmdN_valid``, ``cmdN_data``) or 4 fF (register port and scan). The header pins sit under the lanes because the stacks abut the block there, and the channel pins face the mesh stop.

The partitions' pins, which matter only inside the block, are set in the floorplan settings.

.. list-table::
   :header-rows: 1

   * - partition
     - south edge
     - north edge
     - supply pins
   * - ``ciu_lane``
     - header port
     - crossbar, completions, configuration bus, reset, scan, ``clk`` at the middle
     - M6
   * - ``ciu_directory``
     - none
     - every signal pin, ``clk`` at the middle
     - M6

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - first revision
     - second revision
     - ``shift``
     - domain
   * - ``clk``
     - 1.000 ns
     - 0.9615 ns
     - 10 ns
     - core, every level
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - 10 ns
     - register port, asynchronous to ``clk``

Uncertainty is 30 ps for setup and 8 ps for hold on both clocks, and the constraints apply 5% OCV early and late to cells and nets. ``clk`` drives the top's registers and a placed trunk to each partition's clock pin, balanced against the partitions' insertion delays, and the skew over the whole hierarchy is held to 100 ps. The chip's clock tree must therefore treat ``clk`` as one sink with the block's own insertion delay.

``rst_n`` and ``reg_rst_n`` are active low. Each may be asserted at any time and is released inside the block through a reset synchronizer, and each must stay low for at least four cycles of its own clock while that clock runs (Jawfish-CIU plan, Resets). Each is bounded to 1 ns from its pin and not checked for hold. The paths between ``reg_clk`` and ``clk`` pass the register handshake's synchronizers and are bounded to 1 ns both ways without a hold check. No other exception is set.

``scan_en`` is 0 in ``func`` and 1 in ``shift``, where both clocks run at 10 ns. The 25 chains shift on ``clk`` (``scan_in[0]`` to ``scan_in[23]``) and on ``reg_clk`` (``scan_in[24]``). Every chain inverts, because the kit's scan flop has only an inverted output.

I/O budgets
-----------

The budgets are the delays outside the block, given as ``set_input_delay`` and ``set_output_delay -max``, with a minimum of 0 for hold. They keep the same percentages of the period in both revisions. Each is referenced to the mean clock arrival at the block's registers, so the chip's timing must add the block's insertion delay from ``clk`` to that arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - share
     - first revision
     - second revision
   * - ``hdrN_valid``, ``hdrN_data`` in, ``hdrN_ready`` out
     - ``clk``
     - 40% of the period
     - 0.400 ns
     - 0.3846 ns
   * - ``cmdN_credit``, ``cpl_*``, ``evict_*`` in, ``cmdN_valid``, ``cmdN_data`` out
     - ``clk``
     - 50% of the period
     - 0.500 ns
     - 0.4808 ns
   * - register port, in and out
     - ``reg_clk``
     - fixed
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out`` in ``shift``
     - ``clk`` or ``reg_clk``
     - 40% of 10 ns
     - 4 ns
     - 4 ns

In ``func`` the scan ports carry no data and are given a nominal 10% of the period, which lets the layout repair their hold without spending area on setup.

The constraints source the sign-off command's SDC helper, whose ``at_mean_arrival`` gives each budget its reference register. A timer without it must reference the budgets to ``clk`` and add the block's mean insertion delay instead.

Supply and IR drop
------------------

The block has one supply net pair, ``VDD`` and ``VSS``. Their pins are the top's M9 straps, which run north to south across the die, 1.6 um wide, with 1.0 um between ``VSS`` and ``VDD`` of a pair and 40 um between pairs: ``VSS`` centres at 6.08 + 40k um and ``VDD`` centres at 8.68 + 40k um (k = 0 to 8), from y = 1.071 to 215.199 um. M8 straps of the same width run east to west under them at 10.8 um. Over the directory's pin middles (x = 208.896 um) an M7 ``VDD`` strap runs with an M7 ``VSS`` strap 0.736 um to each side, because sign-off draws a partition's current at the middle of its supply pins (Jawfish-CIU plan, IR drop). The chip's bumps must feed the M9 straps at most 50 um apart, each over its pad's footprint.

.. list-table::
   :header-rows: 1

   * - level
     - static IR drop per rail (specification's limit)
   * - top level
     - 1.6%
   * - each partition
     - 0.4%
   * - block, top and partition in series
     - 2.0%

The drop outside the block, from the bumps to the M9 straps, is not in this budget. Each SRAM is taken at 2 mW.

What was run
------------

Release 1.6 was built from a clean checkout of commit 2b67628 and judged by the sign-off command in one ``make signoff`` (run R48). ``ciu_lane_r16``, ``ciu_directory_r16`` and ``jawfish_ciu_r16`` give SIGNOFF PASS at 1.00 GHz and, with ``_1g04``, at 0.9615 ns. The project's own checks, run by the same make, pass on the netlists of both revisions in that build: flat timing and core-clock skew across the hierarchy, the floorplan check with the chains traced in the routed layouts, SLVT share, the scan shift through every chain, the four-state reset simulation of the RTL and of the routed netlists, the proof of the new directory, its timing ECO's qualification, the spare check, the lanes unchanged from release 1.3, and the testbench on the routed directory of each revision. Idle power is 11.75% of the workload's in both revisions.

``make handoff`` wrote the views of each revision of release 1.6 from that build, 30 files a revision. ``make own_model_arcs`` compared every view of release 1.6 with flat timing of its own layout: every arc lies within the 3 ps of Timing models against flat timing, the directory's hold arcs within 0.6 ps.

The following are not checked by any run:

* the SDCs in any timer other than the one that the layout and sign-off use
* the top's timing model against flat timing of the whole hierarchy (it is compared with the top's layout timed by the partitions' views)
* DRC of the block placed in a chip, and the chip's grid above M9

Open items
----------

No item of the sign-off command stands in the pending list. ``signoff/pending`` holds one row of the project's own: release 1.4's lanes and top carry no ``[frozen]`` table, because the sign-off's frozen check refuses a final layout that equals its start, and ``make own_r14_unchanged`` compares them with release 1.3's by checksum instead; release 1.5's and 1.6's configurations take earlier layouts as their start. These stay open:

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - drains that apply nothing
     - a drain can follow a line of its entry that has applied the count first, for instance when the directory's gated clock starts again, and then costs a line cycle for nothing; the bound of one cycle for 128 evictions holds (design review R9-2, Interface specification, Throughput and latency)
   * - a line behind a drain and a register read
     - a drain gives way to a waiting line or register read, and a register read takes the slot ahead of a line, so a line that waits for both leaves in the 15th cycle after its header; a line that waits for drains alone leaves within 14 (Interface specification, Throughput and latency)
   * - drains under evictions of entries that no line reads
     - a lane alone on its bank gives up one line cycle for every 128 evictions of another slice and class of the bank, 1,985 lines in 2,000 cycles under one eviction a cycle (Interface specification, Throughput and latency)
   * - notice priority
     - a lane alone on bank 0 takes one line in two cycles at worst while dirty evictions into a full set alternate with their writeback dones, and none while up to 128 writeback dones arrive back to back with the notice queue full (design review R8-1, Interface specification, Throughput and latency)
   * - a second writeback done of one line
     - outside the mesh stop's rules; it can clear the mark of another spilled victim, so a write to that victim's line is no longer held for it (design review R8-2)
   * - protocol models
     - one bank and one channel in the pipeline model, no queue depth or command credits in the message model (Protocol models, Arbiter against the RTL); the pipeline model has neither the notice priority nor ``flight_spare``, and the message model's duplicate is limited to one lane (design review R8-4)
   * - surviving mutant
     - the top's mutant 30, a reset synchronizer stage stuck at 1, which ends the core reset one edge earlier; the ports give only lower bounds on that edge (run record R37)
   * - the top's cells after synthesis
     - 19,245 after synthesis, 6.9% over the specification's 18,000 and within the sign-off command's bar of 1.5 times that count
   * - spare cells
     - a fix repeated in every entry of a table is beyond them (design review R7-4); the top's north strip has no cluster between x = 118 um and 170 um (R7-8); five of the lane's tie nets are routed differently in the two revisions (R7-10)
