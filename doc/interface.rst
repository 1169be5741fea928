Jawfish-CIU interface
=====================

Jawfish-CIU takes posted-write headers from four PCIe stacks, splits each write into 64-byte lines, steers each line to a cache slice and class, and issues one command per line to the mesh stop. This document states what is seen at the ports and registers of the top level, ``jawfish_ciu``, and of its two partitions. Every rule that a testbench needs is given here once.

All core ports are sampled and driven on the rising edge of ``clk``. The register port runs on ``reg_clk``. All bit positions are little-endian, with bit 0 the least significant.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock, 1.00 GHz (0.9615 ns in the second revision), 10 ns in shift mode
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     - 
     - west
     - register-port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - west
     - register-port reset, active low
   * - ``hdrN_valid``, N = 0..3
     - in
     - 1
     - ``clk``
     - south
     - header of stack N is valid
   * - ``hdrN_ready``
     - out
     - 1
     - ``clk``
     - south
     - lane N takes the header in this cycle if ``hdrN_valid`` is high
   * - ``hdrN_data``
     - in
     - 160
     - ``clk``
     - south
     - header, see `Header`_
   * - ``cmdN_valid``
     - out
     - 1
     - ``clk``
     - north
     - command on channel N
   * - ``cmdN_data``
     - out
     - 136
     - ``clk``
     - north
     - command, see `Command`_
   * - ``cmdN_credit``
     - in
     - 1
     - ``clk``
     - north
     - one credit returned to channel N
   * - ``cpl_valid``
     - in
     - 4
     - ``clk``
     - north
     - completion slot valid, one bit a slot
   * - ``cpl_lane``
     - in
     - 8
     - ``clk``
     - north
     - lane of slot s in bits [2s+1:2s]
   * - ``cpl_entry``
     - in
     - 28
     - ``clk``
     - north
     - hazard entry of slot s in bits [7s+6:7s]
   * - ``evict_kind``
     - in
     - 2
     - ``clk``
     - north
     - 0 none, 1 clean eviction, 2 dirty eviction, 3 writeback done
   * - ``evict_slice``
     - in
     - 5
     - ``clk``
     - north
     - slice of an evicted line
   * - ``evict_class``
     - in
     - 3
     - ``clk``
     - north
     - class of an evicted line
   * - ``evict_line``
     - in
     - 38
     - ``clk``
     - north
     - line address (physical address bits [43:6])
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - west
     - register request, one ``reg_clk`` cycle
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - west
     - 1 for a write, sampled with ``reg_req``
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - west
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - west
     - access complete, one ``reg_clk`` cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - west
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 25
     - ``clk``, ``reg_clk``
     - west
     - scan chain inputs, see `Scan`_
   * - ``scan_out``
     - out
     - 25
     - ``clk``, ``reg_clk``
     - west
     - scan chain outputs

The completion and notice group is 40 + 48 = 88 bits.

Header
------

A header is taken in a cycle in which ``hdrN_valid`` and ``hdrN_ready`` are both high. ``hdrN_data`` may change freely in any other cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - [43:0]
     - address
     - byte address of the first byte written
   * - [55:44]
     - count
     - bytes written, 1 to 4,095, with 0 meaning 4,096
   * - [56]
     - TH
     - 1 when the steering tag is valid
   * - [58:57]
     - PH
     - processing hint, selects the allocate bit of the tag-map entry
   * - [66:59]
     - tag
     - steering tag, the tag-map index
   * - [82:67]
     - requester ID
     - not read by the unit
   * - [85:83]
     - attributes
     - copied to every command of the write
   * - [159:86]
     - reserved
     - not read by the unit

The write covers lines ``address[43:6]`` to ``(address + count - 1)[43:6]``, so a 4,096-byte write that is not aligned covers 65 lines. A write may cross a 4 KB boundary, and the address wraps at 2^44 bytes.

When TH is 0, the steering tag is taken from the lane's ``DEFAULT_TAG`` register and PH is used as given.

Command
-------

