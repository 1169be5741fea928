Jawfish-CIU plan
================

Jawfish-CIU is the steering-tag cache injection unit of a server processor's I/O hub. It takes posted-write headers from four PCIe x16 stacks, splits each write into 64-byte lines, maps each line's 8-bit steering tag to one of 32 cache slices and one of eight classes, and sends one command per line to the mesh stop. The block is built in ASAP7 at 1.00 GHz (SS, 0.63 V, 100 C), and a second revision reaches 1.04 GHz by timing ECO on the routed database.

This plan is the block's specification below the ports. What is seen at the ports and registers is stated in the Interface specification, and is not repeated here except where the plan adds to it.

Levels and names
----------------

The block is built in three levels. Both partitions are hardened once and placed as macros in the top, and the lane is tested where it stands by the top-level testbench.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - top
     - ``jawfish_ciu``
     - 1
     - crossbar, command arbiter, class registers, register port, completion and notice distribution, reset synchronizers
   * - lane partition
     - ``ciu_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - input and decode, tag map, splitter, hazard table, class meter, egress
   * - directory partition
     - ``ciu_directory``
     - 1 (``u_directory``)
     - four banks, each with occupancy, pending decrements, dirty victims and hold buffer

Lane N serves stack N and drives scan chains 4N to 4N + 3. Bank k serves the slices with ``slice[1:0]`` = k and issues on channel k.

The size of the lane follows ``OUTSTANDING``, the number of hazard entries per lane. It is 66, within the accepted range of 48 to 96, set after the first synthesis to bring the lane nearest 22,000 cells. The first synthesis at SS gave 19,425 cells at 56, 21,154 at 64, 22,355 at 65, 22,205 at 66 and 22,706 at 67, so 66 is the nearest. Shared sizes and records are kept in the package ``ciu_pkg``.

Pipeline
--------

Lane
~~~~

A header is taken into the input register, which has a skid entry because ``hdr_ready`` comes from a register. The next stage selects the tag (``DEFAULT_TAG`` when TH is 0) and reads the tag map. The splitter issues one line per cycle, up to 65 lines for an unaligned 4,096-byte write. The hazard stage compares each new line address with all outstanding and parked entries and with the line one stage ahead. A matching line is parked on the youngest match, so writes to one line form a chain in arrival order. A completion frees its entry in the cycle after it is sampled and releases the line parked on it. A completion that arrives while a line is between its compare and its park is applied to that line as well, so a line is never parked on a free entry. The meter then clears allocate when the class's bucket holds less than one line, and the egress sends the line to the crossbar when its bank has a credit. When a released line and a new line wait together, the egress takes them in turn, and released lines leave in round-robin order. The lane stalls only when no hazard entry is free or the bank has no credit.

Crossbar and arbiter
~~~~~~~~~~~~~~~~~~~~

Every lane line is registered once in the top and written into the buffer of its lane and bank. Each bank takes one line per cycle from its four buffers in round-robin order and returns a credit to the lane for each entry freed. The decided lines come back from the directory into a queue per bank, and the arbiter issues bank k on channel k while that channel holds a credit. A command whose channel has no credit may take another channel, as the Interface specification states under Channel and bank. The class's ``WAY_MASK`` is inserted into the command at the arbiter. Completions and notices are registered at the north pins, and each lane receives the completion slots that name it.

Each queue entry compares every dirty eviction and writeback done with its line, because a line that left its bank in the last two cycles before the bank saw its own dirty eviction must still wait for the writeback done. Such a held line may wait for up to ``WRITEBACK_MAX`` = 1,000 cycles. Each queue therefore issues its oldest line that no victim blocks, and a held line stops no other line. Entries are written into the lowest free slot and leave in any order, and a six-by-six age matrix (15 flops a queue) keeps their order. The choice of the next head is made a cycle ahead into a one-hot register, as the read pointer of an in-order queue was, so the channel choice still starts from flops. The pop from the channel choice, the push from the directory and the notice compares all arrive late in the cycle, so the search runs on the entries held before the cycle and on their victim state from the flops, once as if the shown entry stays and once as if it leaves. The pop selects one of the two, a pushed line is taken only when no older line qualifies, and the compares only decide whether the chosen line is shown ready or held. A notice therefore changes the choice one cycle after it is sampled.

A held line also keeps its queue entry and with it one of the bank's six command credits, and the credit loop needs all six for one line per cycle. The arbiter therefore keeps its aside register. While the register is free, a queue shows its oldest held line as its head for one cycle, and the arbiter moves it into the register, frees its entry and returns its credit. The aside line follows the notices as a queue entry does, and once released it takes its bank's channel ahead of that bank's queue. Further held lines wait in their queues, each taking one entry, so a bank with one line aside and n more held lines takes 6 - n lines in six cycles until their writeback done, and stops only when all six entries hold lines that wait for victims. With the workload's eviction traffic a held line occurs about once in 1.6 million cycles.

The late inputs pass at most three gates to the registers: the pop through the select of the two searches and the readiness of the chosen entry, and a notice compare through that readiness alone. Release 1.1 kept each queue in order with one aside register, so a second held line stopped its bank until its writeback done (design review, R5-1). Removing the aside register instead would save its 101 flops and about 350 cells, but its clock gate and flops belong to the frozen clock tree of the released layout, which the functional ECO keeps, and every held line would then cost its bank one sixth of its rate. The change adds 60 age flops and replaces the queues' pointer and head logic (cells and flops as built are in the run record of the ECO).

Directory bank
~~~~~~~~~~~~~~

A bank takes a line into its input register and reads the occupancy word (index ``{slice[4:2], class}``) and, when the presence bit of the victim set is 1, the victim set. The update stage folds in the entry's pending decrements, which stop at zero, then compares the occupancy with ``OCC_LIMIT`` and adds the line. Decrements are applied before the increment, so a decrement that meets a count of zero is lost rather than taken from a later line. Results of every stage between the read and the write landing in the SRAM are forwarded, so back-to-back lines to one index see each other's updates. Clean and dirty evictions count into the pending-decrement table in flops, which holds up to 255 decrements for each of the bank's 64 entries, and are folded in by the next line or register read of the entry. An entry whose count reaches 128 (its top bit) asks for a drain cycle, in which the bank folds that entry into the SRAM instead of taking a line, the lowest entry first. The entry being drained is left out of the next request, so drains can follow each other in every cycle. After a drain or a register read, a drain gives the slot to a waiting line or register read, so either waits for one drain at most and a line that no other line competes with keeps its 14 cycles, while drains still get every other slot. An entry can take more evictions while it waits. Every entry drained ahead of it in its busy period reached 128 in that period, so it took at least one of the notices, which come one a cycle, and drains take at least every other cycle, one cycle more for each register read. A waiting entry therefore takes at most one eviction for each other entry drained ahead of it, 63 in all, two for the registered request and one for each register read of the bank, which the seven bits below the top bit hold. A drain costs a line cycle for at least 128 evictions of one entry, 8 in 1,000 cycles on average at one notice a cycle. Entries wide enough never to drain (20 bits) would add about 2,400 um2, a third of the directory's cell area, which its fixed outline does not hold, and a second table port would take a macro a bank. Each row has its own clock gate, opened only for a notice or a take of that row, so a row loads the shared incrementer's value or its cleared count with no hold path, which keeps the eighth bit within the directory's utilization bar. A register read of ``OCCUPANCY`` or ``INJECTED`` takes a slot ahead of lines.

