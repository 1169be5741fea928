Jawfish-CIU design review
=========================

The plan was reviewed against the requirements before design work, by working concrete cases through it and recomputing its budgets. Each fault below was shown by a failing case and has been fixed in the plan or the Interface specification unless the row says otherwise. Rows R2-1 to R2-3 come from a second review of the plan, and their fixes are stated in the plan under Resets. Rows R3-1 to R3-6 were worked out with the spare victim entry, a change after RTL freeze, and rows R4-1 to R4-10 come from a review of the changed plan by a reviewer who had no part in the change, given the requirements and the plan and hunting failing cases, with three of its cases run as directed simulations of the directory alone. Their rules are stated in the Interface specification under Dirty victims. Rows R5-1 to R5-7 come from the same kind of review of the arbiter's aside register, a change after release 1.0, with its cases run as directed simulations of the arbiter alone. Rows R6-1 to R6-4 come from the same kind of review of release 1.2's arbiter, whose queues issue their oldest unblocked line, given the requirements, the changed plan, the Interface specification and the RTL of both releases, with its cases run as directed simulations of the arbiter alone and a timing query of release 1.1's routed top. Rows R7-1 to R7-12 come from the same kind of review of release 1.3's spare cells, given the requirements, the plan, the spare maps and scripts, the spared layouts of both revisions and their sign-off configurations, with timing queries and checks of the spared netlists and layouts. Rows R8-1 to R8-5 come from the same kind of review of release 1.4's fix of R4-5, given the requirements, the changed plan and Interface specification, the RTL patch and the metal-change scripts, with its cases run as directed simulations of the victim unit alone on the RTL of releases 1.3 and 1.4. That review also worked through the new flop's value in and after a core reset and in scan shift, a duplicate while the notice queue is full or the error is raised, the window of R4-6 and the hold of the flop's leaf with one more sink (R7-6), and found that they hold. Rows R9-1 and R9-2 come from the same kind of review of release 1.5's directory change, given the requirements, the Interface specification and plan and the RTL change, with directed and random simulations of the whole unit on the RTL and a model of the drain request. It traced the lookups on both sides of a clear of the marks, clears that fall on an age step, the spilled count's bound, the sticky error and the update stage at 7 bits, and found that they hold.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A line evicted dirty from slice 5 is recorded in bank 1. A write to the same line steered to slice 6 reaches bank 2, whose table is empty, and passes its victim.
     - high
     - Every dirty eviction and writeback done is written into all four banks' tables, and each table is sized for the whole unit's pending victims.
     - ``+test=victim``, message model
   * - DR-2
     - Two lanes writing 4 KB each to slices 3 and 7 share bank 3 and get 0.5 line per cycle each. With random steering a lane averages about 0.68.
     - high
     - None in structure, because the occupancy table allows one read-modify-write per cycle as required. The specification states the condition for one line per cycle per lane.
     - ``+test=workload`` (eight draws, seeds 1 to 8, each at least 985 lines per 1,000 cycles), ``+test=random (seeds 1 and 2)`` (shared rate reported)
   * - DR-3
     - Writes W1, W2 and W3 to one line arrive on consecutive cycles, and W3 parks on W1 because W2 is not yet outstanding. W1's completion releases both, and W3 can land before W2.
     - high
     - A new line parks on the youngest match, parked lines included, and is also compared with the line one stage ahead.
     - ``+test=hazard``, pipeline model
   * - DR-4
     - A line compares against entry 3 in the cycle before entry 3's completion is consumed and parks on it at the same edge. Nothing frees entry 3 again, and the lane stops when its table fills.
     - high
     - A completion is also applied to a line between its compare and its park.
     - ``+test=hazard``, pipeline model
   * - DR-5
     - A bank line reads its victim set at cycle t, the writeback done for its line clears the entry at t+1, and the line is held at t+2 and never released. In the reverse order a dirty eviction at t+1 is missed and the line passes its victim.
     - high
     - Notices applied between a line's table read and its hold decision are compared with the line in both directions, and occupancy forwarding covers every stage up to the SRAM write.
     - ``+test=victim``, pipeline model
   * - DR-6
     - A core reset held for 20 cycles under full traffic leaves gated hazard entries valid, and the lane never takes another line. A configuration write or notice to an idle partition is never captured, and a gated meter bucket stops refilling.
     - high
     - Every clock gate is enabled during reset and initialization. Inputs that carry a valid land in free-running registers and wake their partition, and a lane is idle only with every bucket full.
     - ``+test=core_reset``, ``+test=idle``
   * - DR-7
     - A class holding 1,000 lines is cleared by a core reset, and its next eviction wraps the count to 1,048,575, so the class never allocates again. A victim evicted just before the reset is forgotten and a later write passes it.
     - high
     - Decrements stop at zero, the tables are emptied in one cycle through valid and presence bits, headers are held off for ``RESET_QUIET`` cycles, and the mesh stop drops its in-flight commands with the core reset.
     - ``+test=core_reset``
   * - DR-8
     - A core reset clears the acknowledge and read data after the front end has captured the acknowledge, so the host reads 0. A register-port reset during a long core access lets the old acknowledge complete the next access.
     - high
     - The data and capture registers take no reset. The core side acknowledges only while the request is still high and starts again if it fell, and the front end keeps its request low after its reset until the acknowledge is low.
     - ``+test=reg_reset``, ``+test=core_reset``, message model
   * - DR-9
     - With ``OUTSTANDING`` = 64 and a mesh round trip of 60 cycles, an entry lives about 73 cycles and a lane takes 877 lines per 1,000 cycles.
     - high
     - The entry lifetime is about 13 + M cycles, and full rate needs M <= ``OUTSTANDING`` - 14 = 52. The workload runs at M = 52.
     - ``+test=workload``
   * - DR-10
     - Sixteen crossbar buffers of five 64-bit entries add about 5,100 flops to a top estimated at 9,000 cells.
     - medium
     - The buffer depth follows the credit loop (six entries of 71 bits), and the top's estimate is corrected to about 15,800 cells, within its ceiling of 18,000.
     - first synthesis cell counts (runs/)
   * - DR-11
     - The directory's eight SRAMs at 2 mW put 1.34 W/mm2 into 230 x 52 um, and feeding the top's grid from one point per bump 50 um apart reads about 2.3% in the top.
     - medium
     - The IR limit is split as 0.4% per partition and 1.6% for the top, and each bump feeds the M9 straps over its pad's footprint, at most 50 um apart.
     - ir check at every level
   * - DR-12
     - The stack of 108 + 12 + 52 + 20 = 192 um exceeded the 190 um outline, and lanes on the die edge left no top-level rows for buffers at the 648 header ports.
     - medium
     - A band of about 5 um is placed under the lanes, and the outline becomes about 315 x 197 um, derived again at the first synthesis.
     - floorplan check in CI
   * - DR-13
     - A lane at 54% before the scan swap reaches about 59% after it, and five hold buffers at each register-file input would add about 4,400 cells to the directory.
     - medium
     - Outlines are derived with scan flops and hold buffers counted, and the SRAM clock pins are tapped early instead of buffering their inputs.
     - placed utilization, hold-buffer count (runs/)
   * - R2-1
     - Two unaligned writes share a boundary line, and the second allocating command hits the copy that the first one placed. The class counts two lines for one resident line, and the leak grows until the class stops allocating.
     - medium
     - The mesh stop reports an allocating command that hits a resident line as a clean eviction of the old copy's slice and class, so every class's occupancy equals its resident lines.
     - ``+test=occupancy``, message model
   * - R2-2
     - The mesh stop returns its credits in the first cycles after ``rst_n`` rises, while the unit's counters are still in their internal reset. The pulses are lost and the channel never regains them.
     - high
     - The first credit may arrive no earlier than the ``CREDIT_START`` = 8th ``clk`` edge after ``rst_n`` rises, and the unit's credit counters are out of reset by then.
     - ``+test=credits``, message model
   * - R2-3
     - After a core reset, evictions of lines allocated before it arrive after new lines have been counted and cancel their counts. The count then stays below the class's resident lines, so the class keeps more lines than its limit.
     - high
     - After a core reset the mesh stop drops its in-flight commands and evicts every line the unit allocated within ``RESET_QUIET`` - 96 = 4,000 cycles, so old notices meet counts of zero. Headers stay held off for ``RESET_QUIET``.
     - ``+test=core_reset``, message model
   * - R3-1
     - Victim V finds its set full and is kept in the spare entry. A later write to V's line reaches a bank whose lookup compares it with the table and the queued notices only. It finds no entry and no mark, and passes its victim.
     - high
     - Every bank's lookup compares its line with the spare's whole line, as the oldest source, so a writeback done of V that is queued, in flight or at the pins overrides it.
     - a directed run that writes V's line through each bank while V is in the spare (not yet in ``+test=victim``)
   * - R3-2
     - The writeback done of V reads V's set, which still holds two other victims, finds no entry and counts down, but leaves the spare taken. Every later write to V's line is held for good, and every later overflow marks its set.
     - high
     - A writeback done at the head of the notice queue is compared with the spare before the table. A match frees the spare and counts down without a table read.
     - a directed run that writes V's line after its writeback done (not yet in ``+test=victim``), ``+test=victim`` (the overflow counter reads 0 after each case)
   * - R3-3
     - The spare's victim is left out of the overflow counter. The 131 victims of one set then raise ``VICTIM_OVERFLOW`` one victim late, and ``OVERFLOW_COUNT`` no longer counts every victim of a full set.
     - medium
     - The spare's victim is counted like a marked one, so the counter, its bound of 128 and the sticky error keep their meaning.
     - ``+test=victim`` (131 victims in one set, register reads against the reference model)
   * - R3-4
     - Set S holds the spare's victim and a marked one. The spare's writeback done arrives first. If it cleared the marks, a write to the marked victim's line would pass it.
     - high
     - The marks are cleared only when the count of spilled victims returns to 0, which the spare's writeback done does not count down (R4-3).
     - ``+test=victim`` (four victims in one set, a line of the set held until the last writeback done)
   * - R3-5
     - A core reset arrives while the spare holds a victim. A spare that kept its victim would hold that line after the reset, and its writeback done would never come.
     - medium
     - The spare's valid bit is in flops with the core reset, like the table's valid bits.
     - ``+test=core_reset``
   * - R3-6
     - The 38-bit compare with the spare joins each bank's lookup ahead of its read-stage registers, and the head's decision between a table read and a spare match.
     - low
     - None needed. Synthesis of the directory gives 29,725 cells against 29,347 and 6,492.5 um2 against 6,441.1 um2, with the clock met by the estimate.
     - synthesis of ``ciu_directory`` (layout timing not run)
   * - R4-1
     - Set 5 holds two victims, a third takes the spare and a fourth marks the set. A write to L, a line of set 5 with no victim, is held for the mark only. The writeback done of a table victim frees a way, and L's own dirty eviction lands in it. When the spare's and the marked victim's writebacks complete, the hold buffer releases L while L's writeback is pending, and the arbiter's push compare has long lost that eviction.
     - high
     - Each hold-buffer entry compares every dirty eviction and writeback done with its line, as the arbiter's queue entries do, and a dirty eviction holds it again. A released entry whose dirty eviction arrives in the cycle of its issue does not leave, so its window is the same as a line leaving the pipeline.
     - ``+test=victim`` (a line held for a mark whose own dirty eviction takes a freed way, through every bank)
   * - R4-2
     - A line released by its writeback done waits in the hold buffer for a command credit. Its line is evicted dirty again, and the command leaves 37 cycles later, when a credit returns, into an arbiter queue that compares only the notices of that cycle and the one before.
     - high
     - As R4-1, which covers released entries. A directed run that moves the dirty eviction across the credit's return one cycle at a time finds the last issue one cycle after it, as for a line leaving the pipeline.
     - ``+test=victim`` (a released line waits for a credit behind a full arbiter queue, with its second dirty eviction moved across the credits' return)
   * - R4-3
     - Liveness. Marks clear only when the overflow counter returns to 0, and it counts the spare's victim. Overflows that each come before the previous one's writeback done keep it above 0, and a line held for a mark waits with every victim of its set long written back. Six such lines stop a bank, and the lanes stop when their hazard entries run out.
     - high
     - Marks follow a count of the spilled victims alone, and also age in two vectors swapped every 1,024 cycles. A line held for a mark leaves when that count returns to 0, or at the latest at the second swap after it was held, within 2,048 cycles, which is longer than ``WRITEBACK_MAX``.
     - ``+test=victim`` (spills into one set that overlap for good, with two held lines that must leave within 2,048 cycles of their take)
   * - R4-4
     - The change alters an ordering rule of the dirty-victim hold, but neither protocol model has the spare, the marks, the counter, the two-entry notice queue, the hold buffer's credit wait or a line evicted dirty again after its writeback. R4-1 to R4-3 are the kind of case that they would report.
     - medium
     - The pipeline model has a victim part. ``pipeline_victims`` holds one set of one way, the spare entry, the marks and their ageing, both counts, the two-slot notice queue and the hold buffer, with a mesh stop that may evict a line dirty again right after its writeback. ``pipeline_release`` holds the hold buffer's wait for a command credit after release, the bank's output register and the arbiter's queue with its push compare. Both pass, and the broken rules of R3-1, R3-2, R3-4, R4-1 to R4-3 and R4-6 are each caught. Not modelled: the hash and the other sets, the bound of 128 and ``VICTIM_OVERFLOW``, a core reset, the timer's cycles (ageing is checked in age steps), and a released line that waits for a credit in a marked set, which no single configuration holds within the time limit.
     - pipeline model (``pipeline_victims``, ``pipeline_release``), ``make -C model broken``
   * - R4-5
     - A writeback done for a line that is both in the spare and in a table way, which only a duplicate dirty eviction can cause, against the mesh stop's rules. The RTL frees the spare and leaves the way valid, so later writes to the line are held until a core reset, and the reference model frees the way instead. Neither raises ``VICTIM_OVERFLOW``.
     - low
     - Fixed in release 1.4: such a writeback done reads the set under bank 0's notice priority and clears the way in the cycle after it frees the spare, and a new flop keeps the flight stage from counting the victim down twice (plan, Dirty victims). The change is made in metal alone on release 1.3's spares in both revisions, proved equal to the fixed RTL (R36).
     - ``+test=duplicate_victim``, which fails on release 1.3's RTL and passes on release 1.4's and on the routed netlists of the changed directory (R36)
   * - R4-6
     - A notice in the same cycle as a lookup, with the spare taken or freed at the head of the notice queue.
     - low
     - Handled: the lookup compares the spare, the flight stage, both queue slots and the arriving notice, and the newest wins.
     - ``+test=victim`` (notices moved across the window, set not full); a window run in which the notice takes or frees the spare is missing
   * - R4-7
     - A core reset while the spare holds a victim, and that victim's writeback done after the reset.
     - low
     - Handled: the reset clears the spare, and a writeback done that finds no entry never counts below 0.
     - ``+test=core_reset``
   * - R4-8
     - Bounds: 131 victims in one set with the spare taken.
     - low
     - Handled: the count reaches 128 at the 130th eviction and the 131st raises ``VICTIM_OVERFLOW``, and the spare is still freed by its writeback done after the error.
     - ``+test=victim`` (131 victims in one set)
   * - R4-9
     - Aliasing between the spare's line and the table, and what ``OVERFLOW_COUNT`` reads with the spare taken and no set marked.
     - low
     - Handled: the table and the spare compare whole lines, and the Interface states what the count holds.
     - reference model's reads of ``OVERFLOW_COUNT``
   * - R4-10
     - Four writes to the spare's line from four lanes, steered to one bank, fill its hold buffer, and the bank's rate falls until the writeback done.
     - low
     - Handled for safety: a line is taken only while the hold buffer has room for every line in flight. The rate loss is within the Interface's rule that held lines may leave in any order.
     - ``+test=victim`` (seven held lines in one bank)
   * - R5-1
     - A second line held for its victim while the aside register is taken waits at its queue's head and stops its bank, and the lanes behind the bank, until its writeback done. Shown in three runs of the arbiter alone: one lane alone on its bank with dirty evictions of two of its lines on consecutive cycles (no line of the bank in 450 cycles), two lanes writing one line through one bank with a single dirty eviction (an unrelated lane stopped for 650 cycles), and a held line of one bank in the register while another bank's head is held (450 cycles).
     - medium
     - Fixed in release 1.2 by a functional ECO: each queue issues its oldest line that no victim blocks, and the aside register stays for the first held line (plan, Crossbar and arbiter). Release 1.1 keeps the stall.
     - ``+test=victim`` of release 1.2's testbench, the pipeline model's ``pipeline_aside`` and its broken rule ``r5_1_in_order``
   * - R5-2
     - The RTL changed after release 1.0, and a timing ECO cannot add the register's flops, so the 1.04 GHz revision cannot take the fix from the frozen 1.00 GHz databases.
     - high
     - Fixed in the plan (Late change): the 1.00 GHz revision is implemented and signed off again from the corrected RTL, and the ECO round runs on its new databases. Release 1.0 keeps the earlier RTL.
     - the closure and ECO runs of the corrected RTL (runs/)
   * - R5-3
     - The protocol models' arbiter differs from the RTL's. The message model returns a held line to its bank's hold buffer, and the pipeline model issues the oldest unblocked queued line, so neither has the aside register.
     - medium
     - Fixed in the models. Both now keep a line that a dirty eviction reaches after its bank in the arbiter, as release 1.2 does, and both have the one aside register. In the pipeline model each queue issues its oldest line that no victim blocks. While the register is free, the queue shows its oldest held line for one cycle and the line moves aside, which frees its entry and returns its command credit. The aside line follows every notice and, once its writeback done releases it, takes the channel ahead of its bank's queue. In the message model any held line of the arbiter may take the free register, and the released line leaves on its own bank's channel only. The Protocol models document (Arbiter against the RTL) lists what each model leaves out. The pipeline model has one bank and one channel, so the bank order for the register and the borrowing of another channel are not checked. The message model has no queue depth or command credits.
     - make model (message_traffic, message_lines, pipeline_release and pipeline_aside: no error), and the broken rules r5_1_in_order, aside_blind and aside_credit_kept of the models' broken-rule run, each reported by the verifier
   * - R5-4
     - A released aside line waits for its own bank's channel and never takes another, while later lines of its lane and bank may take another channel and leave first.
     - low
     - Fixed in the Interface specification (Command): a line that was held may leave after later lines of its lane and bank once released.
     - the reference model's order check, which allows it
   * - R5-5
     - The way mask is read when the command is issued, not when the line reached the arbiter, and a line set aside stretches that window to its writeback.
     - low
     - Fixed in the Interface specification (Command): the mask is the one at issue. The reference model accepts any value from the take to the issue, so it does not tell the two apart.
     - reference model's way-mask check (window)
   * - R5-6
     - No testbench run held a second line while the aside register was taken, or reset the core with a line set aside (a count of the register's moves gave 8 in ``+test=victim``, 1 in the stalled-credit case and none in ``+test=core_reset``).
     - low
     - Fixed in the testbench. Both runs spend every channel's credits so that lines wait in bank 1's arbiter queue, and a line evicted dirty there must be passed by the line behind it once one credit returns. ``+test=victim`` then holds a second line, which stops bank 1 until its own writeback done (R5-1) while bank 2 goes on, and the held lines must carry the ``WAY_MASK`` written during the wait. ``+test=core_reset`` resets the core with a line aside whose writeback done falls within the reset. That line must never leave, a new write to its line must not be held, and the next held line must be set aside again. Each run fails when its state is not reached, judged at the ports. Every new check failed on at least one of ten faulty copies of the RTL or three altered copies of the bench (R26). The two cases that this left out, a core reset while a second line waits behind the register and the first held line's writeback done before the second's, are covered by release 1.2's testbench (R6-3), whose ``+test=victim`` no longer reaches its state through R5-1's stall.
     - ``+test=victim``, ``+test=core_reset``
   * - R5-7
     - The pending list cited a run record of the fix that was not yet written.
     - low
     - Fixed: run R23.
     - runs/r23_arbiter_aside.rst
   * - R6-1
     - The change adds 60 age flops to the routed top, all on the free-running ``clk``. They need new sinks on the frozen clock tree, scan stitching and 60 more timing endpoints, while the 1.04 GHz revision's ``[frozen]`` table keeps logic and clock tree and its round qualification fails on any change of an endpoint count. The plan did not say which revision takes the functional ECO or against which database it is judged.
     - high
     - Fixed in the plan (Late change) and in the ECO's own sign-off configuration. The functional ECO has a ``[frozen]`` table of its own from release 1.1's routed top, without logic, netlist and placement, with the new flops excepted from the clock tree. The patch script takes the new flops into the scan chains of their neighbours. The 1.04 GHz revision's baseline is measured again on the ECO's databases, so its endpoint counts include the new flops.
     - sign-off of ``jawfish_ciu_eco`` (frozen, ``eco_cells_pct``), the qualification of the 1.04 GHz rounds, the scan shift simulation of the ECO's netlist
   * - R6-2
     - The age search waits on the pushed line's victim compare, which starts at the directory's command pins. In release 1.1's layout that path reaches ``head_ready`` with +62.9 ps at 0.9615 ns, and release 1.2 adds about five levels before ``read_select`` (an estimate of -16.7 ps at 0.9615 ns). A path from one bank's ``head_held`` through the aside priority and another bank's pop to its ``read_select`` has 16 levels.
     - medium
     - Fixed in the RTL and the plan (Crossbar and arbiter). The search runs on the entries held before the cycle and their victim state from the flops, once as if the shown entry stays and once as if it leaves. The pop selects one of the two, a pushed line counts as free and is taken only when no older line qualifies, and the notice and push compares only decide whether the chosen line is shown ready or held. A first layout of the search on the state of the cycle itself missed setup by 80.9 ps at SS after extraction.
     - sign-off of release 1.2 (R29, R30): the top's worst setup path, from the aside register's turn through the pop into the search to ``head_ready``, has +46.7 ps at 1.00 GHz, and the worst at 0.9615 ns has +30.7 ps; flat timing +9.0 ps at 1.00 GHz
   * - R6-3
     - ``+test=victim`` fails on the release 1.2 RTL, because its R5-6 case reaches its state through the stall that release 1.2 removes. No run checks lines passing a held line, the rate of 6 - n lines in six cycles, the one-cycle show of a held line or the order that the age matrix keeps.
     - medium
     - Fixed in release 1.2's testbench, in the ECO patch. ``+test=victim`` holds two lines of one lane in bank 1's queue (a 2 KB write and a bank-2 line behind them must leave before the first writeback done, and bank 1 issued 32 lines in 38 cycles with one held line in its queue), one line of two lanes with a single dirty eviction, and held lines of two banks with one in the aside register. Each held line must leave after its own writeback done, the first (250 cycles) before the second (400). ``+test=core_reset`` resets the core while a second held line waits behind the register. The reference model excuses a passed line only where a victim may hold it, and a copy of the RTL whose queue picks the youngest line fails four runs. On release 1.1's RTL the new checks fail ("held line 1088000003 stopped its bank"). Checks that release 1.1 also meets (a held line leaves on its own writeback done, the way mask, the rate bound) could not be seen to fail on it.
     - ``+test=victim``, ``+test=core_reset``
   * - R6-4
     - The Interface specification said that the first held line costs its bank one cycle. The queue reads the aside register's state from its flop, so in the cycle after the register is taken it shows its next held line, which cannot be set aside. With lines held in cycles 200 and 201, the bank issued no line in cycles 201 and 202.
     - low
     - Fixed in the Interface specification (Throughput and latency): up to two cycles for each bank that holds such a line when the register is taken. No change to the RTL, because the loss comes once for each take of the register.
     - the pipeline model's ``pipeline_aside`` configuration, whose stall limit of 2 passes and whose limit of 1 shows the two-cycle loss
   * - R7-1
     - Every spare flop has its clock pin on its cluster's low tie net, so a timer finds it unclocked: ``check_setup`` on the spared lane netlist lists 27 unclocked register pins (``spare_g00_sdff_0/CLK`` to ``spare_mt0_sdff_1/CLK``) in both modes and revisions, and none on its start netlist. If the sign-off's constrained check read them so, every spared level would fail it.
     - high
     - Not a fault of the layouts. The sign-off's constrained, clocks, exceptions, sdc, structure, equivalence and crossings checks all passed on the spared lane before the first full run, and every spared level passes them in R33 and R34. A spare flop is unclocked until a metal change joins its clock, as the plan (Spare cells, Tie-off) states.
     - sign-off of the six spared levels (R33, R34): constrained, clocks
   * - R7-2
     - The own floorplan check traces the top's chains in the spared top and fails with one fault for every spare flop of the top (``spare_aq0_sdff_0 is on no chain``), while the plan makes every spare flop a scan cell of no chain. The partitions' chains are traced in their placed layouts, which hold no spares.
     - high
     - Fixed in the check: it takes the level's spare map, and a spare flop of the map must be on no chain while every other scan flop must be on one. The partitions' spare flops are held to their tie nets by the own spare check, which fails on an input joined to a signal.
     - ``make own_floorplan`` (scan chains: 39 spare flops on none), ``make own_spares_bad``
   * - R7-3
     - The held route of the tie nets left faults in the layout (8, 18 and 8 at lane, directory and top in one build), and ``finish.tcl`` then routed the whole layout. The top differed from its start in 19 nets, 18 of them clock nets (arbiter gates, trunk nets and leaves beside seven clusters), several of them now without their double-spacing rule, and the top's worst setup at SS fell by 1 ps. The site search and the held copy treated clock wires at the default spacing.
     - high
     - Fixed in the site search and the held copy, which keep each clock net's non-default spacing, and the wires are held as special nets, which keep line-end and corner rules that blockages lost. The partitions now keep every other wire, in both revisions. At the top the held copy leaves three faults at cluster ``aq1``, where the router then moved 15 signal wires and one leaf clock wire by a short M2 piece, all within 2 um of the cluster. The top's configurations keep the wiring of M6 to M9 and the partitions' that of every layer.
     - ``scripts/net_changes.py`` on each spared DEF against its start (R33), sign-off frozen with ``layers``, own flat timing and skew (R33, R34)
   * - R7-4
     - A fix that adds a term to the rule of every hazard entry takes 66 gates, and one that adds an address compare 38 XOR2 and about as many gates to reduce them, against 21 NAND2, 19 NOR2 and 9 AO22 within 20 um of the lane's entry state and 24 XOR2 in the whole lane. A term in every arbiter queue entry takes 24 gates against 22 NAND2 within 20 um of the queues.
     - high
     - Open. The plan (Spare cells, Mixes and counts) now states that spares serve fixes in a unit's shared logic and that a fix repeated in every entry of a table, or a wide compare, takes new base layers. Spares for such fixes would cost about 0.3% to 0.6% of the lane's cells per fix and were not added.
     - none; the limit stands in the plan
   * - R7-5
     - The plan's recipe for a spare flop left out three rules of the plan's own Clocks and resets: the new bit's synchronous reset term, a spare clock gate's enable during reset and its test enable on ``scan_en``, and the choice of a free-running leaf for a bit written in cycles when its neighbours' gate is closed.
     - medium
     - Fixed in the plan (Spare cells, Tie-off).
     - R35, whose change was simulated with ``+test=core_reset`` among the testbench's twelve runs, with the four-state reset check and with the scan shift check
   * - R7-6
     - The top's worst hold at FF (+4.4 ps) ends on a leaf beside cluster ``aq2``. A flop and a clock gate joined to that leaf with 10 um of wire each add about 7.5 fF, which delays its registers by about 4.5 ps at FF and would fail that path. The plan gave no load budget for the leaves.
     - medium
     - Fixed in the plan (Spare cells, Tie-off): a change joins new clock pins to a leaf whose paths keep that much hold slack, is timed again with extraction at SS and FF in both revisions, and the clusters' buffers serve as hold delay. The 4.5 ps is an estimate from the cell tables, not a run.
     - none run
   * - R7-7
     - The own spare check compared the layout with the map alone, so a lane whose map, DEF and netlist had all lost a cluster, or had one cluster 42 um from its point, passed. Nothing held the map to the plan.
     - medium
     - Fixed: ``make own_spares`` first makes every map again from the plan and the start layouts and requires it to equal the committed one, and ``make own_spare_maps_bad`` shows a map without cluster ``mt0`` failing.
     - ``make own_spares``, ``make own_spare_maps_bad``
   * - R7-8
     - In the north strip between x = 120 um and 140 um most cells lie more than 20 um from every cluster, up to 38 um, because clusters ``n04`` and ``xb02`` found no room. A fix there needs a longer wire and a buffer through the strip's most crowded stretch.
     - medium
     - Partly fixed. A cluster with no room at its point now moves to the nearest point within its reach that has it, which placed the directory's five left-out clusters, but no point within 12 um of ``n04``, ``n05`` and ``xb02`` has room between x = 118 um and 170 um once the clock nets' spacing is kept. The plan states the gap, the clusters that serve it and the buffer a fix there takes.
     - ``eco/spares/jawfish_ciu.txt``
   * - R7-9
     - Each spared level adds 27 to 43 flops and 3 to 7 clock gates whose clocks are constant and which never reset, and the synthesized netlists do not hold them. Whether equivalence, structure, crossings and clocks accept them had not been run.
     - medium
     - Checked: structure, equivalence, crossings, constrained, clocks, exceptions and sdc passed on the spared lane before the full runs, and all checks on every spared level in R33 and R34.
     - sign-off of the six spared levels (R33, R34)
   * - R7-10
     - Five of the lane's 48 tie nets (``spare_g01_lo``, ``spare_g10_hi``, ``spare_g10_lo``, ``spare_g12_lo``, ``spare_g17_hi``) are routed differently in the two revisions, because each revision's tie nets are routed around its own wires. A change that cuts a spare input from one of them is drawn differently in each revision.
     - low
     - Open. The directory's and the top's tie nets are routed alike in both revisions. Routing the lane's tie nets once around the wires of both revisions was not done.
     - a comparison of the ``spare_*`` wiring of both revisions (R33)
   * - R7-11
     - The 1.04 GHz configurations count the spares against the timing ECO's database, while the late change's 2% is counted against the 1.00 GHz database (plan, ECO room).
     - low
     - Fixed in the plan (Spare cells, How they go in): the spares of each revision are counted against that revision's own start database.
     - sign-off goal ``spare_cells_pct`` (R33, R34)
   * - R7-12
     - The plan cited a run record of R4-5's fix on the spares that did not exist, called the standard mix enough for two or three fixes while it holds one flop, and gave grid pitches that differ from the maps'. The 1.00 GHz top's spared configuration still carried release 1.2's comments.
     - low
     - Fixed in the plan and the configurations; the fix is mapped in R35.
     - runs/r35_r4_5_on_spares.rst
   * - R8-1
     - The notice priority for the spare's line takes bank 0's cycle while dirty evictions into a full set alternate with their writeback dones: bank 0 took 54 lines in 104 cycles, against 104 in release 1.3. The full-queue rule also takes bank 0's cycle while the other ports are idle, as in release 1.3, so 128 writeback dones back to back stop a lane alone on bank 0 for 128 cycles. The Interface still promised one line a cycle.
     - medium
     - Open. The cost is now stated in the Interface (Throughput and latency) and the plan (Dirty victims). Freeing the spare at the pop of its writeback done, which needs no priority, was not mapped onto the spares. Within the workload's traffic the least lane keeps 990 lines per 1,000 cycles.
     - the review's directed simulations of the victim unit; the sustained workload (R36)
   * - R8-2
     - A second writeback done for a duplicate finds no entry and counts both counts down, so with another victim spilled and pending the marks clear and a write to that victim's line passes it. Release 1.3 kept the mark, because its first writeback done left the way for the second.
     - medium
     - Open, outside the mesh stop's rules, which send one writeback done for a line. The Interface (Dirty victims) now states the case. Detecting a duplicate at the head of the notice queue and raising ``VICTIM_OVERFLOW`` needs a line compare that the spares cannot give.
     - the review's directed simulation of the victim unit
   * - R8-3
     - A duplicate into a set that is not full takes both ways, and the writeback done cleared only way 0, so writes to the line stayed held until a core reset. Full sets are rare, so most duplicates land this way.
     - medium
     - Fixed in release 1.4: the flight stage clears every way that holds its line. In metal, the NOR3 that made way 1's clear has its way-0 input moved to the victim cluster's tie-low net, proved equal to the fixed RTL in both revisions (R36).
     - ``+test=duplicate_victim`` (both ways)
   * - R8-4
     - The reference model freed every copy while the RTL left one way, the message model could not hold two copies, and the pipeline model has neither the notice priority nor the new flop.
     - medium
     - Fixed for the reference and message models: the reference model frees every entry of the line, as the RTL now does, and the message model holds the spare and one duplicate, with release 1.3's rule among the broken runs (Protocol models). The pipeline model is unchanged and listed there.
     - ``make model``, ``make -C model broken``, ``+test=duplicate_victim``
   * - R8-5
     - Duplicates that spill into a table that already holds 128 pending victims raise ``VICTIM_OVERFLOW``, while the Interface said that a duplicate raises no error of its own.
     - low
     - Fixed in the Interface (Dirty victims): a duplicate counts toward the bound of 128 like any victim.
     - the review's directed simulation of the victim unit
   * - R9-1
     - Drains came at most one every two cycles, the lowest entry first. With five entries of bank 0 at 124 pending decrements, evictions of entries 0, 63, 1, 63, 2, 63, 3 and 63 on consecutive cycles let entries 0 to 3 drain ahead of entry 63, which passed 127 and wrapped: ``OCCUPANCY`` of slice 28, class 7 read 128 with no line resident, and a write under an ``OCC_LIMIT`` of 64 was not allocated. Release 1.4's 5-bit entries had the same fault.
     - high
     - Fixed: the entries are 8 bits and ask for their drain at 128, so the seven bits below take the evictions that reach an entry while lower entries drain, at least every other cycle, ahead of it (plan, Directory bank). The entry being drained is left out of the next request.
     - ``+test=drain_order``, ``+test=drain_share``
   * - R9-2
     - An entry that reaches 125 while the directory's clock is stopped gets its drain request only when the clock runs again. A line of the same entry then takes it first and applies the count, and the drain that follows applies nothing. The same happens when a line takes the entry in the cycle in which its count first reads 125. The Interface said that a drain applies at least 125 evictions and that no eviction costs a cycle while lines apply the count.
     - low
     - Fixed in the Interface (Throughput and latency): a drain is requested only after 128 evictions of its entry, so the bound of one cycle for 128 evictions holds, and a drain can apply nothing. Checking the entry again in the drain cycle would put a 64-to-1 selection into the bank's take decision.
     - the review's directed simulation