One command is issued for every line of every write. Lines of one lane to one bank leave in the order of the lines within a write and of the writes within the lane, except that a line parked behind an earlier write to the same line waits for it (see `Ordering`_). Lines to different banks, and lines that the unit holds for a victim, may leave in any order. A line that was held for a victim may also leave after later lines of its lane and bank once it is released, because it waits for its own bank's channel while they may take another. ``cmdN_valid`` is high for one cycle a command. A channel issues a command only while it holds a credit, and each command spends one.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - [37:0]
     - line
     - line address
   * - [43:38]
     - offset
     - first byte written within the line
   * - [50:44]
     - count
     - bytes written within the line, 1 to 64
   * - [55:51]
     - slice
     - cache slice, from the tag map
   * - [58:56]
     - class
     - class, from the tag map
   * - [59]
     - allocate
     - 1 when the line is to be placed in the cache
   * - [75:60]
     - way mask
     - the class's ``WAY_MASK`` register when the command is issued
   * - [77:76]
     - lane
     - lane that took the header
   * - [84:78]
     - entry
     - hazard entry that the completion must name
   * - [87:85]
     - attributes
     - from the header
   * - [88]
     - metered
     - 1 when the class meter cleared allocate
   * - [135:89]
     - reserved
     - driven 0

Allocate is the tag-map entry's allocate bit for the header's PH, cleared when the class's bucket in the lane holds less than one line (``metered`` is then 1), and cleared when the class's occupancy in the slice has reached its ``OCC_LIMIT`` (see `Occupancy`_). A line that is not allocated is still issued, and the mesh stop writes it to memory. A line that leaves the meter with allocate 1 spends one line from its class's bucket, and other lines spend nothing. Every bucket is full after a core reset. A line is decided on the bucket at the start of its cycle, and that cycle's refill and spend are applied together before the cap at ``METER_BURST``, so a lower ``METER_BURST`` cuts every bucket at once.

Channel and bank
~~~~~~~~~~~~~~~~

A line goes to bank ``slice[1:0]``. Bank k issues on channel k while channel k holds a credit. A command whose own channel has no credit leaves on the lowest other channel that holds a credit and has no command of its own bank in that cycle, lower banks choosing first. The channel says nothing about the line, and the mesh stop routes each command by its slice field.

Credits
~~~~~~~

The unit's credit counters are 0 after a core reset. The mesh stop returns the channel's credits as one-cycle pulses on ``cmdN_credit``, up to 16 a channel. The first credit after a core reset may arrive no earlier than the ``CREDIT_START`` = 8th rising edge of ``clk`` after ``rst_n`` rises; a pulse before then may be lost. After that, a credit is returned each time the mesh stop frees a command slot, and a pulse is never lost.

Completions
-----------

A completion names the lane and hazard entry of an issued command. The mesh stop sends exactly one completion for each command, once the line's write is globally visible, and never before the command is issued. A completion is sampled at the earliest at the ``clk`` edge after the one at which its command is sampled. Up to four completions arrive in one cycle, in slots 0 to 3, and two slots of one cycle never name the same lane and entry. The round trip from command to completion is M cycles; the unit reaches its full rate while M + 14 is at most ``OUTSTANDING`` = 66.

A completion frees its hazard entry, and releases the line (if any) that is parked on that entry, in the cycle after it is sampled.

Eviction notices
----------------

One notice may arrive in a cycle. The mesh stop sends:

* a clean eviction (1) when a line that the unit allocated leaves the cache clean, and when an allocating command hits a line that is already resident, for the old copy's slice and class;
* a dirty eviction (2) when such a line leaves the cache dirty, before its writeback starts;
* a writeback done (3) when that writeback has completed; its slice and class fields are ignored.

The rule for hits keeps every class's occupancy equal to its resident lines, because each allocating command adds one line and each old copy that it replaces is reported as evicted. A command with allocate 0 that hits a resident line updates it in place and is not reported. The mesh stop never reports a dirty eviction of a line whose writeback is still pending.

A dirty eviction is followed by exactly one writeback done for the same line, at most ``WRITEBACK_MAX`` = 1,000 cycles later. At most 128 writebacks are pending at once.

Occupancy
---------

Each bank holds, for every slice of its own and every class, the occupancy (20 bits, lines) and the injected byte count (44 bits). An allocated line adds 1 to the occupancy and its count to the byte count. A clean or dirty eviction subtracts 1 from the occupancy of its slice and class. The occupancy never goes below 0 and the byte count wraps. A line is allocated only while the occupancy before it is below the class's ``OCC_LIMIT``.

A notice and a line can meet on one occupancy entry. A notice sampled at the pins before the cycle in which the line's header was taken is counted before the line is compared with the limit. A notice sampled after the line's command has left is counted after the line's own update. In between, the order is free, and both orders give the same count once both have been applied.