A line that matches a pending victim, in the table or in the spare entry, or that falls in an overflowed set, enters the bank's six-entry hold buffer and is released by the matching writeback done. Each hold-buffer entry compares every dirty eviction and writeback done with its line until the line leaves, as the arbiter's queue entries do, so a line that was released and waits for a credit is held again by a new dirty eviction of its line. Notices applied between a line's table read and its hold decision are compared with that line in both directions. Every dirty eviction and writeback done is written into all four banks' tables, because the slice comes from the steering tag and a later write to the victim's line may reach any bank.

The tight loop of the bank is the 20-bit add with its forwarding select. The index compare and the select are taken from registers, so only the add and one multiplexer are in the loop.

Register path
~~~~~~~~~~~~~

The register front end runs on ``reg_clk`` and passes each access to the core side by a four-phase level handshake through two-stage synchronizers. The core side performs the access, over a configuration bus to a partition where the register lives, and raises its acknowledge only while the synchronized request is still high. An access whose request fell meanwhile is started again. After its own reset the front end keeps its request low for at least one ``reg_clk`` cycle and until the acknowledge is low. The core side's read-data register and the front end's address and write-data registers take no reset, so a reset of one side never corrupts the data of an access that the other side completes.

Header-to-command budget
~~~~~~~~~~~~~~~~~~~~~~~~

The budget holds without contention for the bank or the channel. The limit is 14 cycles, so one cycle is spare, and at most one unit may take it if its timing needs it.

.. list-table::
   :header-rows: 1

   * - unit
     - stages
     - cycles
   * - lane
     - input register, tag select and map read, split, hazard compare, meter and egress register
     - 5
   * - crossbar
     - pipeline register, buffer
     - 2
   * - bank
     - input register, SRAM read, update and decision, output register
     - 4
   * - arbiter
     - queue and arbitration, output register
     - 2
   * - total
     -
     - 13 planned, 14 at most

Sizes and margins
-----------------

Cells and area
~~~~~~~~~~~~~~

Every flop is counted as its scan twin (``SDFHx1``, 0.365 um2 against 0.292 um2 for ``DFFHQNx1``), and a logic cell is taken at 0.116 um2 on average. Five ``BUFx2`` (0.073 um2) are reserved at each SRAM data and control input, although the early SRAM clock tap described under Clocks is meant to leave them unused. The occupancy file writes whole words, so its write mask is tied and needs none.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area
     - hold-buffer reserve
     - measured cells
   * - lane
     - 22,000
     - 4,100
     - 4,100 x 0.365 + 17,900 x 0.116 = 3,573 um2
     - 42 x 5 x 0.073 = 15 um2
     - 21,456 (R6)
   * - directory
     - 22,000
     - 6,500
     - 6,500 x 0.365 + 15,500 x 0.116 = 4,171 um2
     - 4 x (78 + 144) x 5 x 0.073 = 324 um2
     - 29,330 (R6)
   * - top
     - 15,800
     - 9,400
     - 9,400 x 0.365 + 6,400 x 0.116 = 4,173 um2
     - none
     - 17,613 (R7)

The lane's flops are mostly the hazard table (66 entries of about 50 bits). The swap to scan flops alone adds 4,100 x 0.073 = 299 um2 to the lane, which takes a lane laid out at 54% before the swap to about 59%, so the outlines are derived after it. The directory's flops are the pending tables, presence and overflow bits, queues, hold buffers and forwarding stages.

The top's own logic was estimated at 9,000 cells before the crossbar buffers were sized. The buffers hold 16 x ``XBAR_DEPTH`` x 69 = 16 x 4 x 69 = 4,416 flops (the bank bits of the slice are not stored). Their read multiplexers cost about 2.8 cells per stored bit, which the first estimate did not count, and the arbiter's victim compare of 32 38-bit comparators adds about 2,200 cells, so the top's own synthesis came to 17,813 cells at RTL freeze. The arbiter's aside register (Crossbar and arbiter), added after freeze, takes it to 18,503 cells, 2.8% over the 18,000 that the specification's limits give as the top's cell count and within the sign-off command's bar of 1.5 times that count. Release 1.2's queues (60 age flops and two searches a queue) take the synthesis of the top to 19,250 cells, 6.9% over, and in the layout the functional ECO adds 918 cells to release 1.1's top and removes 171. With the lane at 21,566 and the directory at 29,347 cells after synthesis, the total is 4 x 21,566 + 29,347 + 17,813 = 133,424 cells before port, hold and repair buffers, of which 68,726 are unique.

Outlines
~~~~~~~~

A partition's core area is the area of its cells, with every flop counted as the scan flop that replaces it, plus the hold buffers that its SRAM inputs need (five ``BUFx2`` a pin) and its macros, divided by the target utilization. The core's width follows from the aspect ratio, the width is rounded up to 0.432 um (8 sites) and the height to a row (0.27 um), and the die adds a margin of 1.08 um on every side. The outlines were computed so from the netlists of RTL freeze (run R12) and are now fixed as numbers in the floorplan settings (``core_size``), so that a later netlist fits the frozen outline and the utilization that it gives is printed by the floorplan step instead.

.. list-table::
   :header-rows: 1

   * - level
     - cells, hold buffers, macros
     - core at target utilization
     - aspect ratio
     - core
     - die
   * - lane
     - 4,045.5 + 15.3 + 351.1 um2
     - 4,411.9 / 0.54 = 8,170.2 um2
     - 1.64
     - 70.848 x 115.560 um
     - 73.008 x 117.720 um = 8,594.5 um2
   * - directory
     - 4,959.8 + 417.0 + 2,059.9 um2
     - 7,436.7 / 0.52 = 14,301.3 um2
     - 0.226
     - 251.856 x 56.970 um
     - 254.016 x 59.130 um = 15,020.0 um2

The directory's height must also hold the tallest register file, its halo and 14.04 um of rows for the tap cells above it, which 56.97 um does.

The die stacks from south to north as the header buffer band, the lanes, the channel above them, the directory and the north strip: 5 + 117.72 + 12 + 59.13 + 20 = 213.85 um, rounded up to 214.11 um of rows. A 1.6:1 outline makes the core 214.11 / 0.625 = 342.576 um wide, and the die 344.736 x 216.270 um = 74,556.1 um2. The width holds the four lanes with channels of 11.664 um (27 steps of 0.432 um, the most below 12 um) and 7.776 um at each edge, and the directory with a west region of about 80 um beside it. The earlier stack without the band did not fit its outline and left no rows for the 648 header port buffers.

The top's cells use the area that the partitions leave, 342.576 x 214.11 - 4 x 8,594.5 - 15,020.0 = 23,951 um2. The densest top region is the north strip (342.6 x 20 = 6,852 um2), which holds the crossbar buffers (4,416 x 0.365 = 1,612 um2), the arbiter queues of six entries and the channel registers (2,300 x 0.365 = 840 um2) and their multiplexers (about 400 um2).

Credit loops
~~~~~~~~~~~~

A queue behind a credit passes one entry per cycle only when it is at least as deep as its credit loop. The crossbar's loop runs from the lane's egress register into the buffer entry, which is the top's receive register, through the pop to the credit register in the top, and into the lane's credit input register. The lane spends a credit in the cycle it lands there, so the loop is four cycles and ``XBAR_DEPTH`` is 4 (at 3 a lane would reach 750 lines per 1,000 cycles). The loop into the directory's input queue is also four cycles (``DIR_INPUT_DEPTH`` = 4). The loop back into the arbiter's queue is six cycles, four of them in the directory, so ``CMD_QUEUE_DEPTH`` is 6, and at 4 a bank would reach 666 lines per 1,000 cycles. Each depth is given once in ``ciu_pkg``, because the queue on one side and the reset value of the counter on the other must agree. The loops were measured in simulation of the whole unit, which reached 1,000 commands per 1,000 cycles on every channel. The mesh channel's 16 credits cover a loop of up to 16 cycles.

