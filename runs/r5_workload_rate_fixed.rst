R5: sustained workload after the throughput fixes
=================================================

Counters on each lane and bank over the workload's 2,500-cycle window (R3's settings) found three causes, and the RTL of commit 1d69fd1 removes them.

The splitter waited for a free hazard entry 26 to 31 times per lane without any notices. Every header after one that is not line-aligned starts on the previous header's last line, so that line parks and holds its entry for about two round trips, and 66 entries leave one spare over one round trip of 13 + 52 cycles. An entry is now offered again in the cycle in which its completion lands, and the waits fell to 0 or 1.

The banks spent 21 to 31 cycles per window on pending-decrement drains, each taking a line's slot. The count is now 5 bits and a drain is requested at 29, two below the maximum as the pipeline model requires, which left 0 to 3 drains.

While an overflowed victim set holds lines, a bank keeps a hold entry free for each line in flight, and with four entries two held lines halved its take rate. The hold buffer now has six entries. Writeback dones never took a line's slot in these runs, and a partial-tag filter that cut the victim-table reads from 11% to 2% of cycles left the rate unchanged, so it was not kept.

.. list-table::
   :header-rows: 1

   * - workload (seed 1)
     - before
     - after
   * - default (70% notices, 10% of them dirty)
     - 957
     - 993
   * - no notices
     - 984
     - 994
   * - clean evictions only
     - 974
     - 993
   * - 20% dirty
     - 917
     - 989
   * - random steering, seeds 1 and 2 (shared rate)
     - 603, 501
     - 587, 568

``signoff run --only design,bench`` on the top then passed all 15 items (bench_lane_lines_per_kcycle 993, bench_header_to_command_cycles 13). The rate still depends on the draw: seeds 2 to 8 of the default workload gave 986, 990, 967, 984, 991, 987 and 990, so two of eight draws miss 985. What remains is the length of an overflow episode, since the marks of overflowed sets clear only when the directory's overflow counter returns to zero. This is listed as open. Synthesis grew the directory from 26,137 to 29,347 cells and the lane from 21,265 to 21,566; timing at 0.96 ns was not run on the changed logic.
