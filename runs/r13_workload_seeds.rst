R13: workload rate over seeds on the frozen RTL
===============================================

The sustained workload was run again with seeds 1 to 8 on the RTL of the freeze (commit 0e6f8c7, testbench of commit 7d65e50), in Verilator with the testbench's own build options, to see whether the spread that R5 found still stands after the lane's input-field gates. It does, figure for figure, since the directory's victim tables are unchanged.

.. list-table::
   :header-rows: 1

   * - seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - least lane, lines per 1,000 cycles (at least 985)
     - 993
     - 986
     - 990
     - 967
     - 984
     - 991
     - 987
     - 990

::

   seed 4: FIGURE lane_lines_per_kcycle 967  BENCH FAIL: 1 errors
   seed 5: FIGURE lane_lines_per_kcycle 984  BENCH FAIL: 1 errors

Seed 1 is the draw that sign-off runs, and it passes. Seeds 4 and 5 miss 985 because overflowed victim sets stay marked until the directory's shared overflow counter returns to zero, and every line of a marked set is held meanwhile. The miss stays listed in signoff/pending (workload_seed_spread). No other run of the testbench was made with these seeds.
