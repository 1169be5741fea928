R40: release 1.5's RTL, the spilled count's clear and the pending-decrement width
=================================================================================

Two faults of the directory were seen at the ports of ``jawfish_ciu`` on release 1.4's RTL. Both cost line cycles; neither lets a write pass its victim or loses a count.

Marks kept past the spilled count's return to 0
-----------------------------------------------

A writeback done that finds no entry counts the spilled count down in its flight stage. When a dirty eviction spilled at the head of the notice queue in that same cycle, ``spill_sum`` netted the count-down with the spill's count-up, the count never passed through 0, and ``clear_marks`` and ``marks_clear`` never rose. With set A marked by a2's spill and a3 of set A held, a2's writeback done at edge 50 and b2's spill at edge 51 kept set A marked: a3 left 263 cycles after edge 50 and a later write to a4 243 cycles after its header, both released only by b2's writeback done at edge 304.

The count-downs of a cycle are now applied first, the marks are cleared when they take the count to 0, and the spill then counts up and sets its own mark. ``marks_dropped`` holds the clear for one cycle, in which ``marks_clear`` releases the lines held for a mark and the bank clears the overflow bit of a line in its update stage, whose lookup read the marks before the clear.

Drain cycles on every bank
--------------------------

Each eviction counts into the bank's pending-decrement entry of its slice and class. An entry that no line reads reached the drain level of 29 after 29 evictions, and the drain took the bank's slot ahead of any line. A lane alone on its bank, with one clean eviction a cycle of another slice and class, issued 1,933 commands in 2,000 cycles on every bank.

Entries that never drain would need 20 bits, about 2,400 um2 more than the directory's fixed outline holds. The entries are now 7 bits and drain at 125, so a drain applies at least 125 evictions. Synthesis of the directory:

.. list-table::
   :header-rows: 1

   * - entry
     - cells
     - area (um2)
     - drain level
   * - 5 bits (with the clear's fix)
     - 30,301
     - 6,566.0
     - 29
   * - 7 bits, chosen
     - 32,090
     - 6,858.9
     - 125
   * - 8 bits
     - 33,563
     - 7,042.3
     - 253

Eight bits would have taken the placed utilization about 3.8 points above the 52.2% of release 1.4, beyond the plan's own bar of 3 points; seven bits take it about 2.3 points up.

Drain order (review row R9-1)
-----------------------------

The review of the change found that drains, at most one every two cycles and the lowest entry first, let an entry wait at the level while lower entries that reached it later drained first. With entries 0 to 3 of bank 0 and entry 63 each at 124, evictions of entries 0, 63, 1, 63, 2, 63, 3 and 63 took entry 63 past 127, and 128 decrements were lost: ``OCCUPANCY`` of slice 28, class 7 read 128 with no line resident. Release 1.4's 5-bit entries had the same fault. The entry being drained is now left out of the next request instead of a skipped cycle, so drains follow each other at the notice rate. Synthesis then gave 32,495 cells.


Testbench
---------

``+test=spill_clear`` places b2's spill at edges 51 to 56 and a4's header at edges 46 to 56 and 70 (78 variants), with writes to b2's own line and to another line of set B that must wait for b2's writeback done. ``+test=eviction_rate`` runs the lane alone on each bank with 2,050 clean evictions one a cycle, with 1,025 dirty evictions each followed by its writeback done, and with evictions of the lane's own slice and class, and requires at least 2,000 - floor(E / 125) and 1,970 commands in 2,000 cycles (2,000 for the control), with the occupancy read back exact. The occupancy test gains a 129-eviction run into one entry and a 125-eviction drain against a register read. ``+test=drain_order`` runs twelve such cases (four, eight or sixteen lower entries, entry 63 second or first, at 124 and at 28 evictions for 5-bit entries), each from its own power-on, and checks every entry's ``OCCUPANCY`` and the allocation of a write under an ``OCC_LIMIT`` of 64. The cases run inside ``+test=victim,duplicate_victim,spill_clear`` and ``+test=occupancy,eviction_rate,drain_order``, so the sign-off's 12 runs stay 12.

.. list-table::
   :header-rows: 1

   * - RTL
     - spill_clear
     - eviction_rate (clean, dirty, control)
     - drain_order
   * - release 1.4 (``releases/1.4``)
     - BENCH FAIL, 14 errors: every variant with the spill at edge 51, and the spill at 52 with a4 at 46; a3 leaves 263 cycles after a2's writeback done
     - BENCH FAIL, 8 errors: 1,933, 1,965 and 2,000 on every bank
     - BENCH FAIL, 12 errors: the three 28-eviction cases with entry 63 second (``OCCUPANCY`` 68 with 36 lines resident)
   * - 7-bit entries, drains one every two cycles (commit 6bb40de)
     - pass
     - pass
     - BENCH FAIL, 12 errors: the three 124-eviction cases with entry 63 second (``OCCUPANCY`` 128 with none resident)
   * - release 1.5 (``rtl/``)
     - pass: a3 leaves 9 cycles after a2's writeback done, a4 13 cycles after its header
     - pass: 1,984, 1,992 and 2,000 on every bank, the first two at their bound
     - pass: drains on consecutive cycles, each applying 125

``+test=drain_every`` makes 132 lines resident in every one of the 256 slice and class pairs and sends each 130 clean evictions with no line or register read in between, so that an entry that never drains is caught. It was added after the sign-off's mutation run of the directory (R42) left mutant 20 alive, an inverted bit of the drain mask that kept bank 2's entry 25 from draining; with that entry, or bank 0's entry 0 or bank 3's entry 63, kept from draining it fails (``OCCUPANCY`` 130 with 2 lines resident), and on ``rtl/`` it passes. All 12 runs of ``designs/jawfish_ciu_r15.json`` pass on ``rtl/`` in the simulator; the sign-off runs them in Verilator (R42). The first error on release 1.4::

   ERROR 1: cycle 4490: spill at edge 51, a3 header at edge 20: write to line 10b2000191 of set A left at edge 313, 263 cycles after a2's writeback done and 293 after its header
   ERROR 1: cycle 77002: bank 0, clean evictions of slice 4 class 1: lane 1 issued 1933 commands from t0 to t0 + 1,999, fewer than 1984 (2050 evictions)

Not run: the protocol models, whose pipeline model has one set and abstract pending counts and so cannot show either fault. The rate with several lanes on one bank under heavy evictions was not measured apart from the sustained workload.
