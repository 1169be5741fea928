R24: the 1.04 GHz revision, ECO round 1 on the corrected RTL's databases
========================================================================

The second revision was made again by the ECO round of R18, unchanged, on each level's routed database of R23 (commit 51c82d3, the same ``make -j 3 signoff``), because the arbiter's aside register of R23 adds flops that no ECO can add (plan, Late change). Before the round, every frozen database was measured at 961.5 ps, one router session for each mode and corner with that corner's libraries alone and the parasitics of the finishing stage. Each level's round was qualified against its baseline by ``eco/qualify.py``. The tables below are the qualification tables that it wrote (``build/eco/round1/<level>/qualification.rst``).

ciu_lane
--------

.. list-table::
   :header-rows: 1

   * - ciu_lane, mode and corner
     - setup WNS (ps)
     - setup TNS (ps)
     - failing setup endpoints
     - hold WNS (ps)
     - failing hold endpoints
     - endpoints
     - slew, capacitance, fanout misses
   * - func SS, baseline
     - -25.5
     - -1486.1
     - 159
     - +26.0
     - 0
     - 12,716
     - 0, 0, 0
   * - func SS, round 1
     - +1.4
     - 0.0
     - 0
     - +26.0
     - 0
     - 12,716
     - 0, 0, 0
   * - func FF, baseline
     - +193.6
     - 0.0
     - 0
     - +9.1
     - 0
     - 12,716
     - 0, 0, 0
   * - func FF, round 1
     - +194.2
     - 0.0
     - 0
     - +9.1
     - 0
     - 12,716
     - 0, 0, 0
   * - shift SS, baseline
     - +3615.6
     - 0.0
     - 0
     - +26.0
     - 0
     - 12,716
     - 0, 0, 0
   * - shift SS, round 1
     - +3616.8
     - 0.0
     - 0
     - +26.0
     - 0
     - 12,716
     - 0, 0, 0
   * - shift FF, baseline
     - +3809.0
     - 0.0
     - 0
     - +9.1
     - 0
     - 12,716
     - 0, 0, 0
   * - shift FF, round 1
     - +3809.6
     - 0.0
     - 0
     - +9.1
     - 0
     - 12,716
     - 0, 0, 0

Against the frozen database: 24,358 cells, 8 added, 0 removed, 125 resized, 0 moved (added and moved 8 of 487 allowed); router violations 0.

ciu_directory
-------------

.. list-table::
   :header-rows: 1

   * - ciu_directory, mode and corner
     - setup WNS (ps)
     - setup TNS (ps)
     - failing setup endpoints
     - hold WNS (ps)
     - failing hold endpoints
     - endpoints
     - slew, capacitance, fanout misses
   * - func SS, baseline
     - -8.3
     - -31.2
     - 7
     - +35.0
     - 0
     - 16,459
     - 0, 0, 0
   * - func SS, round 1
     - +5.4
     - 0.0
     - 0
     - +35.0
     - 0
     - 16,459
     - 0, 0, 0
   * - func FF, baseline
     - +232.5
     - 0.0
     - 0
     - +14.8
     - 0
     - 16,459
     - 0, 0, 0
   * - func FF, round 1
     - +232.5
     - 0.0
     - 0
     - +14.8
     - 0
     - 16,459
     - 0, 0, 0
   * - shift SS, baseline
     - +3696.5
     - 0.0
     - 0
     - +35.0
     - 0
     - 16,459
     - 0, 0, 0
   * - shift SS, round 1
     - +3696.5
     - 0.0
     - 0
     - +35.0
     - 0
     - 16,459
     - 0, 0, 0
   * - shift FF, baseline
     - +3847.9
     - 0.0
     - 0
     - +14.8
     - 0
     - 16,459
     - 0, 0, 0
   * - shift FF, round 1
     - +3847.9
     - 0.0
     - 0
     - +14.8
     - 0
     - 16,459
     - 0, 0, 0

Against the frozen database: 35,330 cells, 0 added, 0 removed, 17 resized, 0 moved (added and moved 0 of 706 allowed); router violations 0.

jawfish_ciu
-----------