Decrements wait in the bank's pending table, an 8-bit count in flops for each slice and class, until a line or a register read of that slice and class applies them. An entry that reaches 128 decrements is applied in a cycle of its own (Throughput and latency). A register read of ``OCCUPANCY`` returns the count with the pending decrements already subtracted, so it is exact at any time.

The order of two lines to one entry is the order in which the bank takes them, and every line's update is seen by the next one.

Dirty victims
-------------

A dirty eviction is pending from the cycle in which it is sampled at the pins until a writeback done of the same line is sampled. The unit holds back writes to a line whose dirty eviction is pending, in every bank, whatever bank the victim's slice belongs to, and in the arbiter. Exactly:

* a command of the line may still leave in the 1st or 2nd cycle after the dirty eviction was sampled, because it was already chosen for its channel, and the mesh stop must order such a command behind the writeback;
* a line whose command has not left by the 2nd cycle after the dirty eviction was sampled waits for the writeback done, wherever it is in the unit, and leaves at the earliest in the 3rd cycle after the writeback done was sampled and at the latest in the 14th while no other line competes for its bank or channel;
* a line whose header was taken after the writeback done was sampled is not held for that victim.

Each bank keeps the pending victims in a two-way table of 128 sets, indexed by ``line[6:0] ^ line[13:7]``, and one spare entry. A table entry holds a valid bit and ``line[37:7]``, and the spare entry a valid bit and the whole line. A dirty eviction whose set is full counts up the bank's 8-bit overflow counter. It is kept in the spare entry if that entry is free, and then only writes to its own line are held for it. Otherwise it is spilled. It marks its set as overflowed, and while a set is overflowed every line of that set is held. A writeback done of the spare entry's line frees the entry. That writeback done, and each one that finds no entry, counts the overflow counter down, never below 0. The counter therefore holds the pending victims that found their set full, the spare entry's included, and reads as ``OVERFLOW_COUNT``. A dirty eviction sampled in the cycle after a writeback done of its set, or later while that writeback done still waits in the notice queue for a table port, finds the set as it was before that writeback done, so it may take the spare entry or spill although a way is free.

A second count holds the spilled victims alone. A spill counts it up, and a writeback done that finds no entry counts it down, never below 0. Every mark is cleared when this count returns to 0, so the spare entry's victim never keeps a set marked. A writeback done is counted down before any later spill is counted up, so a spill that follows the writeback done that returns the count to 0, in the next cycle or later, marks only its own set. Marks also age. Every 1,024 cycles the marks set since the previous step become old and the old ones are dropped, so a mark lasts 1,024 to 2,048 cycles, longer than ``WRITEBACK_MAX``. These steps count only cycles in which the directory's clock runs, and the clock runs while any line is held for a mark.

A held line waits in the bank's six-entry hold buffer, and a bank takes a line only while its hold buffer has room for every line in flight between its take and its hold decision. Each entry compares every dirty eviction and writeback done with its own line, whether it waits for a victim, for a mark or, already released, for a command credit. A dirty eviction of its line holds it again under the rule above, and the matching writeback done releases it. Other lines of the set may still pass for some cycles after the spilling dirty eviction is sampled, and from which cycle they are held is free. A line held only for a mark is released when the spilled count returns to 0, and leaves at the latest 14 cycles after the writeback done that returns it while no other line competes for its bank or channel. Without that writeback done it is released at the latest at the second age step after it was held, which is within 2,048 cycles. Any victim of its own was sampled before its header was taken, so that victim's writeback done has been sampled by then. A held line keeps the allocate and occupancy decision made when its bank took it, and is not counted again when it is released.

With at most 128 writebacks pending the overflow counter never passes 128. When it would, the mesh stop has broken its bound: the sticky error ``VICTIM_OVERFLOW`` is raised, the counter stays at 128, marks neither age nor clear, and every line in an overflowed set is held until the next core reset. The spare entry is still freed by its writeback done.

The mesh stop also breaks its rules when it evicts a line dirty again while that line's writeback is pending (a duplicate dirty eviction). The duplicate is taken like any dirty eviction. It counts down the occupancy of its slice and class, and its copy of the line is placed by the rule above, in a free way, in the spare entry or spilled, so the two copies may stand in the spare entry and a way or in both ways of the set. The line stays pending until the next writeback done of the line, which ends every copy in the spare entry and the ways, in whichever order they were taken. Writes to the line then follow the rules at the head of this section for a single victim, so a line whose header was taken after the writeback done was sampled is not held, and a held line leaves at the earliest in the 3rd cycle after it. The overflow counter counted the spare's copy up once and counts it down once, and the spilled count does not change. While ``VICTIM_OVERFLOW`` is raised the same writeback done ends both copies, and the counter stays at 128. A duplicate counts toward the bound of 128 like any victim, so duplicates that spill into a table already holding 128 pending victims raise ``VICTIM_OVERFLOW``.

