R37: testbench of release 1.4, the duplicate-victim case and the surviving mutants
==================================================================================

The testbench gains ``+test=duplicate_victim``, written from the Interface specification (Dirty victims). It evicts one line dirty twice before its writeback done, so that the two copies stand in a way and the spare entry, in the spare entry and a way, in both ways, and in a way and the spare entry while ``VICTIM_OVERFLOW`` is raised (which a core reset then clears). In each case it checks that a write held for the line leaves within 14 cycles of the writeback done, that writes taken after it through the other three banks leave within 14 cycles, that ``OVERFLOW_COUNT`` reads as the reference model's, and that two further victims of the set find the spare entry and both ways free, so that another line of the set is not held. A run may now name several tests, and the sign-off benches run ``+test=victim,duplicate_victim``, because the sign-off allows at most 12 runs.

The reference model freed only the way on such a writeback done, kept the spare entry and a count of 1, and freed only one of two ways. It now ends every copy of the line, counting the spare's copy down once, as the Interface states.

Release 1.3's RTL against release 1.4's
---------------------------------------

The case was run with the testbench of release 1.4 on release 1.3's RTL (``releases/1.2/rtl``), with the sign-off bench's simulator options, and fails with 22 errors, every placement among them::

   ERROR 1: cycle 4700: duplicate way, then spare: write to line 10bc00003c through lane 1, taken after the writeback done, never issued
   ERROR 5: cycle 5328: read of 00005844 gave 00000001, model had '{'h0}
   ERROR 14: cycle 11935: duplicate both ways: write to line 10bc00003e through lane 3, taken after the writeback done, never issued
   ERROR 20: cycle 16285: duplicate way, then spare, with VICTIM_OVERFLOW: write to line 10bc00003f through lane 0, taken after the writeback done, never issued
   BENCH FAIL: 22 errors

All 12 runs pass on release 1.4's RTL.

Routed netlists
---------------

``scripts/bench_netlist.sh`` runs the testbench with a routed directory in place of its RTL, with the kit's cell models, the clock gate's model and the SRAM models (``make bench_netlist``, ``make bench_netlist_1g04``).

.. list-table::
   :header-rows: 1

   * - directory netlist
     - result
   * - release 1.3, 1.00 GHz (``build/spares/1g00``)
     - 11 of 12 runs pass; ``+test=victim,duplicate_victim`` fails with the same first error as the RTL (``make bench_netlist_bad``)
   * - release 1.4, 1.00 GHz
     - 12 of 12 pass
   * - release 1.4, 1.04 GHz
     - 12 of 12 pass

Mutants
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - directory 14, bank 0's ``cfg_go`` stuck at 1 in the clear of ``cfg_pending``
     - killed by ``+test=occupancy``, which now moves the 29th count-down across 32 cycles of an ``OCCUPANCY`` read, so that a drain falls in the cycle after a read ("register read of 00005608 got no acknowledge")
   * - directory 91 (90 in release 1.3), bank 0's ``lookup_needs_read`` stuck at 1
     - killed by ``+test=victim,duplicate_victim``: 128 writeback dones back to back while banks 1 to 3 read the table, with lane 2 alone on bank 0, which must keep 985 lines per 1,000 cycles (the RTL takes 128 lines in 128 cycles, the mutant 7)
   * - top 30, ``u_reset.u_core_sync.first_stage`` stuck at 1
     - survives. The core reset then ends one edge earlier. The Interface gives only lower bounds at the ports (``RESET_QUIET``, ``CREDIT_START``): ``hdr_ready`` rises at edge 4,100 in the RTL and 4,099 in the mutant, against 4,096. The edge at which the reset ends is inside the unit, which the sign-off's bench may not probe, and no proof of equivalence exists, because the mutant differs at the ports: it takes a notice sampled at the 3rd edge after ``rst_n`` rises, which the RTL loses
   * - directory 2, a ``busy`` term; lane 8, 94, 102, 107, 108
     - survive, equivalent at the ports as in R28

Figures of ``signoff run signoff/<level>_r14.toml --only design,bench,coverage,mutants`` on the RTL of this release:

.. list-table::
   :header-rows: 1

   * - level
     - bench runs
     - lines, branches covered
     - mutants, control mutants caught
   * - ``ciu_lane_r14``
     - 12 of 12
     - 100%, 100%
     - 29 of 30, 16 of 20
   * - ``ciu_directory_r14``
     - 12 of 12
     - 100%, 100%
     - 29 of 30, 20 of 20
   * - ``jawfish_ciu_r14``
     - 12 of 12
     - 99.8%, 99.8%
     - 29 of 30, 20 of 20

The least lane of the sustained workload gives 990 lines per 1,000 cycles over eight draws at 1.00 GHz, and the 0.9615 ns run 991. Header to command takes 13 cycles.

Found and left
--------------

* The Interface said that notices are taken from the first cycle after a core reset, while the RTL takes them from the 4th edge after ``rst_n`` rises, because the reset reaches the directory through registers. The Interface now states the 4th edge. A notice lost before it loses no victim, because no header is taken before ``RESET_QUIET`` and every writeback comes sooner. A test at the ports that requires the loss would kill top 30, but it would test a freedom of the specification, not a rule, and was not written.
* A duplicate placed in the spare entry while the notice queue is full, with the spare line's writeback done at the queue's head, was not built as a case at the ports. The reference model applies notices at the pins, so a queue delay of up to two cycles changes nothing that it checks.
