Protocol models
===============

The ordering rules of Jawfish-CIU are checked with two Murphi models before their RTL is written. The message model follows lines, commands, credits, completions, eviction notices and the register handshake as messages between the lanes, the banks, the mesh stop and the register front end. The pipeline model follows the lane's hazard stage, the bank's victim and occupancy pipeline and the victim hold from the notice pins to the command channel cycle by cycle, with their tables and only the stalls and bypasses that the interface specification and the architecture state. Both are explicit-state models checked by rumur at the smallest sizes at which requests collide.

The models are in ``model/``. ``make model`` at the top level, or ``make -C model``, builds and runs every configuration below and fails on any error, violated invariant, deadlock or time-out. Each configuration is generated from its model file by replacing constants, compiled with ``-O2 -mcx16`` and run with two threads and a limit of 300 s. Logs and counterexample traces are written to ``build/model/``. The state counts and run times below come from one ``make model`` run of the models as they stand for release 1.4, with rumur 2025.02.02, Debian's package, on two threads.

Message model
-------------

``model/message.m`` holds two lanes, one or two line addresses, two banks with one slice each and one class, the channels with their credit counters, the mesh stop with its cache and writebacks, the notice wires, and the register front end and core side. A lane takes a one-line write for any line, bank and allocate bit, parks it on the youngest outstanding or parked write to the same line, and releases it when that write completes. A bank decides allocate against ``OCC_LIMIT`` and holds a line whose address is in its dirty-victim table. A decided line waits in the arbiter and leaves on its own channel, or on another one while its own channel has no credit. A line in the arbiter that a dirty eviction of its line reaches is held there until the writeback done. While no line is in the arbiter's aside register, any held line of the arbiter may move into it, and once released the aside line leaves on its own bank's channel only. The mesh stop performs a command, returns its credit, sends its completion, and evicts any resident line, clean or dirty, at any time. An allocating command that hits a resident line reports the old copy as a clean eviction. Every dirty eviction and writeback done is written into both banks' tables (DR-1).

The model also holds one spare entry, which stands for the spare entry of every bank. In ``message_lines`` the mesh stop may break its rules once in a run and evict a line dirty again while the line's writeback is pending (R4-5). The first copy of the line is then in the tables and the duplicate takes the spare entry. A writeback done is compared with the spare entry first. On a match it frees the entry, and with ``WRITEBACK_FREES_BOTH`` set, as in release 1.4, it also clears the line's copies in the tables, so that one writeback done ends both copies as the Interface specification states (Dirty victims). With ``WRITEBACK_FREES_BOTH`` cleared, the model frees the spare entry alone, as the RTL did before release 1.4.

A core reset empties the lanes, the tables and the occupancy counts, sets the unit's credit counters to 0 and loses the notices on the wires. The mesh stop drops every command that it has not completed, returns its credits only after the reset ends (``CREDIT_START``), flushes the lines that the unit placed and finishes its writebacks. Headers are held off until the flush and the writebacks are done, which stands for ``RESET_QUIET``. The register handshake is the four-phase handshake of the interface specification (Register port, Resets), with a core reset and a register-port reset possible in every phase.

Each check below is an invariant or an error raised by the rule that receives an unexpected message.

.. list-table::
   :header-rows: 1

   * - kind
     - check
   * - order
     - no write is performed while an earlier write from the same lane to the same line is still outstanding or parked
   * - order
     - no command leaves for a line between the unit's sampling of its dirty eviction and of its writeback done
   * - ownership
     - a credit never arrives at a full counter, and credits held, credits owed and commands in flight add up to the channel depth outside reset
   * - ownership
     - at most one line is in the arbiter's aside register
   * - ownership
     - a completion is taken only for an issued command, and a writeback done that finds no victim in any bank or in the spare entry is an error unless a core reset forgot the victim
   * - data
     - once the unit is quiet after the hold-off, every bank's occupancy equals the lines resident in its slice, and a counted line is never evicted with its count at zero
   * - data
     - a register read returns the value that the register held when the core side performed it, and an acknowledge completes only the access in progress
   * - deadlock
     - a parked line waits on a live, older write to its line, a held line waits on a victim whose writeback is still pending, and no state is left without a transition
   * - deadlock
     - a copy of a victim, in a table or in the spare entry, exists only while its line's writeback is pending or its writeback done is on the notice wires