Outstanding lines and the round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hazard entry lives from its allocation in the lane until its completion has freed it. That is about 13 cycles inside the unit plus the mesh stop's round trip M from command to completion. A lane keeps one line per cycle while the entries cover that lifetime, that is while 13 + M < ``OUTSTANDING``, or M <= ``OUTSTANDING`` - 14 = 52. Beyond it the lane runs at ``OUTSTANDING`` / (13 + M) lines per cycle. With 64 entries and M = 60, an entry lives 73 cycles and a lane takes 64 / 73 = 0.877 line per cycle, below the goal of 985 lines per 1,000 cycles. The sustained workload therefore runs at M = ``OUTSTANDING`` - 14 = 52.

Bank sharing
~~~~~~~~~~~~

A bank takes one line per cycle, because its occupancy table allows one read-modify-write per cycle, and all lines of a write go to the bank of its slice. A lane therefore takes one line per cycle only while no other lane sends to the same bank in the same cycle. Lanes that share a bank share its rate (two lanes writing to slices 3 and 7 get 0.5 line per cycle each). With random steering and four busy lanes, a bank is idle in a cycle with probability (3/4)^4 = 0.316, so the four banks take 4 x (1 - 0.316) = 2.73 lines per cycle, or 0.68 per lane. The sustained workload gives each lane a bank of its own, and the random-steering run reports the shared rate as a separate figure.

Timing target
~~~~~~~~~~~~~

The second revision runs at 1 / 1.04 GHz = 0.9615 ns with the frozen RTL, so the pipeline is designed for 0.96 ns at SS. The 1.00 GHz layout is closed with the margin of 40 ps that this leaves where it costs nothing. Port budgets stay percentages of the period in the second revision.

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - at 1.000 ns
     - at 0.9615 ns
   * - lane headers
     - 40% in and out
     - 400 ps
     - 385 ps
   * - command channels, completions, notices
     - 50% in and out
     - 500 ps
     - 481 ps
   * - register port
     - 5 ns on ``reg_clk``
     - 5 ns
     - 5 ns
   * - scan (``shift``)
     - 40% of 10 ns
     - 4 ns
     - 4 ns

SLVT cells may make up at most 35% of the cells of each level, in both revisions.

IR drop
~~~~~~~

A cell in a partition sees the drop of the top's grid and of its partition's grid in series, so the 2% limit per rail is shared as 1.6% for the top and 0.4% for each partition. Each SRAM is taken at 2 mW. The top's grid is fed over its M9 straps.

Sign-off draws each partition's current, from the power of the partition's own run, at the middle of each of its supply pins, and the pins are joined there. The directory's pins are 22 M6 straps a rail, 0.288 um wide, across its whole width, so their middles form one line at x = 208.896 um, and the directory's 35.8 mW (run R12) enters the top's grid there as 51.1 mA a rail at 0.7 V. The top's 1.6% is 11.2 mV, which allows 11.2 / 51.1 = 0.219 ohm from that line to the M9 straps. The grid is designed for about half of it.

The lanes' grid (M7 straps of 0.544 um at 10.8 um, M8 of 1.6 um at 40 um) gave 4.58% in R12, and the grid model (``scripts/grid_model.py``, which solves the same network of M6 pins, straps and via arrays) gives 4.93% for it. Four fifths of that drop lie in the M6 pins themselves, which carry the current 4.5 um sideways to the nearest M7 strap at 1.32 ohm/um, and most of the rest in the M7 straps, which carry it up to 20 um to an M8 strap at 0.74 ohm/um. The grid over the directory is therefore built as follows:

* a VDD strap on M7 exactly over the pins' middle line, with a VSS strap 0.736 um to each side of it (0.544 um wide, 0.192 um apart, the widest M7 that the deck's 0.64 um limit and its width parity allow), so that the VDD current enters M7 without crossing M6 and the VSS current crosses 0.74 um of it
* M8 straps at 10.8 um instead of 40 um, so that no M7 run to a via is longer than 5.4 um
* via arrays as the grid makes them: 6 cuts between a pin and an M7 strap (0.34 by 0.08 um cut pitch, which keeps the V6 spacing), 147 between M7 and M8 and 196 between M8 and M9
* M9 unchanged (1.6 um at 40 um, a VDD strap over the middle line).

.. list-table::
   :header-rows: 1

   * - rail
     - grid model, lanes' grid (R12's layout)
     - grid model, directory grid (trial layout of R15)
   * - VDD
     - 0.675 ohm, 34.5 mV, 4.93%
     - 0.120 ohm, 6.2 mV, 0.88%
   * - VSS
     - 0.667 ohm, 34.1 mV, 4.87%
     - 0.154 ohm, 7.9 mV, 1.13%

With ideal pin vias the model gives 3.1 and 6.9 mV, and with ideal M7 3.1 and 4.6 mV, so the vias and M7 now weigh about equally. M8 at 5.4 um would give 0.58% and 0.77%, for twice the via arrays between M7 and M8. The lanes draw 6.3 mW each over 8,594 um2, a sixth of the directory's density, and the same grid serves them.

Inside the directory the same current model holds its register files: each one's 2 mW enters its M4 rails at their middle, and a rail, 0.096 um tall at 0.487 ohm a square, carries it sideways at 5.1 ohm/um to the next M5 strap. The occupancy files (``fakeregfile_64x64``, 18 rails a net) read 0.39% to 0.40% against the directory's 0.4% (R12 and the trial layouts of R15) where the nearest M5 strap of the 5.4 um grid stood 1.1 um from the middle, and the victim files, with twice the rails, about 0.16%. Each occupancy file therefore gets a VDD strap on M5 over its rails' middle and a VSS strap 0.432 um to each side (the grid drops one placed 0.072 um from the VDD strap, the pair spacing of its regular straps, without a message). The vias onto the rails keep two rows of cuts and no M4 overhang above and below them (0.082 um tall pads): the deck wants no M4 shape an even number of widths tall, the rails have no drawn shapes in the GDS, and a pad taller than the rail would run into the register file's M4 obstruction.

ECO room
~~~~~~~~

The ECO may add or move at most 2% of each level's cells, counted against the frozen routed database. Cells are counted as sign-off counts its placed cells, in rows and with signal pins, so taps, fillers and decaps are left out and every repair buffer of the first revision is in. A resized cell that keeps its place is not counted, and a threshold swap never moves a cell, because the three thresholds share every footprint.

.. list-table::
   :header-rows: 1

   * - level
     - cells in the routed database (R23)
     - added or moved at most
   * - lane
     - 24,358
     - 487
   * - directory
     - 35,330
     - 706
   * - top
     - 27,942
     - 558

R12's databases held 27,212, 36,999 and 41,587 cells. The scan order by clock gate and the top's global route without crosstalk cures (R16) took most of the difference. The second revision's sign-off configuration computes the bar from the database that its run starts from, as the cells added and moved over the placed cells less those added plus those removed. At 54% utilization, 2% more cells raise a lane to about 55%.

