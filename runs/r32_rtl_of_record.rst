R32: The RTL of record, and release 1.1 and 1.2 rebuilt from it
===============================================================

Release 1.2 kept its RTL and testbench change as ``eco/functional/arbiter_queue.patch``, applied by ``make`` to a copy, while ``rtl/`` and ``tb/`` stayed release 1.1's. From commit 6052062 on, ``rtl/`` and ``tb/`` hold release 1.2's RTL and testbench, the RTL of record, and ``designs/jawfish_ciu_eco.json`` lists them. ``make frozen_source`` applies the same patch in reverse to a copy of ``rtl/`` and ``tb/`` in ``build/frozen/source``, which ``designs/jawfish_ciu.json`` lists, and release 1.1's top is built from that copy. The partitions' designs list ``rtl/`` as before, and their synthesis reads only files that the change does not touch, so their layouts do not change. Their benches, which list the top's RTL and the testbench, now run in release 1.2's top and testbench, and so do the idle-power check (``scripts/own_idle_power.py``), the slow-draw case and the four-state reset's default (commit e88f015).

Both synthesized tops were first compared in a scratch build: release 1.1's top from the reversed copy and release 1.2's from ``rtl/`` gave netlists and constraints equal byte for byte to those of release 1.2's build (R29). ``make eco`` then ran again in the working build, a copy of R29's, and gave 1,004 databases, netlists, parasitics, GDS, views and LEFs equal byte for byte to R29's. The functional ECO and the timing rounds ran in full there, but release 1.1's layouts did not, because their inputs' content had not changed.

The clean build of commit ff66344 (R33, R34) rebuilt everything from an empty folder: release 1.1's top from the reversed copy, both partitions, the functional ECO and the timing rounds. Of the 283 files of those layouts in R29's build (every stage's database, the final DEF, netlists, parasitics and GDS, the synthesis stages, the timing views and LEFs of every level, the functional ECO's folders and both rounds), 279 came out equal byte for byte. The other four are the top's 1.04 GHz views of release 1.2 (``build/jawfish_ciu/eco/views``), which only release 1.2's hand-off made and release 1.3's no longer asks for, so they were not built.

.. list-table::
   :header-rows: 1

   * - files
     - equal to R29's
   * - release 1.1's lane, directory and top (stages, final files, views)
     - 62 of 62, and 58 synthesis stages
   * - release 1.2's functional ECO (``build/eco/functional``)
     - 86 of 86
   * - the timing rounds and the partitions' 1.04 GHz layouts
     - 73 of 73
   * - the top's 1.04 GHz views of release 1.2
     - not built (4)

A round of the timing ECO linked its level's files from the round before with ``cp -l``, which fails where they already exist, so a rebuild over an existing build stopped at the first round of the lane. It now links with ``cp -lf`` (commit 3471e76). A clean build never met this.
