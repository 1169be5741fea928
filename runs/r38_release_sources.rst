R38: release sources as frozen copies, and releases 1.1 to 1.3 rebuilt byte for byte
====================================================================================

Until release 1.3, ``rtl/`` and ``tb/`` held release 1.2's sources and ``make`` built release 1.1's top from a copy with release 1.2's patch reversed. Release 1.4 changes the directory's RTL, so a second patch would have had to be reversed on top of the first, and the partitions' design files, which listed ``rtl/`` directly, would have rebuilt their frozen layouts from the new RTL. Every earlier release's sources now stand as a frozen copy with the checksums of its files: ``releases/1.1`` (the frozen layouts and release 1.1's top) and ``releases/1.2`` (release 1.2's functional ECO and release 1.3, which changed no RTL). Each design file lists its release's copy, and ``rtl/`` and ``tb/`` hold release 1.4. ``make release_sources`` checks both copies against their ``SHA256SUMS`` (42 files each), and ``make signoff`` and CI run it. The plan (Release sources) says how a later release adds its own copy.

``releases/1.1`` was made by reversing ``eco/functional/arbiter_queue.patch`` on release 1.2's sources, and equals the copy that ``make frozen_source`` made at commit 7b4306d file for file. ``releases/1.2`` is ``rtl/`` and ``tb/`` at that commit.

Rebuild
-------

Commit 7b4306d, release 1.3's last, was built again in a clean clone with ``make -j 2 signoff_eco_build THREADS=8``, and the working build of release 1.4 with the same thread count from the frozen copies. Of every database, DEF, netlist, parasitics file, GDS, timing view, abstract, chain file and synthesized netlist of release 1.1's levels, release 1.2's functional ECO and timing ECO rounds, and release 1.3's spared levels of both revisions, 186 files are in both builds, and all 186 are equal byte for byte. The first 16 hex digits of the DEFs' SHA-256:

.. list-table::
   :header-rows: 1

   * - layout
     - commit 7b4306d
     - release 1.4's working build
   * - release 1.1, ``ciu_lane``, ``ciu_directory``, ``jawfish_ciu``
     - bfdc0e4a2e839dd2, 06a4ca51959c188a, dd2b64f56db161ba
     - equal
   * - release 1.2, the functional ECO's top
     - 44166eb9b756ed4b
     - equal
   * - release 1.2, the 1.04 GHz rounds' lane, directory and top
     - 2502388668b5be8d, 2f0e0a649d9e50a9, c8e9f114ee57cca4
     - equal
   * - release 1.3, 1.00 GHz, lane, directory and top
     - fd3b305862b79143, 5dde53f59ea8bd20, 8b4a257fa845885d
     - equal
   * - release 1.3, 1.04 GHz, lane, directory and top
     - 48150791e329d83d, 1d8b4d6f25c8538a, 8c46820f27d503c6
     - equal

A first rebuild of commit 7b4306d at four threads stopped at the functional ECO's patch step: the equivalence checker and the patch script's simulation disagreed on the changed points (``head_ready`` and ``head_held`` of several arbiter queues were found by the simulation and not named by the checker). At eight threads, as every recorded build ran, the step passed. The patch step's result depends on the thread count, so builds of the functional ECO must keep ``THREADS=8``. This was not traced further.

A parallel build also raced once in the timing ECO's second round: the lane's views were linked from round 1 while round 1 still wrote them, and round 2 lacked its slow Liberty file. The rule now waits for the start's views.