The mesh stop sends one writeback done for a line, however often it evicted the line dirty. Two further cases are outside what the unit keeps exact:

* When one copy was spilled, the writeback done counts one copy down, so ``OVERFLOW_COUNT`` and the spilled count each stay one above the pending victims until a core reset. Marks then clear only by ageing, so lines of a marked set are still released within 2,048 cycles, and ``VICTIM_OVERFLOW`` is raised one victim early for each such duplicate.
* A second writeback done of the same line, if the mesh stop sends one, finds no entry and counts both counts down. While another victim is spilled and pending, this can bring the spilled count to 0 and clear its mark, so a write to that victim's line is no longer held for it.

Ordering
--------

Writes to one line from one lane leave in the order in which their headers were taken. The hazard table keeps the order: a line whose address matches an outstanding or parked line of its lane is parked on the youngest such line, and is issued after that line's completion. A completion that arrives while the new line is between its compare and its park is applied to it, so it is never parked on an entry that is already free.

Writes to one line from two lanes are not ordered by the unit; their order is free.

A register write to the tag map or to ``DEFAULT_TAG`` and lookups in the same lane are ordered by the cycle in which the write takes effect, for the tag map the cycle in which it reaches the SRAM. A header decoded in that cycle or later sees the new value. The register write is acknowledged once it has taken effect, so a header taken after the register port's acknowledge always sees it.

Registers
---------

Register accesses are 32 bits wide. Reads have no side effect. Bits outside a register's listed fields are not stored and read 0. The read data of every write are 0. The copies of class registers in the lanes and the directory are written only by the top when its own class register is written, and a register-port write to a copy does nothing. A write to a read-only register, or any access to an unlisted address, is acknowledged and does nothing, and its read data are 0.

Top
~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x4A43_0001
     - identification
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - [0] initialization done, 1 once every lane takes headers after a core reset, [4:1] ``VICTIM_OVERFLOW`` of banks 0 to 3
   * - 0x0100 + 16c
     - ``WAY_MASK`` of class c
     - RW
     - 0xFFFF
     - [15:0]
   * - 0x0104 + 16c
     - ``OCC_LIMIT`` of class c
     - RW
     - 0xFFFFF
     - [19:0], lines per slice
   * - 0x0108 + 16c
     - ``METER_RATE`` of class c
     - RW
     - 0x0100
     - [15:0], tokens added to each lane's bucket every cycle, in 1/256 line
   * - 0x010C + 16c
     - ``METER_BURST`` of class c
     - RW
     - 0x0040
     - [15:0], bucket size in lines

A write to ``OCC_LIMIT`` is copied into the directory, and a write to ``METER_RATE`` or ``METER_BURST`` into all four lanes, before it is acknowledged.

Lane N (base 0x1000 + 0x1000 N)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000 + 4t
     - ``TAG_MAP`` entry t
     - RW
     - 0
     - [4:0] slice, [7:5] class, [11:8] allocate for PH = 0 to 3, [31:12] stored and read back
   * - 0x400
     - ``DEFAULT_TAG``
     - RW
     - 0
     - [7:0], tag for headers with TH = 0
   * - 0x500 + 8c
     - ``METER_RATE`` copy of class c
     - RO
     - 0x0100
     - [15:0]
   * - 0x504 + 8c
     - ``METER_BURST`` copy of class c
     - RO
     - 0x0040
     - [15:0]

Directory (base 0x5000)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000 + 8(8s + c)
     - ``OCCUPANCY`` of slice s, class c
     - RO
     - 0
     - [19:0] occupancy, [31:20] injected bytes [43:32]
   * - 0x004 + 8(8s + c)
     - ``INJECTED`` of slice s, class c
     - RO
     - 0
     - injected bytes [31:0]
   * - 0x800 + 4c
     - ``OCC_LIMIT`` copy of class c
     - RO
     - 0xFFFFF
     - [19:0]
   * - 0x840
     - ``VICTIM_STATUS``
     - RO
     - 0
     - [3:0] ``VICTIM_OVERFLOW`` of banks 0 to 3
   * - 0x844 + 4b
     - ``OVERFLOW_COUNT`` of bank b
     - RO
     - 0
     - [7:0] pending victims that found their set full (Dirty victims), the spare entry's included

