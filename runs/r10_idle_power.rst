R10: idle power
===============

R7 measured idle standard-cell power at 15.64% of the sustained workload's, against 15%. The idle-power check, given a breakdown by level and cell kind, showed that every root gate closes and that the gated branches draw only leakage in the idle window. What runs is the free-running branch: 1,858 registers whose clock pins toggle every cycle (about 1.23 uW each), 122 clock gates and the tree buffers that feed them. Leakage is 0.19 mW, 3.7% of the idle figure.

.. list-table::
   :header-rows: 1

   * - level (idle, mW)
     - clock tree
     - clock gates
     - registers
     - logic
     - total
   * - top
     - 1.101
     - 0.140
     - 0.723
     - 0.436
     - 2.400
   * - each lane
     - 0.158
     - 0.004
     - 0.280
     - 0.065
     - 0.508
   * - directory
     - 0.278
     - 0.005
     - 0.479
     - 0.012
     - 0.774

The largest group was in the lanes: 224 free-running registers in each, of which only the valid bits, credits and reset need that clock. The header field registers (140 in each lane), the configuration request registers (43) and the completion entry numbers (28) had been placed on the free-running branch with a load enable, so they held their value through the idle window while their clock pins toggled. Each group now sits behind a clock gate of its own, enabled by the valid that comes with it (``hdr_valid`` or a full spare register, ``cfg_req``, any ``cpl_valid``) and during reset. The load enables are unchanged, so each register holds the same value in every cycle as before, except the completion entry numbers, which now keep their last value between completions and are only read beside ``done_valid``.

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - R10
   * - idle standard-cell power
     - 5.208 mW
     - 3.834 mW
   * - workload standard-cell power
     - 33.293 mW
     - 33.124 mW
   * - idle share (limit 15%)
     - 15.64%
     - 11.58%
   * - free-running registers in each lane
     - 224
     - 13
   * - lane setup at SS, hold at FF (sign-off's slack check)
     - +23.9 ps, +12.3 ps
     - +20.1 ps, +3.4 ps

The lane and the top were rebuilt from synthesis to GDS with the change (the RTL of commit 0e6f8c7) and the directory of R9's build, and the check ran on their final netlists and parasitics. The testbench passed all 11 runs at every level, the lane's mutant draw stayed at 28 of 30 and 15 of 20, and both lane netlists were proved equal to the RTL. The check's bad input (every gate held open) gives 90.71% and fails. The other fixes that the breakdown offered were not needed and were not made: gates on the directory's input data registers (about 0.5 mW) and on the top's completion and notice fields (about 0.2 mW), and moving the top's crossbar pointers behind its root gate (about 0.5 mW).