Repair buffers at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown below is that of release 1.2's top, from the routed database of the functional ECO (R29), taken by ``make repair_buffers`` from the buffers' names, which each repair step gives. Release 1.1's top (R23) had 8,481 such buffers and 888 clock buffers, and the ECO added 15 of its own repairs to them. Hold repair turned 2,584 of the buffers of other causes into delay cells, which keep their first name, so the hold row counts only the buffers that hold repair added. The 1,573 buffers added after detailed placement are the 1,404 hold buffers, 166 long-wire buffers of setup repair and 3 slew repairs.

.. list-table::
   :header-rows: 1

   * - cause
     - step
     - buffers
   * - long wires (``rebuffer``)
     - timing-driven global placement, and setup repair from the clock tree on
     - 5,489
   * - port buffers (``input``, ``output``, ``port``, ``scan_out``)
     - buffer_ports after global placement, and the scan stitch
     - 1,115 (692 inputs, 417 outputs, 1 by net, 5 scan outputs)
   * - hold (``hold``)
     - hold repair at the clock tree, at global route and in the routed rounds
     - 1,404
   * - wire length (``max_length``)
     - repair_design after placement and at global route
     - 279
   * - slew and capacitance (``load_slew``)
     - repair_design, and the functional ECO's repair
     - 209
   * - all
     -
     - 8,496, with 888 clock buffers beside them

The long-wire buffers come from the floorplan: the lane buses run about 220 um from the lanes' north pins over the channel and the directory to the crossbar in the north strip and back to the directory's north pins, the configuration bus runs from the west region to every partition, and ``scan_en`` reaches every scan pin. The port buffers are wanted by the electrical check at every switching port, mostly the header pins in the south band. The hold buffers sit on the arbiter queues' inputs from the directory's ``cmd_*`` pins, the completions and the scan hops that still cross clock gates. R17 counted 8,461 repair buffers by stage and cause rather than by name, so its rows compare as causes only. The long-wire buffers would shrink only with a floorplan that puts the crossbar beside the directory's pins, which the frozen outline does not allow in this stepping.

Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - levels
   * - ``clk``
     - 1.000 ns (0.9615 ns in the second revision)
     - 10 ns
     - all
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - top only

Uncertainty is 30 ps for setup and 8 ps for hold on both clocks in both modes. Setup is checked at SS and hold at SS and FF, with 5% OCV early and late on cells and nets and 10% on the SRAMs, whose views are typical only.

``clk`` enters at the west edge. The top drives its registers and each partition's ``clk`` pin, which is placed at the middle of the partition's north edge, and balances them against the partitions' insertion delays. Skew over the whole hierarchy must be at most 100 ps, measured by flat timing. The SRAM clock pins hang on the register tree and are tapped early enough to meet the SRAMs' 50 ps input hold at FF without chains of hold buffers. The only crossings between ``clk`` and ``reg_clk`` are the register handshake's two-stage synchronizers.

Skew across the hierarchy
^^^^^^^^^^^^^^^^^^^^^^^^^

The skew across the hierarchy rose from 41.4 ps at SS in R17 to 79.6 ps in R23. In R23 it lies between the directory's free-running input registers, which are clocked first, and one crossbar buffer entry of the top (bank 0, lane 3, entry 0), which is clocked last. The tree builder balances the top's tree on placement estimates, on which its registers span 21.1 ps at SS and 25.1 ps at FF, and no later step changes the tree. The rest comes from the routed wires. The entry's clock gate drives two buffers 46 um and 49 um to either side of it, and the global route took the eastern branch south over the directory on M7 to the channel above the lanes and back, past a part of the north strip that its congestion report shows over capacity (x = 141 um). That net has 258.5 um of wire for a 95.2 um pin box. Its wire delay at SS is 33.3 ps against an estimate of 4.8 ps, and its load slows the next buffer from 37.6 ps to 47.2 ps, so the entry's registers arrive 24.0 ps after any other register of the top. Each crossbar entry's 69 registers are spread over 140 um to 207 um of the strip, because every bit is placed by its own lane and bank wires. The tree below each entry's gate therefore holds 6 to 12 buffers and 370 um to 700 um of wire, and several of these gate nets gain up to 8 ps more on extraction. The trunk, in turn, comes out faster than estimated (the lanes' pins at 223 ps at SS against 244 ps), which puts the partitions' registers 16 ps to 21 ps ahead of the mean of the top's at SS, against 4 ps to 9 ps on the estimates. The aside register's gate, the leaf clusters (1 to 24 registers, none more than 27 um from its buffer) and hold repair have no part in the spread. R17's layout was not kept, so its lower figures could not be traced.

.. list-table::
   :header-rows: 1

   * - registers on ``clk`` (R23, late arrivals)
     - count
     - SS
     - FF
   * - each lane
     - 6,236
     - 412.0 to 439.4 ps
     - 254.6 to 275.8 ps
   * - directory
     - 7,572
     - 411.8 to 451.4 ps
     - 252.7 to 276.9 ps
   * - top, crossbar bank 0, lane 3, entry 0
     - 69
     - 456.8 to 491.4 ps
     - 277.1 to 307.2 ps
   * - top, all other registers
     - 8,057
     - 435.0 to 467.4 ps
     - 260.6 to 294.9 ps
   * - skew across the hierarchy
     -
     - 79.6 ps
     - 54.5 ps

Without the detour the skew across the hierarchy would be at most 55.6 ps at SS and 42.2 ps at FF, and the top's own spread 32.4 ps and 34.3 ps instead of 56.4 ps and 46.6 ps. A later layout of the top can get there by comparing each clock net's global route with its pin box and routing a detoured net again before detailed routing. Lining the register tree up with the partitions on global-route parasitics instead of placement estimates would also remove most of the offset between the partitions' and the top's mean arrivals. Keeping each crossbar entry's registers near its gate would shorten the gated trees, but it needs a placement change that this stepping's frozen layout does not allow. ``make clock_spread`` gives the arrival spread of the top's registers by unit, clock gate and leaf buffer at both corners, with the largest stages of the tree and the clock paths of the earliest and latest registers.

The functional ECO of release 1.2 adds no clock cell and moves none, and its new flops join the clock nets of their own queues' registers. On its top (R29, ``make clock_spread``) the 8,186 registers on ``clk`` arrive from 436.2 ps to 491.4 ps at SS, a spread of 55.2 ps against 56.4 ps in R23, and spread 46.6 ps at FF as in R23, with the same latest register, so the ECO does not add to the skew.

Resets
~~~~~~

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain. Each is asserted asynchronously and released through a reset synchronizer in the top. Each must be held low for at least ``RESET_MIN`` = 4 cycles of its own clock while that clock runs. All other registers take a synchronous reset, because the kit has no scan flop with an asynchronous reset. The partitions receive the synchronized core reset on their ``rst_n``, through plain registers where the fan-out needs them.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - core (``rst_n``)
     - Everything on ``clk`` is reset, including the mesh stop's side of the channels. The occupancy and victim tables are emptied in one cycle through valid and presence bits in flops, and notices are taken from the 4th rising edge of ``clk`` after ``rst_n`` rises. The lanes sweep their tag maps to 0 in 256 cycles. ``hdrN_ready`` stays low until the sweep has ended and ``RESET_QUIET`` = 4,096 cycles have passed since ``rst_n`` rose. The register domain keeps running, and an access that the reset interrupted is performed again.
   * - register port (``reg_rst_n``)
     - The front end on ``reg_clk`` is reset and its access in progress is abandoned without ``reg_ack``. It takes no new request until the synchronized acknowledge is low. The core domain keeps running and finishes the abandoned access, which has no side effect.

Three rules of the mesh stop keep the unit's counts and credits right, the last two across a core reset.

* The mesh stop reports an allocating command that hits a resident line as a clean eviction of the old copy's slice and class. Each allocating command adds one line and each old copy that it replaces is counted out, so each class's occupancy equals its resident lines. Two unaligned writes that share a boundary line no longer leave a count behind.
* The first credit after a core reset may arrive no earlier than the ``CREDIT_START`` = 8th ``clk`` edge after ``rst_n`` rises, and the unit's channel credit counters are out of reset by then. The reset synchronizer releases within three edges, which leaves four edges for the reset's fan-out registers in the top. The internal credit loops restart from their reset values, and no internal credit moves before the first header.
* After a core reset, the mesh stop drops its in-flight commands and evicts every line that the unit allocated, with the usual notices and writebacks, within ``RESET_QUIET`` - 96 = 4,000 cycles of the rise of ``rst_n``. The notices of old lines then meet counts of zero, where they stop, and cannot cancel the counts of new lines. Headers stay held off for ``RESET_QUIET``.

``RESET_QUIET`` covers the mesh stop's post-reset flush together with its longest writeback (``WRITEBACK_MAX`` = 1,000 cycles), since the flush must include the writebacks that it starts. The remaining 96 cycles cover the reset synchronizer and the notice path from the pins into the banks' pending tables, which is a few cycles. A line of the first header after the hold-off reaches its bank several cycles later still. A victim evicted before the reset is thus written back before any new line can reach its bank, and no write passes a victim that the reset forgot.

Clock gating
~~~~~~~~~~~~

Each level has a root gate that stops its tree when it is empty and idle, and fine gates cover register groups such as each hazard entry, each crossbar buffer, each arbiter queue and each hold-buffer entry. Clock gates are wrappers around ``ICGx*`` cells with their test enable on ``scan_en``. Every gate is enabled while its reset is asserted and during initialization, so a reset reaches every register. The inputs that wake a level land in registers on its free-running branch. In the lane only their valid bits do, and the fields that travel with them (the header, the configuration request and the completion entry numbers) sit behind gates that open while their valid is asserted.

.. list-table::
   :header-rows: 1

   * - level
     - root gate closes when
     - woken by
   * - lane
     - no header or line in the pipeline, hazard table empty, every meter bucket full, no configuration access
     - ``hdr_valid``, ``cpl_valid``, ``cfg_req``, ``bank_credit``
   * - directory
     - every bank's queues, pipeline, hold buffer and notice queue empty, no configuration access
     - ``line_valid``, ``evict_kind``, ``cfg_req``, ``cmd_credit``
   * - top
     - crossbar buffers and arbiter queues empty, no register access in progress
     - lane and directory outputs, ``cmdN_credit``, ``cpl_valid``, ``evict_kind``, the synchronized register request

A lane counts as idle only with every bucket full, so that a bucket keeps refilling while its clock runs. Credit returns wake a level like the valids, because credits keep arriving after the last line has left and a pulse that a closed gate misses is lost. Idle standard-cell power, clock tree included, must be at most 15% of the sustained workload's.

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both clocks at 10 ns). Scan is full scan. Flops are swapped to ``SDFH*`` after the floorplan and stitched by location after a first global placement. ``SDFH`` has only a QN output, so chains invert. The reset synchronizers' asynchronous-reset flops are the only flops left out of the chains, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - level
     - flops per chain
   * - 0 to 15
     - ``clk``
     - lane N on 4N to 4N + 3
     - 1,559 (R23)
   * - 16 to 19
     - ``clk``
     - directory
     - 1,893 (R23)
   * - 20 to 23
     - ``clk``
     - top
     - 2,031 (R23)
   * - 24
     - ``reg_clk``
     - top, register front end
     - 84 (R23)