The four banks' victim tables always hold the same victims, because every dirty eviction and writeback done reaches all of them. Their valid bits, spare entry, overflow marks and both counts are therefore kept once for the directory, and the four ``VICTIM_OVERFLOW`` bits and the four ``OVERFLOW_COUNT`` registers always read alike.

Register port
-------------

The host raises ``reg_req`` for one ``reg_clk`` cycle with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and then waits for ``reg_ack``, which is high for one ``reg_clk`` cycle with ``reg_rdata``. One access is outstanding at a time, and ``reg_req`` is ignored while one is. The handshake relies on the stated clocks: a ``reg_clk`` cycle (10 ns) is longer than the few ``clk`` cycles that the core side takes to see the request fall and drop its acknowledge, and a reset lasts at least ``RESET_MIN`` cycles. A core reset can make the core side carry out again an access that the front end has already completed, which is harmless because no register has a side effect on read and a repeated write writes the same value. The access crosses to ``clk`` by a four-phase handshake through two-stage synchronizers. The core side's part ends within one ``reg_clk`` cycle, so ``reg_ack`` is sampled high at the 5th or 6th ``reg_clk`` edge after the edge that samples the request, by the access and the phase between the clocks. Accesses of a lane's or the directory's registers, and writes of ``OCC_LIMIT``, ``METER_RATE`` and ``METER_BURST``, which are copied into the directory or the lanes, can take the 6th. It takes longer when the request is sampled in the cycle of the previous acknowledge, which must fall first, when it reaches a tag map during the lane's initialization sweep, which it waits for, and across a reset (Resets).

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through two-stage reset synchronizers, so the logic behind each leaves reset at the 2nd rising edge of its clock after the pin rises. A reset ends at that edge. Each must be held low for at least ``RESET_MIN`` = 4 cycles of its own clock, and the clock must run meanwhile.

Core reset
~~~~~~~~~~

A core reset clears everything on ``clk``. ``hdrN_ready`` and ``cmdN_valid`` are 0 when sampled at the 7th rising edge of ``clk`` after ``rst_n`` falls (``CREDIT_START`` - 1) and at every later edge of the reset, because the reset reaches the partitions through registers. After the reset:

* ``hdrN_ready`` is 0 until each lane has swept its tag map to 0 (256 cycles) and ``RESET_QUIET`` = 4,096 cycles have passed since ``rst_n`` rose, and rises within 8 cycles after that;
* the occupancy and dirty-victim tables are empty, and notices are taken from the 4th rising edge of ``clk`` after ``rst_n`` rises, because the reset reaches the directory through registers; a notice sampled earlier may be lost, which loses no victim, because no header is taken before ``RESET_QUIET`` and every writeback comes sooner;
* the class registers, ``DEFAULT_TAG`` and the lanes' and directory's copies return to their reset values;
* the register port's current access, if any, is carried out again by the core once it leaves reset, since no register has a side effect on read.

The mesh stop must, on a core reset, drop every command that it has not completed, so that no completion of a command issued before the reset arrives after it, and then evict every line that the unit allocated, sending the usual notices, so that every class's occupancy is zero again. Both must be finished, writebacks included, within ``RESET_QUIET`` - 96 = 4,000 cycles of the rise of ``rst_n``. It returns its credits from ``CREDIT_START`` on.

Register-port reset
~~~~~~~~~~~~~~~~~~~

A register-port reset clears the front end on ``reg_clk``. An access in progress is abandoned, and its ``reg_ack`` is never given. The reset ends at the 2nd rising edge of ``reg_clk`` after ``reg_rst_n`` rises, when the reset synchronizer releases the front end. The host may raise ``reg_req`` in the cycle that this edge begins, and the front end takes the request at the 3rd edge. A request sampled at the 2nd edge or earlier is ignored and gets no ``reg_ack``. The front end passes the new access to the core only once the synchronized core acknowledge of the abandoned access is low, so that acknowledge can never complete the new access. The new access then takes longer than usual. The core domain keeps running, and finishes the abandoned access, which has no side effect on read.

Throughput and latency
----------------------

