R44: release 1.6's layouts
==========================

``make r16`` at commit b0fe336 laid out release 1.6's directory from the RTL of record (R43) by the steps of release 1.5 (R41), and rewired release 1.3's top against it. The figures below are the flow's own, in its extraction; the sign-off command's are in R45. A build of a clean checkout of commit d6de3fa wrote the same figures, and 65 of its release 1.6 files were compared with the working build's by checksum and were equal. The working build was lost with its machine; the sign-off of R45 is of another clean checkout's build, from which ``scripts/layout_picture.py`` drew the directory's picture equal byte for byte to the ``doc/images/ciu_directory.png`` then committed, drawn from the working build. R46 replaced the pictures.

The directory
-------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis
     - 31,091 cells, 6,866.8 um2, 8,358 registers
   * - placement
     - 54.9% of the core, within the plan's 3 points above its 52%
   * - global route
     - no overflow, setup +4.8 ps at SS
   * - clock tree
     - 306 clock gates; latency 255 ps and skew 132.7 ps within the directory, as the flow's clock report gives them
   * - detailed route
     - 0 violations
   * - 1.04 GHz timing ECO, one round at 0.9615 ns
     - 31 cells swapped to a faster threshold, none added or moved; setup +5.0 ps at SS, hold +8.4 ps at FF; ``make own_r16_eco_qualify`` PASS against its own baseline (36,238 cells)
   * - spares, each revision
     - 558 spares and 86 tie cells in 43 clusters from ``eco/spares/r16/ciu_directory.csv`` (``make r16_spare_map``), none used

The pins, their order and the outline are copied from release 1.1's routed directory, as in release 1.5.

The top
-------

The top keeps release 1.3's cells and placement. Its 1,524 nets that reach within 2 um of the directory's edge were routed again against the new abstract (``eco/partition_wires.tcl``):

.. list-table::
   :header-rows: 1

   * - revision
     - before the rewiring
     - after the rewiring
     - after the round
   * - 1.00 GHz
     -
     - setup +8.6 ps at SS, hold +4.2 ps at FF
     - no round
   * - 1.04 GHz
     - setup -12.4 ps at SS with release 1.5's wires and the new directory's views
     - -15.4 ps at SS (TNS -25.4 ps), hold +4.4 ps at FF
     - +5.7 ps at SS, hold +4.4 ps at FF: 3 cells swapped to a faster threshold (``eco__30030_``, ``eco__30032_``, ``remap12340``), no wire moved

The lanes are release 1.3's files, linked.

A fault in the run
------------------

A picture of the new directory was first asked for with ``BUILD_DIR`` naming its release folder. The picture rule then ran the flow's generic stages in that folder, which wrote its scan chain file again; the DEF, netlists, parasitics, GDS and views were unchanged. The folder was set aside, made again by ``make r16``, and a sign-off run and a bench run that had started on it were stopped. The pictures are drawn by naming the layout with ``PICTURE_DEF`` and ``SPARES_PICTURE_DEF``, or by ``scripts/layout_picture.py`` with the options of the picture rules.

Not run: a second placement seed, and any other floorplan, since the first layout met every bar.