At 100 MHz the longest chain (2,031 flops) loads in about 20 us.

Dirty victims
-------------

The victim table's set index, entry and overflow rule are given in the Interface specification, Dirty victims. Each 64-bit word of ``ciu_regfile_128x64`` holds the set's two ways of ``{valid, line[37:7]}``, and the write mask selects the way. Because the set index is ``line[6:0] ^ line[13:7]``, the stored ``line[37:7]`` and the set give back the whole line, so a match is exact and only an overflowed set holds lines that have no victim. A victim that finds its set full is kept whole in a spare entry in flops while that entry is free, so a lone overflow holds no line but its own. This matters for the rate, because a held line keeps its hazard entry until its writeback done, and at the workload's round trip a lane has no entry to spare. The valid bits of both ways, the spare entry and the overflow mark of each set are kept once for the four identical tables, in flops beside them, with one 8-bit overflow counter that also counts the spare's victim. The marks follow a second count of the spilled victims alone, so the spare's victim never keeps a set marked. The count-downs of a cycle are applied before its spill, so the marks are cleared whenever the count-downs take the count to 0, also when a spill counts it up again in that cycle and marks its own set. The cycle after such a clear also releases the lines held for a mark and drops the mark of every line between its lookup and its hold decision, because their lookups read the marks before the clear.

Spills that overlap would keep that count above 0, and with it every mark and every line held for one. Marks are therefore kept in two 128-bit vectors that a 10-bit timer swaps every 1,024 cycles. A spill marks the recent vector, the swap moves it to the older one and drops the older, and a set is overflowed while either vector marks it. Each hold-buffer entry held for a mark notes the swaps since it was held and is released at the second. Every mark that could have held it was set before it was held, and its victim's writeback done comes within ``WRITEBACK_MAX`` = 1,000 cycles of that, so the release is safe and comes within 2,048 cycles. The timer counts the gated clock, which only lengthens a mark, and a bank stays awake while an entry waits for a mark. Once ``VICTIM_OVERFLOW`` is raised the swaps stop.

Dirty evictions and writeback dones wait in a two-entry notice queue. A dirty eviction at its head needs no read, because the valid bits are in flops, and it writes a free way of all four tables, takes the spare entry or spills. A writeback done of the spare entry's line frees that entry and counts the overflow counter down at the head. Any other writeback done whose set has no valid way counts both counts down there. A writeback done whose set has a valid way, the spare's included, reads the set through whichever bank's table port no line uses in that cycle, since the four tables are replicas, and waits while lines use all four. In the next cycle, the flight stage, it clears every way that holds its line, both when a duplicate dirty eviction put the line in both ways, or, finding none, counts both counts down. Bank 0 gives the slot of its line to the head of the queue (the notice priority) in two cases. The first is a full queue with a writeback done at its head that must read, so that no notice is dropped. The second is a writeback done of the spare entry's line whose set has a valid way, so that the spare entry is freed in the cycle of the read. A duplicate dirty eviction (Interface specification, Dirty victims) can leave a copy of the spare's line in a way, and the read clears that way in the next cycle. A line that looks up the line meanwhile finds the writeback done in the flight stage and is not held. Usually the read finds no way. The flight stage then counts nothing, because the victim was counted down at the head (``flight_spare``). Counted down twice, the spilled count could reach 0 while a spilled victim is still pending, and the cleared mark would let a write to that victim's line pass it.