The full model is too large to run within the limit in one piece, so it is run in three configurations that share the file. Its register handshake and its line traffic meet only at the core reset, so they are checked apart.

.. list-table::
   :header-rows: 1

   * - configuration
     - size
     - states
     - rules fired
     - run time
     - result
   * - ``message_traffic``
     - 2 lanes of 2 entries, 1 line, 2 banks, one core reset
     - 3,995,706
     - 24,089,207
     - 134 s
     - no error
   * - ``message_lines``
     - 1 lane of 2 entries, 2 lines, 2 banks, one core reset, one duplicate dirty eviction
     - 6,598,806
     - 33,368,026
     - 119 s
     - no error
   * - ``message_registers``
     - register port only, two core resets, two register-port resets
     - 206,496
     - 947,120
     - 8 s
     - no error

The message model leaves out the following. Channels hold 2 credits instead of 16, so that a channel can run dry with the few commands in the model, and the bound is checked at 2. The crossbar, bank and arbiter queues are taken in any order, and the arbiter may pick any waiting line. The arbiter's queues have no depth and the banks no command credits, so the aside register is checked for order and for its one line, not for the entry and credit that it gives back. Any held line may move aside, not only the oldest held line of its queue, and the cycle in which a queue shows that line is not modelled. A command's write and its completion are one step. The victim table is exact, so aliasing, overflow and ``VICTIM_OVERFLOW`` are not modelled. The pending decrements are applied at once, which the pipeline model covers. The hold-off stands for ``RESET_QUIET`` by waiting for the mesh stop's flush, so the 4,000-cycle bound itself is not checked. Deadlock is checked by the waiting invariants and by the absence of a stuck state. The liveness check of rumur was tried and took too long for these sizes.

The duplicate dirty eviction is taken once in a run, and only in ``message_lines``. With two lanes (``message_traffic`` with one duplicate) the run was stopped at the 300 s limit after more than 9 million states, so a duplicate is not checked against the traffic of two lanes. The duplicate always follows a first copy in the tables and takes the spare entry, so the other placements that the Interface specification lists (both copies in ways of one set, or one copy spilled) are not modelled. The duplicate does not count down the occupancy of its slice and class.

Pipeline model
--------------

``model/pipeline.m`` has a lane part, a bank part and a victim part, each run as a configuration of its own. One rule is one clock cycle. Its inputs are the new line, the completions or the notice of that cycle.

The lane part holds the hazard table of ``ENTRIES`` slots, the compare stage, the park stage and the completion register. A new line takes a free slot and enters the compare stage. There it is compared with every outstanding or parked slot, as the table stood at the start of the cycle, and with the line in the park stage, which is younger than every slot. It is parked on the youngest match (DR-3). Completions are registered at the pins and applied in the next cycle, where they free their slots and issue the lines parked on them. A completion applied in the compare cycle or in the park cycle of a new line that matched its slot issues that line instead of parking it (DR-4). Slots are reused as soon as they are free.

The bank part holds one occupancy entry, the read, decide and write stages, a register that keeps the value written in the previous cycle, the pending-decrement counter, the dirty-victim table for ``BANK_LINES`` lines, the hold buffer and the notice input. A line reads the SRAM and the victim table in the read stage and decides in the decide stage. The occupancy that it reads is replaced by the write stage's value or by the value that landed in the previous cycle, so that every update between the read and the write landing is seen (DR-5). The pending count is folded into the value before the compare with the limit. A notice applied in the read cycle, or arriving in the decide cycle, is compared with the line in both directions (DR-5). A writeback done releases the held lines of its address. The bank takes no line while its hold buffer could not take every line in flight, and it inserts a drain cycle when the pending count reaches ``NEARLY_FULL``.