.. list-table::
   :header-rows: 1

   * - jawfish_ciu, mode and corner
     - setup WNS (ps)
     - setup TNS (ps)
     - failing setup endpoints
     - hold WNS (ps)
     - failing hold endpoints
     - endpoints
     - slew, capacitance, fanout misses
   * - func SS, baseline
     - +54.4
     - 0.0
     - 0
     - +37.6
     - 0
     - 18,352
     - 0, 0, 0
   * - func SS, round 1
     - +54.4
     - 0.0
     - 0
     - +37.6
     - 0
     - 18,352
     - 0, 0, 0
   * - func FF, baseline
     - +274.9
     - 0.0
     - 0
     - +12.6
     - 0
     - 18,352
     - 0, 0, 0
   * - func FF, round 1
     - +274.9
     - 0.0
     - 0
     - +12.6
     - 0
     - 18,352
     - 0, 0, 0
   * - shift SS, baseline
     - +659.7
     - 0.0
     - 0
     - +37.6
     - 0
     - 18,352
     - 0, 0, 0
   * - shift SS, round 1
     - +659.7
     - 0.0
     - 0
     - +37.6
     - 0
     - 18,352
     - 0, 0, 0
   * - shift FF, baseline
     - +842.5
     - 0.0
     - 0
     - +12.6
     - 0
     - 18,352
     - 0, 0, 0
   * - shift FF, round 1
     - +842.5
     - 0.0
     - 0
     - +12.6
     - 0
     - 18,352
     - 0, 0, 0

Against the frozen database: 27,942 cells, 0 added, 0 removed, 0 resized, 0 moved (added and moved 0 of 558 allowed); router violations 0.

Baseline and starting point
---------------------------

The baseline rows above are the measurement of the closed 1.00 GHz databases at 961.5 ps. Flat across the hierarchy, the same databases read setup -25.5 ps at SS (TNS -5,959.1 ps), hold +12.6 ps at FF and a core-clock skew of 79.6 ps at SS (``build/eco/baseline/flat_timing.txt``). Against R18's baseline only the top's figures moved, because the lane and directory databases equal R17's: the top's func SS setup is +54.4 ps at 961.5 ps. The round's decisions and cell counts on the lane and the directory equal R18's (8 added and 125 resized in the lane, 17 resized in the directory), and the top needed no change.

Sign-off of the revision
------------------------

Each level was judged by its own configuration (``signoff/<level>_1g04.toml``), with a ``[frozen]`` table on the level's 1.00 GHz database of R23 and goals of a period of at most 0.9615 ns and at most 2% of the cells added or moved.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS, hold at FF
     - figures
   * - ``ciu_lane_1g04``
     - SIGNOFF PASS, 28 checks
     - +12.6 ps, +9.3 ps
     - IR 0.26%, power 6.42 mW, ECO cells 0.03%
   * - ``ciu_directory_1g04``
     - SIGNOFF PASS, 28 checks
     - +15.3 ps, +14.4 ps
     - IR 0.18%, power 36.36 mW, ECO cells 0%
   * - ``jawfish_ciu_1g04``
     - SIGNOFF PASS, 29 checks
     - +65.4 ps, +13.4 ps
     - IR 0.73% (VDD) and 0.99% (VSS), power 66.27 mW, ECO cells 0%, ``levels`` pass, mutants 29 of 30 and 20 of 20

The verdict lines and the top's drop items::

   SIGNOFF PASS ciu_lane_1g04: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ciu_directory_1g04: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jawfish_ciu_1g04: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   drop/VDD  0.73443 % (at most 1.6), 5.14 mV at u_directory (208.896, 164.787)
   drop/VSS  0.98571 % (at most 1.6), 6.9 mV at u_directory (208.896, 164.403)

R18's misses of power and drop came from the workload's seventh draw at 0.9615 ns, 966 lines per 1,000 cycles. The draws now repeat their seeds' own runs (R22) and the arbiter no longer stops behind a held line (R23), so the power and drop checks, which run the workload at 0.9615 ns on the final netlists, pass at every level. The lock check was not applicable in this build, as in R23.

The project's own checks of the revision, on the ECO round's final netlists, in the same build (``make -j 3 signoff`` ends with exit status 0):

.. list-table::
   :header-rows: 1

   * - own check
     - R24
   * - ECO constraints
     - pass: 6 files
   * - ECO qualification
     - pass at every level (above)
   * - flat timing, func and shift, SS and FF, at 0.9615 ns
     - pass: setup +4.8 ps at SS, hold +10.3 ps at FF, core-clock skew 79.6 ps at SS and 54.5 ps at FF
   * - SLVT share
     - pass: 2.34% over the hierarchy
   * - idle power
     - pass: 3.906 mW against 33.256 mW, 11.75%
   * - scan shift
     - pass: 25 chains through the top and 4 in each partition