The priority takes the slot whether or not the line reads the table, so that the take decision needs no table lookup, and each priority cycle costs bank 0 one line. Each such cycle also sends one writeback done to the flight stage, so bank 0 loses at most one line per writeback done. One notice arrives in a cycle and every writeback done follows its own dirty eviction, so no more than half of the notices over a long stretch are writeback dones. The worst traffic within the mesh stop's rules alternates a dirty eviction into a full set with its writeback done. The spare rule then takes every second slot of bank 0, even while the other banks leave their ports free, and a lane alone on bank 0 falls to about 500 lines per 1,000 cycles. No notice traffic can take it lower over a long stretch. The spare rule never takes two slots in a row, because the spare entry must be taken again between two of its writeback dones. The full-queue rule takes a slot only while lines hold all four ports, and a run of up to 128 writeback dones on consecutive cycles can then take as many slots in a row. In the sustained workload lane N is alone on bank N, so only lane 0 pays. A victim takes the spare entry only when its set is full, which the workload's random lines make rare, so lane 0 loses a few lines in a run at most, and the sustained workload still gives the least lane its rate (release 1.4's figure is in the README's table of targets).

Each bank's table has 256 entries and must hold the whole unit's pending victims, at most 128. With n victims at random addresses in S = 128 sets, the expected number that find their set full is S (L - 2 + (2 + L) e^(-L)), with L = n / S. That is about 2 at n = 64 and about 13 at n = 128. The overflow counter has 8 bits and counts up to 128, the most victims that can be pending, so an overflow within the mesh stop's bound is always tracked and only delays writes, by at most 2,048 cycles. ``VICTIM_OVERFLOW`` is raised only when the mesh stop breaks that bound. After the error every line in an overflowed set is held until the next core reset. The bank stops once its hold buffer is full of such lines, which delays writes but never lets one pass its victim. A writeback done that finds no entry leaves a counter of 0 at 0. This happens after a core reset, when the writebacks of victims evicted before it still arrive.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - kit macro
     - size
     - per level
     - wrapper
     - word
   * - tag map
     - ``fakeram7_256x32``, single port
     - 8.36 x 42.0 um
     - 1 in each lane
     - ``ciu_sram_256x32``
     - slice, class, four allocate bits, 20 stored bits
   * - occupancy
     - ``fakeregfile_64x64``, 1R1W
     - 8.36 x 28.0 um
     - 4 in the directory
     - ``ciu_regfile_64x64``
     - occupancy [19:0], injected bytes [63:20]
   * - dirty victims
     - ``fakeregfile_128x64``, 1R1W with write mask
     - 8.36 x 33.6 um
     - 4 in the directory
     - ``ciu_regfile_128x64``
     - two ways of valid and ``line[37:7]``

The block holds twelve SRAMs. Register-port writes to a tag map take one cycle from the lane's lookups. The simulation models of the two register files are the project's own, written from the pins of the kit's LEF, and the project also keeps a model of ``fakeram7_256x32`` in which a write replaces the word. The SRAM views are typical only (TT, 0.7 V, 25 C, with a clock-to-output of 218 ps and 50 ps of setup and hold), so the figures that rest on them are estimates. That includes the SRAM paths' slack, the hold margin at their inputs and their 2 mW.

Floorplan
---------

Data flows from south to north. All sizes below are derived under Outlines, and the floorplan check in CI holds the placed design to them.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - south band
     - 342.6 x 5 um
     - port buffers of the 648 header pins
   * - lanes
     - four of 73.0 x 117.7 um, 11.664 um apart
     - ``u_lane0`` at the west to ``u_lane3`` at the east, each above its stack's pins
   * - channel above the lanes
     - 342.6 x 12 um
     - repeaters, the clock trunk, completion distribution
   * - directory
     - 254.0 x 59.1 um, against the east edge
     - ``u_directory``
   * - west region
     - about 80 x 59 um
     - register port, class registers, reset synchronizers
   * - north strip
     - 342.6 x 20 um
     - crossbar buffers, command arbiter, channel registers

In a lane the header pins are on the south edge and all other signal pins are on the north edge. The tag-map SRAM stands flush with a side edge with its pins facing the logic. In the directory every signal pin is on the north edge, and each bank's two register files stand flush with the south edge below the bank's logic. The lane buses run north on M7 over the channel and the directory into the north strip, and the bank inputs return to the directory's north edge from there.

.. list-table::
   :header-rows: 1

   * - die edge
     - pins
     - count
   * - south
     - ``hdrN_valid``, ``hdrN_ready``, ``hdrN_data``, each under lane N
     - 4 x 162 = 648
   * - north
     - ``cmdN_*`` (4 x 138), completions and notices (88)
     - 640
   * - west
     - clocks, resets, register port, ``scan_en``, ``scan_in``, ``scan_out``
     - 4 + 83 + 51 = 138

A lane's 162 header pins lie 70.8 / 162 = 0.44 um apart, and the north edge's pins 342.6 / 640 = 0.54 um apart, both several routing tracks.

Partitions route on M1 to M6. The top routes signals on M1 to M7 and may run M7 over the partitions.

Power grid
----------

The partitions have M1 and M2 rails on their rows, straps on M5 and M6 and supply pins on M6. The SRAMs' supply pins are on M4 and join the M5 straps over a 2.16 um halo. The top's grid runs on M7 to M9, joins the partitions' M6 pins from M7, and is fed on its M9 straps under the hub's bumps. Only the top uses M8 and M9. The top's own rows (the south band, the channels, the west region and the north strip) carry the same M1 to M6 pattern as the partitions, joined to M7.

RTL freeze
----------

The RTL is frozen at commit 0e6f8c7. Its last change put the lane's input fields behind their own clock gates, which the idle-power check called for. Any later change to ``rtl/`` needs a reason from a sign-off report, a review finding or a failing test, and its commit names that reason. The testbench, coverage (at least 90% of lines and branches) and the mutant draw run in CI on every landing.

Late change
-----------

The 1.00 GHz revision is signed off and delivered first. The 1.04 GHz revision is a timing ECO on each level's routed database, and its RTL, floorplan, pins, macros, power grid and clock tree stay frozen. Data-path cells may be resized or change threshold voltage, and at most 2% of each level's cells may be added or moved. Every other target holds, and the port budgets keep their percentages.

Each round is qualified against a stored baseline of the frozen database for each corner and mode, and the endpoint counts must equal the baseline's. After any hold repair, setup is measured again. The revision is done when it signs off within four rounds.

Release 1.0 delivered the 1.00 GHz revision of the RTL at RTL freeze with the review's fixes. Its arbiter stopped a bank behind a line held for its victim, a fault in cycles that no timing ECO can mend, because its fix added 85 flops. Release 1.1 was therefore implemented and signed off again from RTL with the arbiter's aside register, and its 1.04 GHz revision is the ECO round on those databases.

Release 1.2 mends the second held line of review row R5-1 by a functional ECO on release 1.1's routed top, not by a new implementation, so that the partitions, the floorplan, the grid and the clock tree that were signed off stay as they are. The ECO replaces only the logic whose function changed, and its new flops join the clock nets of their own queues and the scan chains of their neighbours. It has its own sign-off configuration, with a ``[frozen]`` table from release 1.1's routed top and at most 5% of the top's cells added or moved. The 1.04 GHz revision of release 1.2 comes from the ECO's databases by the same timing ECO rounds, against a baseline measured again at 0.9615 ns on them, so that its endpoint counts include the new flops. The steps are described in the ECO scripts' own document.

