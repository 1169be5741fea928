R26: bench cases for the aside register (review row R5-6)
=========================================================

No testbench run held a second line while the arbiter's aside register was taken, or reset the core with a line set aside. Commits 9178fc0 and a0bcced add both cases inside the existing runs, so the bench keeps its 12 runs. Each case spends every channel's credits with the mesh stop's slots frozen, so two lines wait in bank 1's arbiter queue, evicts the first dirty, and frees one slot of channel 1. The line behind must take that credit within 20 cycles while the held line stays, which happens only if the held line was set aside.

In ``+test=victim`` a second line is then evicted dirty while the first is aside. The line behind it must not leave before its writeback done (the exception in the Interface specification, Throughput and latency) and must leave within 40 cycles of it, a lane-1 line of bank 2 must leave within 14 cycles meanwhile, and the held lines must carry the ``WAY_MASK`` written during the wait. In ``+test=core_reset`` the core is reset for 60 cycles with a line aside whose writeback done falls within the reset. That line must never leave, a new write to its line must leave within 14 cycles, and a second hold must set a new line aside. The bench judges the cases at the ports, because the sign-off command's design check refuses a bench that reaches inside the design. A check that finds the case's state not reached fails the run with ``case not reached``.

A probe bound into the arbiter outside the repository counted, in both simulators and at every level, the moves into the register and the held heads while it was taken:

.. list-table::
   :header-rows: 1

   * - run
     - commit 51c82d3
     - commit a0bcced
   * - ``+test=victim``
     - 8 moves, no second held line
     - 9 moves, one second held line for 199 cycles
   * - ``+test=core_reset``
     - no move
     - 2 moves, one core reset with a line aside

Every new check was seen to fail on at least one of ten faulty copies of the RTL (for example the register dropped, a second held head written over it, the register kept through a core reset, the way mask latched at the take) or three altered copies of the bench, run in the team's simulator::

   case not reached: line 1088000002 did not pass line 1088000001 held for its victim in the arbiter of bank 1
   case not reached: line 1088000004 left at cycle 60775, before the writeback done of line 1088000003 at 60962, so no second held line stopped bank 1
   line 2066000001 set aside at the core reset issued after it
   line 1088000001 issued at cycle 61111 with way mask ffff, WAY_MASK of class 2 was 3c5a from cycle 60838

With ``signoff run --only design,bench`` every level passes, and the 12 runs take 17.3 s (lane), 17.4 s (directory) and 24.5 s (top) against 16.7, 13.7 and 18.2 s before, on a machine loaded by a sign-off build. The directory's mutants stay at 26 of 30 and 19 of 20 and the top's at 29 of 30 and 20 of 20, because other runs already caught the arbiter's mutants in the draw. The release runs of R25 ran the new bench at every level, on the netlists too (gatesim passes). Not covered: a core reset while a second line waits behind the register, and the first held line's writeback done before the second's. The victim case reaches its state through R5-1's stall, so a fix of R5-1 will need the case reworked.