The victim part follows the dirty-victim hold of one bank from the notice pins to the command channel, with the spare entry and the overflow marks. Its lines all fall into one set of ``WAYS`` ways, so that with one way the first victim takes the way, the second the spare entry and the third spills. A notice sampled at the pins reaches the arbiter one cycle later and the bank two cycles later, because the top registers it and the directory registers it again. The bank's lookup compares its line with the set, the spare entry, the marks, the table read in flight, both slots of the notice queue and the arriving notice, and the newest of them decides. The decide stage applies the notice that arrives in its own cycle. Notices join the two-slot notice queue in order. A dirty eviction at the head of the queue takes a free way, else the spare entry, else it spills, which counts the spilled count up and marks the set. Both the spare entry and a spill count the overflow count up. A writeback done at the head frees the spare entry at once if it matches. Otherwise it reads the set in a cycle in which no line reads it, and in the next cycle it frees its way or, finding none, counts both counts down. The marks are cleared when the spilled count returns to 0. Every age step turns the recent mark into the old one and drops the old one.

A line that matches a victim waits in the hold buffer for that victim, and a line in a marked set with no victim of its own waits for the mark. Every hold-buffer entry compares each notice that reaches the bank with its line. A dirty eviction makes it wait for that victim, and the writeback done of its line releases it. A line held for a mark is also released while the spilled count is 0, and at the second age step after it was held. Released lines and lines that pass their decision go to the bank's output register, one a cycle and released lines first, while the bank holds a credit of the arbiter's queue. The arbiter compares each line that it takes into its queue with the notices of that cycle and the one before, and every later notice while the line waits. The queue keeps its lines in age order and issues the oldest line that no pending victim blocks while the channel holds a credit. The aside register is the one of release 1.2. The queue's head is chosen a cycle ahead. While the register was free at the start of a cycle and the queue holds a blocked line, the queue shows its oldest blocked line in the next cycle instead of a ready one, and in that cycle the line moves into the register if the register is still free, which frees its queue entry and returns its command credit. A queue with only blocked lines shows its oldest one whatever the register holds. The aside line compares every notice that the arbiter sees, as a queue entry does, and once released it takes the channel ahead of the queue, whose head waits that cycle. The mesh stop may evict any line dirty whose writeback is not pending, including a line whose writeback done has just been sampled, sends the writeback done at any later cycle, and returns channel credits at any time. The 1,024-cycle age step is an input of its own. Because ``WRITEBACK_MAX`` is shorter than the step, no step is taken while a pending writeback has already seen one since its dirty eviction.

The victim part is run in three configurations, because the first two together exceed 29 million states. In ``pipeline_victims`` lines leave from the bank, and the order is checked as each line leaves against every notice that the bank has seen. In ``pipeline_release`` every victim fits its set, so the spare entry, the marks and the counts stay idle, and the order is checked at the pins with the allowance of the Interface specification (Dirty victims). ``pipeline_aside`` is ``pipeline_release`` with a deeper arbiter queue, so that two held lines and a ready one wait together beside the aside line.

