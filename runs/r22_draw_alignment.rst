R22: workload draws at any core period, and the stalled bank credit as a case of its own
========================================================================================

R18 found 966 lines per 1,000 cycles in draw 7 of ``+test=workload +seed=1 +draws=8 +period_ns=0.9615``, while seed 7 run on its own gives 994. The testbench's restart between draws was meant to wait for a multiple of 10 ns, where both clocks repeat their time-0 phases. That fails in two ways. The core clock runs on, and 10 ns is no whole number of 0.962 ns periods (0.9615 ns on the 1 ps grid), so each later draw meets ``reg_clk`` at another core phase. The wait was also computed from ``$realtime * 1000.0``, which the simulator evaluates with ``$realtime`` in whole ns, so the restart fell 0.37 ns past the multiple of 10 ns. At 1.0 ns neither matters, because every draw then sees the same phases, and the draws equalled their seeds' own runs.

The restart now stops the core clock low after a falling edge, waits for the next multiple of 10 ns, timed from a rising edge of ``reg_clk`` and not from ``$realtime``, sets every input to its time-0 value and starts the core clock again with its time-0 phase. A new plusarg, ``+clk_offset_ps``, delays the core clock's start, and each restart, by that many ps. The comment on ``reg_clk``'s phase now says where its edges stay apart from ``clk``'s: at 1.0 ns they fall 370 ps after a ``clk`` edge, and at 0.962 ns they meet a ``clk`` edge every 2,405 ns, whatever the offset on the 1 ps grid.

Every run was made in Verilator with the sign-off command's options (``--timing --x-initial unique --x-assign unique``, ``+verilator+seed+1``), with the RTL of commit 320a88a. Each figure is the least lane's lines per 1,000 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - 0.9615 ns, before
     - 0.9615 ns, after
     - 1.0 ns, before and after
   * - eight draws, seeds 1 to 8
     - 993, 993, 993, 991, 993, 995, **966**, 991 (FAIL)
     - 993, 993, 993, 991, 993, 995, 994, 991 (PASS, figure 991)
     - 993, 992, 992, 990, 992, 994, 994, 992 (PASS, figure 990)
   * - seeds 1 to 8, each run alone
     - 993, 993, 993, 991, 993, 995, 994, 991
     - the same
     - the same

After the change, each draw's four lane counts and header waits equal those of its seed's own run at both periods.

The traffic of R18's draw 7 is legal, so it is kept as a run of its own. Seed 7 was run alone at 0.9615 ns with every offset from 0 to 961 ps. Offsets of 426 to 961 ps give draw 7's figures exactly (lanes 2,483, 2,415, 2,487 and 2,482 lines, with the same header waits), and 0 to 425 ps give seed 7's own run (994). At 426 ps the falling ``clk`` edge that starts the core reset coincides with the release of ``reg_rst_n``, so the case takes 700 ps, well inside the range::

   +test=workload +seed=7 +period_ns=0.9615 +clk_offset_ps=700
   lane 1: 2415 lines in 2500 cycles, a header waited in 2459 of them
   draw 0, seed 7: least lane 966 lines per 1,000 cycles
   ERROR 1: cycle 10860: sustained rate 966 lines per 1,000 cycles with seed 7 is below 985
   BENCH FAIL: 1 errors

The figure is the same with ``+verilator+seed`` 1 to 6, so it does not rest on the random start values. The simulator of ``make bench_slow_draw`` gives 991 for this case, so the case is judged by the sign-off command's bench alone. At 1.0 ns seed 7 gives 992 to 994 for offsets of 0 to 990 ps in steps of 10.

The case joins the bench list of every level after the eight draws, as the 12th run, which is the bench's limit. It takes 0.7 s, and the 12 runs take about 16 s together. It fails until the stall is fixed, and while it fails the mutants check cannot run and neither can the netlist simulations, because both need every run to pass. All three are listed in signoff/pending. The 1.04 GHz revision's sign-off runs were not repeated.

The stall was traced to the arbiter's in-order queue behind a line held for its victim, and the aside register of R23 removes it. On the RTL of commit 037cf9e the case gives 993.