A lane takes one line per cycle while no other lane sends lines to the same bank in that cycle, the mesh stop returns credits at the rate of its commands, and M + 14 is at most ``OUTSTANDING``. Lanes that send to one bank share that bank's one line a cycle. A line held for its victim after it left its bank stops no other line. The unit keeps one such line aside, and taking it aside costs up to two cycles of every bank that holds such a line at that moment. While n more such lines of one bank wait, that bank takes 6 - n lines in six cycles until their writeback done, and it stops only while six wait. A line's command leaves at most 14 cycles after its header is taken, when no other line competes for its bank or channel.

Bank 0 also gives its line's cycle to the dirty-victim table in two cases (Dirty victims): for a writeback done of the spare entry's line whose set holds a valid way, and while the two-entry notice queue is full with a writeback done at its head that must read the table. Lines of bank 0 then wait, and their commands leave later by the cycles so taken. A lane alone on bank 0 takes one line in two cycles at worst while dirty evictions into a full set alternate with their writeback dones, and none for as many cycles as writeback dones arrive back to back while the queue is full, at most 128.

Clean and dirty evictions cost a bank line cycles only through its pending table (Occupancy). An entry that reaches 128 decrements since a line or register read of its slice and class last applied them is drained in a cycle of its own once the directory's clock runs, the lowest such entry first. A drain takes the bank's cycle ahead of lines and register reads, but not in the cycle after a drain or a register read while a line or a register read waits, so either waits for one drain at most, and the drains of several entries follow each other in consecutive cycles only while nothing else waits. A register read of the bank can delay a line by one more cycle. A drain is requested only after 128 evictions of its entry, so the line cycles that a bank gives up to drains never exceed its clean and dirty evictions since the core reset divided by 128. A drain can still come after a line of its entry has applied the count, and then applies nothing. At one notice a cycle that is 8 line cycles in 1,000 on average, so a lane alone on its bank takes 1,985 lines in 2,000 cycles while evictions of another slice and class of the bank arrive one a cycle from 50 cycles before. Writeback dones cost the other banks nothing.

Scan
----

In shift mode ``scan_en`` is 1, and ``clk`` and ``reg_clk`` run at 10 ns. Chains are numbered as below, and each starts at ``scan_in[k]`` and ends at ``scan_out[k]``. The scan flops have only an inverting output, so a bit may arrive inverted: a bit shifted in at ``scan_in[k]`` leaves ``scan_out[k]`` after the chain's length in cycles, inverted when the chain has an odd number of inversions.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - where
   * - 0 to 15
     - ``clk``
     - lane N's chains 0 to 3 on 4N to 4N + 3
   * - 16 to 19
     - ``clk``
     - directory
   * - 20 to 23
     - ``clk``
     - top
   * - 24
     - ``reg_clk``
     - top, register front end

Partition ports
---------------

Both partitions take ``clk``, the synchronized ``rst_n``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``. Every partition output comes from a register, and every partition input is registered inside before any logic.

Lane (``ciu_lane``)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data``
     - in, out, in
     - 1, 1, 160
     - the stack's header port, straight from the top's pins
   * - ``line_valid``, ``line_data``
     - out
     - 1, 71
     - one line record a cycle to the crossbar, ``ciu_pkg::line_t``
   * - ``bank_credit``
     - in
     - 4
     - one crossbar buffer freed for bank k
   * - ``cpl_valid``, ``cpl_entry``
     - in
     - 4, 28
     - completion slots, already filtered to this lane
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - configuration request, one cycle
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - configuration acknowledge, one cycle

Directory (``ciu_directory``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``line_valid``, ``line_data``
     - in
     - 4, 4 x 73
     - one line record with its lane for each bank, ``ciu_pkg::bank_line_t``
   * - ``line_credit``
     - out
     - 4
     - one entry of bank k's input queue freed
   * - ``cmd_valid``, ``cmd_data``
     - out
     - 4, 4 x 73
     - decided line of bank k, allocate final
   * - ``cmd_credit``
     - in
     - 4
     - one entry of the arbiter's queue for bank k freed
   * - ``evict_kind``, ``evict_slice``, ``evict_class``, ``evict_line``
     - in
     - 2, 5, 3, 38
     - notices, registered once in the top
   * - ``cfg_*``
     - 
     - 
     - as in the lane
   * - ``victim_overflow``
     - out
     - 4
     - sticky ``VICTIM_OVERFLOW`` of each bank