.. list-table::
   :header-rows: 1

   * - kind
     - check
   * - order
     - no write is issued while an earlier write to its line is outstanding or parked, so the chain releases in order
   * - order
     - no line is issued while a dirty eviction of its line, sampled before the cycle in which its bank took it, has no writeback done
   * - data
     - the occupancy used by every decision equals the count of a sequential reference, and with the pipeline empty the SRAM value equals the reference count plus the pending decrements
   * - data
     - no decrement is lost from the pending counter, and the occupancy never falls below 0
   * - deadlock
     - no line waits on a freed or reused slot, no held line waits without a pending writeback, and the hold buffer never overflows
   * - order
     - no command leaves later than the 2nd cycle after a dirty eviction of its line was sampled, until the 3rd cycle after its writeback done was sampled, wherever it waited (``pipeline_release``), and no line leaves its bank while a dirty eviction that the bank has seen is pending (``pipeline_victims``)
   * - data
     - the overflow count equals the spare entry's victim and the spilled victims, and the spilled count equals the spilled victims, as a reference that follows each victim counts them
   * - data
     - once no victim is pending and no notice is on its way, the way, the spare entry, both counts and both marks are clear
   * - liveness
     - a line waits for its victim only until the bank has seen the writeback done, waits for a mark only while a spilled victim is pending, and is released at the latest at the second age step after it was held
   * - ownership
     - no notice is dropped from the notice queue, and neither the hold buffer nor the arbiter's queue overflows
   * - ownership
     - the bank's command credits, the lines in the arbiter's queue and the line in the bank's output register add up to the credits set at reset, so a line moved aside gives its credit back
   * - deadlock
     - a line in the arbiter's queue or aside register is blocked only while the arbiter has seen a dirty eviction of its line and no writeback done since
   * - deadlock
     - while the channel holds a credit and the arbiter's queue holds a line that no victim blocks, no more than ``STALL_LIMIT`` cycles pass without a command leaving, 1 in ``pipeline_release`` and 2 in ``pipeline_aside``, so a held line stops no other line (R5-1)

.. list-table::
   :header-rows: 1

   * - configuration
     - size
     - states
     - rules fired
     - run time
     - result
   * - ``pipeline_lane``
     - 5 slots, 2 lines, up to 5 completions a cycle
     - 93,121
     - 377,341
     - 7 s
     - no error
   * - ``pipeline_bank``
     - 3 victim lines, 1 occupancy entry, limit 5, pending counter of 0 to 3, hold buffer of 3
     - 349,891
     - 6,339,444
     - 29 s
     - no error
   * - ``pipeline_victims``
     - 3 lines in one set of one way and the spare entry, notice queue of 2, hold buffer of 2
     - 883,084
     - 19,431,488
     - 107 s
     - no error
   * - ``pipeline_release``
     - 2 lines in one set of two ways, hold buffer of 2, arbiter queue of 2 and the aside register, 1 channel credit, at most 3 lines past the read stage
     - 298,200
     - 4,079,781
     - 24 s
     - no error
   * - ``pipeline_aside``
     - as ``pipeline_release`` with an arbiter queue of 3 and at most 4 lines past the read stage
     - 707,754
     - 9,670,347
     - 62 s
     - no error

The pipeline model leaves out the splitter, the meter and the crossbar, and holds the arbiter only in the victim part. The bank part has one occupancy entry, so the index compare of the forwarding is not exercised, and one victim set, so the hash, the presence bits, the notice queue and the read-port contention between lines and notices are left out. A notice is written into the victim table at the end of the cycle in which it reaches the bank. Completions and notices are free to arrive in any cycle after their command or eviction, and the mesh stop's bounds are not used.

The victim part has one set, so the hash, the presence bits of other sets and the lines of other sets are not modelled, and the presence bit is that of the one set. It has one bank and one channel, leaves out occupancy and allocate, and has no core reset (R3-5 and R4-7). The age timer and ``WRITEBACK_MAX`` are replaced by the age step and the rule above, so the 2,048-cycle bound is checked in steps, and the gated clock is not modelled. With at most three victims the overflow count never nears 128, so ``VICTIM_OVERFLOW`` is not modelled. Its mesh stop never evicts a line dirty again while the line's writeback is pending, so the duplicate of R4-5 is checked in the message model alone. A writeback done of the spare entry's line still frees the entry at the head of the notice queue without reading the set, and the model has no ``flight_spare`` flop. For traffic within the mesh stop's rules the outcomes are the same as in release 1.4, because the read that release 1.4 makes for the spare entry's line then finds no way of that line, and its flight stage counts nothing down. The line slot that bank 0 gives up for that read is not modelled, so no line is delayed by it. No configuration holds both an overflowed set and the wait for a command credit, so a released line that waits for a credit in a marked set is checked only in its parts. The aside register is held only in ``pipeline_release`` and ``pipeline_aside``, where no set overflows. With one set, a spill in the cycle of the writeback done that returns the spilled count to 0 marks that same set again, so the model cannot show whether other sets' marks are kept past that point, which the testbench's ``spill_clear`` case checks.

