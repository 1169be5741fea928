R43: release 1.6's RTL, drains that give way to lines and register reads
=======================================================================

Release 1.5 let the drains of a bank's pending-decrement table follow each other in every cycle, ahead of any line and any register read, so that no entry waiting at the drain level could pass 127 (review row R9-1). A run of drains then held a line that nothing else competed with, and a directory read, by one cycle per drain. On release 1.5's RTL a 64-byte write taken four cycles before eight entries of its bank reached 125 on consecutive cycles left 21 cycles after its header, 45 with 32 entries and 76 with 63, and an ``OCCUPANCY`` read during 32 such drains was acknowledged at the 7th to 9th ``reg_clk`` edge.

Change
------

A drain now gives the bank's slot to a waiting line or register read when the slot before went to a drain or a register read (``drain_yield`` in ``ciu_dir_bank``). A line or a register read therefore waits for one drain at most, and drains still take every other slot. A drain that gives way is asked for again, since the request mask now leaves out only a row that was drained (``drain_taken``).

At every other slot an entry can wait while lower entries drain, and with 7 bits the two counts above the drain level did not hold the evictions that reach it meanwhile. Every entry drained ahead of a waiting entry in its busy period reached the level in that period, so it took at least one of the notices, which come one a cycle. The waiting entry therefore takes at most one eviction for each of the 63 other entries, two for the registered request and one for each register read of the bank. The entries are 8 bits and ask for their drain at 128, their top bit, so the seven bits below take those evictions. A request at the top bit also needs no compare.

Eight bits in release 1.5's rows, each slice's eight rows behind one clock gate with a hold path per bit, took the directory beyond its utilization bar. Each row now has its own clock gate, opened only for a notice or a take of that row, so a row loads the shared incrementer's value or its cleared count with no hold path. Synthesis and placement of the directory, the variants laid out from scratch copies of the RTL:

.. list-table::
   :header-rows: 1

   * - pending table
     - cells
     - area (um2)
     - placed utilization
   * - release 1.5: 7 bits, drain at 125, a gate per slice
     - 32,495
     - 6,889.6
     - 54.8% (R42)
   * - 8 bits, drain at 125, a gate per slice
     - 33,963
     - 7,087.9
     - not placed
   * - 8 bits, drain at 125, a gate per row
     - 31,552
     - 6,935.6
     - 55.4%
   * - the same with and-or reads of the rows
     - 32,182
     - 7,008.2
     - 55.8%
   * - release 1.6: 8 bits, drain at 128, a gate per row
     - 31,091
     - 6,866.8
     - 54.9%

The plan's own bar is 3 points above the 52% target, so only the last fits. The directory gains 224 clock gates (306 in all).

Testbench
---------

Three directed cases were added from the Interface specification (Throughput and latency, Register port), each on bank 1 and each from its own power-on, at both drain levels, 125 and 128, since a case that stops at one level never starts the other release's drains:

* ``+test=drain_line``: eight classes of one slice, then 32 and 63 entries of the bank, stand one eviction below the level and reach it on consecutive cycles from edge t, while one 64-byte write to another entry is taken at edge t + d, d from -8 to +10. Its command must leave within 14 cycles.
* ``+test=drain_register``: entries 0 to 31 reach the level at edges t to t + 31 while an ``OCCUPANCY`` read of entry 40, which has two evictions pending, reaches the bank. The request edge is stepped over the window one ``clk`` cycle at a time against ``reg_clk``. ``reg_ack`` must be sampled high by the 6th ``reg_clk`` edge after the edge that samples the request, and the value must be exact.
* ``+test=drain_share``: lane 0 sends a line every other cycle while entries 1 to 63 reach the level in entry order, every later eviction goes to the highest entries still waiting, and register reads of entry 0 follow each other, so that drains get only the slots that the rules leave them. Every entry's ``OCCUPANCY`` is then checked. It runs at levels 64, 125 and 128.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.5's RTL
     - release 1.6's RTL with 7-bit entries (scratch copy)
     - release 1.6's RTL
   * - ``drain_line``
     - BENCH FAIL, 100 errors: 21 cycles at d = -4 with 8 entries at 125, 45 with 32 and 76 with 63
     - not run
     - pass: 14 cycles at d = -4 at level 128, 13 at every other offset
   * - ``drain_register``
     - BENCH FAIL, 24 errors: acknowledged at the 7th to 9th edge for requests sampled from t - 13 to t + 10
     - not run
     - pass: all 160 reads acknowledged at the 6th edge
   * - ``drain_share``
     - pass
     - BENCH FAIL, 4 errors: entry 63 (slice 29, class 7) reads 128 with no line resident, at levels 64 and 128
     - pass

Two older cases were brought up to the 8-bit table. ``+test=drain_every`` sends 260 clean evictions to every entry, with 262 lines resident, since 130 no longer wrap an entry that never drains: a scratch copy of the RTL in which entry 25 never asks for a drain passed the old case and fails the new one with 8 errors (``OCCUPANCY slice 12 class 1 reads 258, 2 lines resident``, and the same for slices 13 to 15). ``+test=drain_order`` adds level 127, one below the 8-bit entry's drain, to its levels 124 and 28.

With lines alone ``drain_share`` passed on the 7-bit copy: a probe showed entry 63 peaking at exactly 127 and draining in time. The back-to-back register reads, which the rules allow, take the cycle that it lacked.

All 12 runs of the testbench pass on release 1.6's RTL. ``+test=eviction_rate`` gives 1,985 lines in 2,000 cycles under clean evictions on every bank (1,984 in release 1.5) and 1,993 under dirty evictions, against its bound of one cycle for every 125 evictions.

Not run: a sweep of the phase between the clocks apart from stepping the request one ``clk`` cycle at a time over the window; banks other than bank 1 in the new cases; the protocol models, whose pipeline model has abstract pending counts.