Release 1.5 changed the directory's pending-decrement entries and the clearing of its overflow marks, and release 1.6 its drain slots, entries of 8 bits and a clock gate per row. Changes of that size are beyond the spares and a functional ECO, so the directory is implemented again from the RTL of record with release 1.1's floorplan settings, and its pins are copied from release 1.1's routed directory, which every later release kept. The top's wiring then meets them as before, and the lanes and the top keep release 1.3's layouts, with the top's wires near the directory routed again and new timing views and GDS of the top. The directory's 1.04 GHz revision is one timing ECO round on the new layout, qualified against its own baseline at 0.9615 ns, and both revisions get spare cells from a map of their own, as in release 1.3. Release 1.4's change in metal and release 1.5's layouts are not needed by release 1.6's, and ``make r14`` and ``make r15`` build them alone.

Release sources
---------------

``rtl/`` and ``tb/`` hold the RTL and testbench of record, those of the latest release, 1.6. Every earlier release whose layouts are still built keeps its own sources as a frozen copy with the checksums of its files, ``releases/<release>/rtl``, ``releases/<release>/tb`` and ``releases/<release>/SHA256SUMS``, and the design files of that release list the copy. Release 1.1's copy builds the layouts from which every later release starts, release 1.2's serves its functional ECO and release 1.3, whose sources are release 1.2's, release 1.4's serves its change in metal, which ``make r14`` builds, and release 1.5's its directory, which ``make r15`` builds. ``make release_sources`` checks each copy against its checksums, and ``make signoff`` and CI run it. A copy is never edited. The change between two releases is kept beside the ECO that made it (``eco/functional/arbiter_queue.patch``, ``eco/spares/r4_5_fix.patch``) for reading, and no rule applies it.

A release that changes the RTL first copies ``rtl/`` and ``tb/`` as they are into ``releases/<release of record>`` with their checksums, points that release's design files to the copy, and only then changes ``rtl/`` and ``tb/``. Each release so adds one folder and reads no other release's, however many releases follow.

Spare cells
-----------

From release 1.3 every level carries spare cells in its base layers, so that a late functional fix can be made by a change of the metal and via masks alone. Once the base layers are on silicon, a fix that needs new transistors costs a full mask set, while one that rewires spare cells costs a few metal masks. The spares are grouped in clusters, each with its own tie cells, and a fix takes the gates it needs from the clusters nearest the logic that it changes.

Kinds
~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - use in a fix
   * - ``inv``
     - ``INVx2``
     - inverting a signal, and with ``nand2`` and ``nor2`` any function
   * - ``buf``
     - ``BUFx4``
     - driving a new wire longer than about 20 um, or a fanout the old driver cannot take
   * - ``nand2``
     - ``NAND2x1``
     - an AND term, or an inverter with its second input left on the high tie
   * - ``nor2``
     - ``NOR2x1``
     - an OR term, or gating a term off
   * - ``ao22``, ``aoi22``
     - ``AO22x1``, ``AOI22xp5``
     - an enable or a two-way select, the commonest form of the victim, arbiter and hazard logic
   * - ``oa22``, ``oai22``
     - ``OA22x2``, ``OAI22xp5``
     - a product of sums, such as a match qualified by either of two conditions
   * - ``xor2``
     - ``XOR2xp5``
     - one bit of an added compare, or a polarity change
   * - ``sdff``
     - ``SDFHx1``
     - a new state bit, the only sequential element that a metal change can add
   * - ``icg``
     - ``ICGx1``
     - a clock gate for new state bits that hold their value, so that idle power stays gated

All spares use the regular threshold voltage, as 86% of the top's cells do, so they leak little and leave the SLVT share as it is. A metal change cannot change a cell's threshold, so a fix on a path that misses with regular cells takes a stronger kind or a buffer rather than a faster one. The tie cells are ``TIELOx1`` and ``TIEHIx1``.

Mixes and counts
~~~~~~~~~~~~~~~~

A standard cluster holds 12 spares and a change cluster 18, each with one low and one high tie cell.

.. list-table::
   :header-rows: 1

   * - mix
     - inv
     - buf
     - nand2
     - nor2
     - ao22
     - oa22
     - aoi22
     - oai22
     - xor2
     - sdff
     - icg
   * - standard
     - 2
     - 1
     - 2
     - 2
     - 1
     - 1
     - 1
     - 0
     - 1
     - 1
     - 0
   * - change
     - 3
     - 2
     - 3
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
     - 2
     - 1

The counts follow the fixes that this block has needed. The fix of review row R4-5, made in release 1.4 (run record R36), takes one state bit, two spare gates and one moved input of an existing gate, and most fixes of a control error are of that size: a term added to or removed from an enable, a compare qualified by one more condition, or a state bit that remembers a case. The standard mix therefore gives every place on the die the gates of two or three such fixes and one state bit, and the change mix, beside the logic that has changed since RTL freeze or is most likely to change, gives a second state bit, the inverting forms of both complex gates and a clock gate.

Spares serve a fix in the shared logic of a unit, not one repeated in every entry of a table. A term added to the rule of every hazard entry takes 66 gates, and one to every arbiter queue entry 24, against 21 NAND2, 19 NOR2 and 9 AO22 of the lane within 20 um of its entry state (design review, R7-4). One more address compare takes 38 XOR2 and about as many gates to reduce them. Such fixes, like release 1.2's queues (60 flops and 900 cells), take a functional ECO with new base layers.

Every level carries at least 1% of its placed cells as spares, and the tie cells come on top.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells (R29)
     - standard clusters
     - change clusters
     - spares
     - tie cells
     - spares against placed cells
   * - lane
     - 24,358
     - 21
     - 3
     - 306
     - 48
     - 1.26%
   * - directory
     - 35,330
     - 36
     - 7
     - 558
     - 86
     - 1.58%
   * - top
     - 28,689
     - 25
     - 7
     - 426
     - 64
     - 1.48%

Release 1.4's change of review rows R4-5 and R8-3 takes ``spare_vc1_aoi22_0``, ``spare_vc1_sdff_1`` and ``spare_vc2_nand2_2``, and joins one input of an existing gate to ``spare_vc2_lo`` (``eco/spares/used.json``). Cluster ``vc1`` then holds 16 of its 18 spares, with one flop and no AOI22 left, and ``vc2`` 17, with one NAND2 fewer. The directory keeps 555 spares, and every other cluster of every level is whole. The maps' ``use`` column names the change that took each spare.

Clusters
~~~~~~~~

Standard clusters stand on a grid over each partition, so that no cell is far from one. The lane has three columns and seven rows (23.6 um by 16.5 um), so any cell lies within 12 um across and 8 um up or down of a cluster, and a spare is joined with at most about 20 um of wire, a few picoseconds at SS. The directory has twelve columns and three rows (21.0 um by 19.0 um). A cluster's cells must lie within a reach of its point (8 um in the lane, 10 um in the directory and 12 um in the top), and only in sites where they cover no wire of the start and where each of their pins has a free M2 track above it, so that the tie nets can be routed without moving a wire. A cluster with no such room within reach of its point moves to the nearest point that has it, by steps of a quarter of the reach and at most the reach. Four grid points of the directory fall on the victim register files and one on the crowded logic beside them, and these five moved by 2.5 um to 5 um. The top's own cells stand in the regions that the partitions leave, so its standard clusters are set along them: twelve along the north strip, eight along the channel above the lanes, four in the west region and one in each channel between the lanes. The south band holds only the header pins' port buffers, which no functional fix changes, and gets none.