The stall bound is the checked form of the Interface specification's rate rule for held lines (Throughput and latency) at the model's size. In the RTL a queue that holds two held lines and a ready one can lose a second cycle, because it may show its second held line in the cycle after the first moved aside, while the register's flop still reads free. ``pipeline_release``, whose queue holds 2 lines, reaches only the first lost cycle, and ``pipeline_aside`` with a queue of 3 reaches the second, which a limit of 1 reports there. The count of lines in six cycles is not checked.

Arbiter against the RTL
-----------------------

The release 1.2 arbiter (``ciu_top_arbiter`` with one ``ciu_top_cmd_queue`` a bank) is held by the models as follows.

.. list-table::
   :header-rows: 1

   * - behaviour of the RTL
     - message model
     - pipeline model (``pipeline_release``)
   * - each queue issues its oldest line that no victim blocks, chosen a cycle ahead
     - any waiting line, in any order
     - as the RTL, with the queue kept in age order instead of the age matrix
   * - the search reads the victim state of the cycle before, and a notice of the cycle only decides whether the chosen line is shown ready or held
     - not modelled (no cycles)
     - the search sees the notices of its own cycle, so a line released or held by a notice is chosen one cycle earlier than in the RTL
   * - each queue entry compares every notice, and a line arriving from the bank also the dirty eviction of the cycle before
     - a decided line is held by a dirty eviction that the notice rule takes, at any time before it leaves
     - as the RTL
   * - one aside register for the whole arbiter, taken by the oldest held line of a queue that shows it for one cycle, lowest bank first
     - one register, taken by any held line of the arbiter at any time while it is free
     - one register and one bank, so it is contended only by that bank's own lines, and the bank order is not modelled
   * - the move frees the queue entry and returns the bank's command credit
     - not modelled (no queue depth, no command credits)
     - as the RTL
   * - the aside line compares every notice and, once released, takes its own bank's channel ahead of its bank's queue
     - leaves on its own bank's channel only, ordered freely against the queue
     - as the RTL, on the one channel
   * - a queue head whose own channel has no credit may take another channel
     - as the RTL
     - not modelled (one channel)
   * - a credit returned by the mesh stop can be spent in the cycle it arrives
     - credits are steps of their own
     - spent from the next cycle on
   * - a core reset empties the queues and the register
     - as the RTL
     - not modelled (no core reset in the victim part)

Decisions
---------

The models needed the following decisions, which the specification must state.

