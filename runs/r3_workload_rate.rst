R3: sustained workload below its goal
=====================================

The first full run of the testbench passed ten of its eleven runs. The sustained workload (each lane on a bank of its own, mesh round trip ``OUTSTANDING`` - 14 = 52, 70% of cycles with an eviction notice, 10% of them dirty) gave 957 lines per 1,000 cycles for the least of the four lanes, against the goal of 985. Uncontended header to command was 13 cycles, and random steering gave 603 and 501 lines per 1,000 cycles (seeds 1 and 2).

::

   ERROR 1: cycle 9538: sustained rate 957 lines per 1,000 cycles is below 985

The rate was measured again with the notice mix changed by plusargs:

.. list-table::
   :header-rows: 1

   * - notices
     - lines per 1,000 cycles
   * - none
     - 984
   * - clean evictions only
     - 974
   * - 20% of cycles dirty
     - 714

Three causes follow from the design. Pending decrements that no line folds are drained in cycles that take a line's slot. Almost every victim-table set holds a victim when 128 writebacks are pending, so almost every line reads the table, and a writeback done that needs a read then takes a slot from bank 0. The case without notices loses about one cycle per header. The run stays in as a listed miss, and the fixes are recorded with the run that measures them.