Change clusters stand at the centre of the registers of the units named below.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - beside
     - reason
   * - lane
     - ``hz0``, ``hz1``
     - the hazard table's entry state, and its compare and release records
     - the hazard rules hold most of the lane's corner cases (parking, release order, a completion between compare and park)
   * - lane
     - ``mt0``
     - the class meter's buckets
     - the meter's rate and burst rules are the lane's other late-change point
   * - directory
     - ``vc0``, ``vc1``, ``vc2``
     - the victim table's valid bits, the queue head's compare with the spare entry (at 200.5 um, 30.0 um, where synthesis placed it), and the flight stage with the overflow counter
     - review rows R4-3 to R4-5 all lay in the victim logic; a first map with two clusters at the registers' centres left R4-5's fix 21.6 ps short at SS (R35)
   * - directory
     - ``pd0`` to ``pd3``
     - each bank's pending-decrement table and drain
     - the counters and their saturation and drain rules
   * - top
     - ``aq0`` to ``aq3``
     - each arbiter queue
     - the arbiter changed after RTL freeze twice (R5-1 in releases 1.1 and 1.2)
   * - top
     - ``xb00`` to ``xb03``
     - the crossbar's span of the north strip, at even steps
     - the crossbar's banks are spread over the strip's western 210 um, so their registers' centres coincide and do not place a cluster

The north strip is the top's most crowded region, and it holds ten standard and seven change clusters. They take only sites that fill held before, so no cell moves, and only sites whose M1 and M2 keep every spacing from the start's wires, the clock nets' double spacing included, so no wire needs to move. Between x = 118 um and 170 um the crossbar's wires fill the strip (the over-capacity region of the skew study), and no point within 12 um of the planned ones has room, so clusters ``n04``, ``n05`` and ``xb02`` are left out. That stretch is served by ``n03``, ``n06``, ``xb01`` and ``xb03`` from up to 38 um, so a fix there takes a spare buffer on its longer wire (design review, R7-8). The arbiter's clusters spread up to 10.5 um from their points for the same reason. The tie nets are routed in a copy of the layout in which every other net is a special net with fixed wiring, so they take only free tracks and add no demand where a track is taken.

Tie-off
~~~~~~~

Each cluster has its own low and high tie cell, and every spare input is joined to one of them, so that a metal change can cut one input loose and join it to a signal without touching another cluster. Every input is tied low but the second input of each NAND, which is tied high, so that a NAND serves as an inverter on its first input alone. Outputs are left open. The spares therefore take no part in function, scan or the clock tree until a change uses them, and none of their outputs ever switches: a gate's output follows from its tied inputs, a spare flop never sees a clock edge and keeps its power-up value, and a spare clock gate's output stays low.

A spare flop has its clock, data, scan input and scan enable tied low. A metal change that uses it joins its clock to the leaf clock net of the registers it works with, whose buffer then drives one more pin, and its data input to the new logic. The new state bit must follow the plan's reset rules (Resets): its data input takes the synchronous reset term of its neighbours through a spare gate, or it stays unknown after reset. A leaf behind a clock gate is clocked only while that gate is open, so a bit that must be written in other cycles joins a free-running leaf or a spare clock gate of its own. A spare clock gate takes its clock from a free-running leaf, its enable from the new logic ORed with the core reset, as every gate of the block is open during reset (Clock gating), and its test enable from ``scan_en``, and its output clock feeds the new flops. Its scan enable joins the nearest ``scan_en`` buffer net. To join a scan chain, the change cuts the chain between two neighbouring flops of the same clock gate, joins the first flop's output to the spare's scan input and the spare's output to the second flop's scan input. ``SDFHx1`` has only an inverted output, so the chain's polarity after the spare flips, and the scan shift check's expected pattern follows from the chain file. Until such a change, a spare flop or clock gate is a clock-tree sink of no net, and a scan cell of no chain.

A leaf that gains a flop and a clock gate with 10 um of wire each carries about 7.5 fF more, which delays its registers by about 4.5 ps at FF. The top's worst hold at FF (+4.4 ps in R33) ends on a leaf beside ``aq2``, so a change joins new clock pins to a leaf whose paths keep that much hold slack, and every metal change is timed again with extraction at SS and FF in both revisions before it is released. The clusters' buffers then serve as hold delay where a path needs it (design review, R7-6).

How they go in
~~~~~~~~~~~~~~

The spares go into the routed databases of release 1.2 of both revisions. ``scripts/spare_map.py`` places each cluster's cells in the sites nearest its point that fill holds in both revisions, so that both revisions carry the same spares with the same names in the same places, and one metal change serves both. The spare cells are counted against the start database of each revision, so the 1.04 GHz revision's bar is the same 2% of its own cells. That revision gets them by the same script on its own databases, not by its timing ECO rounds run again on the 1.00 GHz revision's spared databases: the spares add no load to any timed net and their tie nets never switch, so a new baseline and new rounds would only repeat the qualification of release 1.1 on a layout that its timing does not see. The sign-off of each revision shows that its timing held.

The insertion removes the fill, puts in the spares and tie cells fixed at their sites with every other cell locked, puts the fill back around them, and routes the tie nets with every other wire held. No cell of the start moves or is removed other than fill. Names follow the map: ``spare_<cluster>_<kind>_<index>`` for spares, ``spare_<cluster>_tielo`` and ``spare_<cluster>_tiehi`` for tie cells, and ``spare_<cluster>_lo`` and ``spare_<cluster>_hi`` for the tie nets. A metal change may touch every routing layer of its level and the vias between them (M1 to M6 in a partition, M1 to M7 in the top), and never the cells, their wells, implants, gates or contacts. The maps are ``eco/spares/<level>.csv``, with name, cell and place, and the spares' use in a change is described in the ECO scripts' own document.

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
   * - lines per 1,000 cycles, least of the four lanes, sustained workload (M = 52)
     - at least 985
     - 990, the least of eight draws, and 991 at 0.9615 ns with the core clock started 700 ps late (R29, release 1.2, and R33, release 1.3); the same in both simulators since the bench draws one random value a statement (R28)
   * - header to command without contention
     - at most 14 cycles
     - 13, and 14 for a line that waits for a drain (R33, R43)
   * - lines per 1,000 cycles per lane, random steering
     - reported
     - 554 and 513, seeds 1 and 2 (R33)
   * - cells, lane, directory, top
     - 44,000, 44,000, 18,000
     - 21,589, 31,091 (release 1.6's directory, R44), 19,245 after synthesis (R33); the top is 6.9% over with release 1.2's queues
   * - utilization, lane and directory
     - 54%, 52%
     - 56.0%, and 54.9% for release 1.6's directory, in the routed layouts with their hold buffers at SRAM inputs (R21, R29, R46); the spares add 0.48, 0.50 and 0.08 points to the sign-off's routed figures (R33)
   * - channels between partitions
     - at most 12 um
     - 11.7 to 11.9 um (R33)
   * - core-clock skew over the hierarchy
     - at most 100 ps
     - 79.4 ps at SS, 52.6 ps at FF (R46)
   * - SLVT share per level
     - at most 35%
     - 2.61% over the hierarchy, 2.72% at 1.04 GHz (R46)
   * - idle standard-cell power against the workload
     - at most 15%
     - 11.74% (R46), the spares' leakage included
   * - static IR drop, partition and top
     - 0.4%, 1.6%
     - lane 0.26%, directory 0.18% in release 1.6, top 0.98% (R45, R46)
   * - hold buffers at SRAM inputs
     - none planned
     - lane none at 42 SRAM inputs, directory 42 at 1,144 in release 1.6 (R21, R46)