* A line that has passed its bank's victim check but has not yet left on a channel is compared with every dirty eviction and waits on a match until its writeback done. The commands already in the arbiter's output register when the notice arrives leave, and the mesh stop must order them behind its writeback. Such a line stays in the arbiter, in its bank's queue or in the aside register, as in the RTL of release 1.2, and both models keep it there. The queue's other lines pass it, and a second held line waits in its queue while the register is taken.
* A held line keeps the allocate decision and the occupancy update made when its bank took it, and is not counted again on its release.
* An allocating command that hits a resident line reports the old copy even when the old copy was counted in the same slice. A command that is not allocated and hits a resident line updates it in place with no notice.
* The mesh stop does not evict a line dirty again while its earlier writeback is pending, so at most one victim per line is pending. Where it does (R4-5), the writeback done of the spare entry's line must also clear the line's copies in the tables, or later writes to the line are held until a core reset.
* A bank stops taking lines while its hold buffer lacks a free entry for every line between its input and its decision, because each of them may still be held. The interface specification states only that a full hold buffer stops the bank.
* A drain cycle is requested when the pending count is at least its maximum less 2, because two more decrements can arrive before the drain's fold in the decide stage.
* A line that passes its decision while the bank holds no credit of the arbiter's queue, or while a released line takes the bank's output, waits in the hold buffer as a released line.
* A writeback done of a line releases a hold-buffer entry of that line whatever it waits for, a mark included, because the mesh stop keeps at most one victim of a line pending.
* A line held for a mark is released whenever the spilled count is 0, not only in the cycle in which it returns to 0, and a decision for a mark while the count is 0 does not hold the line. The count falls one table read after the bank sees the writeback done, so without the age release a line can wait past its second age step (``r4_3_no_ageing`` below).
* A line that enters the hold buffer in the cycle of an age step does not count that step.
* The bank takes no line while its notice queue is full. A line that reads the victim set in the next cycle keeps a writeback done from the read port, and the next notice would find no slot.
* A dirty eviction at the head of the notice queue takes its way by the valid bits at the start of the cycle, so it does not use a way that a table read frees in the same cycle. The victim then takes the spare entry or spills, which only delays writes.
* The register handshake relies on a ``reg_clk`` cycle, and on ``RESET_MIN`` of ``reg_rst_n``, being longer than the core side needs to see the request fall and drop its acknowledge (about 3 ``clk`` cycles against 10 per ``reg_clk`` cycle). With this, the front end's wait for a low acknowledge after its own reset is never needed, and the model keeps it because the specification states it.
* After a core reset the core side's request synchronizer restarts from 0, and an access whose acknowledge the front end has already taken may be performed once more. No register has a side effect on read, so this is harmless, and a replayed write writes the same value.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - model
     - counterexample
     - fix
     - case
   * - message
     - Lane 1's write to line X passed bank 1 and waited for a channel credit. Lane 0's write to X was placed, then evicted dirty, and lane 1's command left after the dirty eviction, before its writeback done.
     - A line that waits between its bank and a channel is compared with dirty evictions and is held in the arbiter on a match (``HOLD_DECIDED_LINES``).
     - ``tests/cases/model_victim_after_bank.txt``
   * - message
     - With a register-port reset and a ``reg_clk`` cycle shorter than the core side's reaction, the core had not seen the request fall when the front end left reset and raised it for the next access. The core performed the abandoned access, and its acknowledge completed the new one.
     - None in the design. The stated clocks and ``RESET_MIN`` rule it out, and the specification states the dependence (``PORT_CLOCK_SLOW``).
     - ``tests/cases/model_port_reset_ack.txt``
   * - pipeline
     - With the drain requested at the maximum less 1, four evictions on consecutive cycles, with no line folding the count in time, overflowed the pending counter before the drain's fold, and one decrement was lost.
     - The drain is requested at the maximum less 2 (``NEARLY_FULL``).
     - ``tests/cases/model_pending_drain.txt``

The victim part found no failure of the rules as the Interface specification and the plan state them.

Broken rules
------------

``make -C model broken`` runs each model with one rule broken and expects the verifier to report an error. It fails on purpose once every break has been caught, and it names any break that was not caught.

.. list-table::
   :header-rows: 1

   * - run
     - broken rule
     - finding
     - error reported
   * - ``dr1_one_bank``
     - notices written only into the victim's own bank
     - DR-1
     - command to a line between its dirty eviction and its writeback done
   * - ``dr7_no_holdoff``
     - no header hold-off after a core reset
     - DR-7
     - occupancy differs from the resident lines when quiet
   * - ``arbiter_no_hold``
     - lines waiting for a channel not compared with dirty evictions
     - first counterexample above
     - command to a line between its dirty eviction and its writeback done
   * - ``dr8_rdata_reset``
     - core read-data register reset by the core reset
     - DR-8, case A
     - read returns data other than the register held
   * - ``dr8_no_restart``
     - core side acknowledges although the request fell during the access
     - DR-8, case B
     - acknowledge completes an access that is not in progress
   * - ``port_fast_clock``
     - front end does not wait for the core side to settle
     - second counterexample above
     - acknowledge completes an access that is not in progress
   * - ``r4_5_spare_only``
     - writeback done of the spare entry's line frees the spare entry alone, as before release 1.4 (``message_lines`` with ``WRITEBACK_FREES_BOTH`` cleared)
     - R4-5
     - victim copy without a pending writeback
   * - ``dr3_oldest``
     - parking on the oldest match
     - DR-3
     - write issued while an earlier write to its line is outstanding
   * - ``dr3_no_ahead``
     - no compare with the line one stage ahead
     - DR-3
     - write issued while an earlier write to its line is outstanding
   * - ``dr4_no_window``
     - completions not applied between compare and park
     - DR-4
     - parked line waits on a freed slot
   * - ``dr5_no_window``
     - notices between table read and hold decision not compared
     - DR-5
     - held line without a pending writeback
   * - ``dr5_short_forward``
     - forwarding from the write stage only
     - DR-5
     - occupancy read misses an earlier update
   * - ``late_drain``
     - drain requested at the maximum less 1
     - third counterexample above
     - pending decrement lost
   * - ``r3_1_spare_unread``
     - lookup not compared with the spare entry
     - R3-1
     - command leaves while a dirty eviction of its line is pending
   * - ``r3_2_table_first``
     - writeback done compared with the table before the spare entry
     - R3-2
     - overflow count differs from the spare and spilled victims
   * - ``r3_4_spare_marks``
     - marks and mark waits follow the overflow count, the spare entry's victim included
     - R3-4, R4-3
     - line waits for a mark with no spilled victim pending
   * - ``r4_1_held_blind``
     - hold-buffer entries that wait for a mark or a credit ignore dirty evictions
     - R4-1
     - command leaves while a dirty eviction of its line is pending
   * - ``dr5_victim_release``
     - writeback done in the decide cycle does not release the line
     - DR-5
     - line waits for a victim whose writeback is done
   * - ``r4_6_queue_unread``
     - lookup not compared with the table read in flight and the queued notices
     - R4-6
     - command leaves while a dirty eviction of its line is pending
   * - ``spill_count_stuck``
     - spilled count never counted down
     - R3-4
     - overflow count differs from the spare and spilled victims
   * - ``marks_kept``
     - marks not cleared when the spilled count returns to 0
     - R4-3
     - marks not clear once no victim is pending
   * - ``r4_3_no_ageing``
     - marks do not age and lines held for a mark are not released by age
     - R4-3
     - line held for a mark past the second age step
   * - ``early_age_release``
     - line held for a mark released at the first age step
     - R4-3
     - command leaves while a dirty eviction of its line is pending
   * - ``notice_overrun``
     - bank takes lines while its notice queue is full
     - decision above
     - notice dropped
   * - ``hold_room``
     - hold-buffer room counts the held lines only
     - R4-10
     - hold buffer overflow
   * - ``r4_2_released_blind``
     - released lines waiting for a credit ignore dirty evictions
     - R4-2
     - command leaves while a dirty eviction of its line is pending
   * - ``r4_1_issue_window``
     - released line leaves in the cycle in which its dirty eviction reaches the bank
     - R4-1
     - command leaves while a dirty eviction of its line is pending
   * - ``push_compare_short``
     - arbiter's push compare sees only the notice of its own cycle
     - R4-2
     - command leaves while a dirty eviction of its line is pending
   * - ``command_credit_reset``
     - bank's credits of the arbiter's queue reset one above its depth
     - queue depths (plan, Sizes and margins)
     - arbiter queue overflow
   * - ``r5_1_in_order``
     - each arbiter queue issues in order, with the aside register, as in release 1.1
     - R5-1
     - ready line kept from a free channel
   * - ``aside_blind``
     - the aside line ignores dirty evictions once it is released
     - R5-3
     - command leaves while a dirty eviction of its line is pending
   * - ``aside_credit_kept``
     - a line moved aside does not give its command credit back
     - R5-3
     - command credits follow the arbiter's queue

Parking on the oldest match is not caught by the message model, because two entries per lane cannot form a chain of three. The front end's wait for a low acknowledge after its reset (``PORT_WAIT_LOW``) can be removed without an error, as the decisions above explain.
