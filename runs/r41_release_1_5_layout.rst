R41: release 1.5's directory laid out again
==========================================

Release 1.5's RTL (R40) adds 512 flops and about 2,200 cells to the directory (32,495 cells after synthesis, against 30,288 in release 1.4), so the directory is implemented again from the RTL of record rather than mended on its spares. The flow and its settings are release 1.1's. The floorplan takes its pins from ``PIN_PLACEMENT``: ``scripts/pin_placement.py`` writes a ``place_pin`` command for each of the 742 signal pins of release 1.1's routed directory, and the floorplan gives every pin its placement status as it was (the clock pin fixed, the others placed). A first layout left the clock pin placed where release 1.1 has it fixed, which the DEF comparison showed, and the status is now copied. The new layout's PINS section equals release 1.4's line for line, so the top's wiring, which is release 1.3's, meets it.

The directory (``make r15``, THREADS=8, at commit 7738368; flow's own extraction)
--------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - setup at SS
     - hold at FF
     - cells
     - notes
   * - base, 1.00 GHz
     - +1.5 ps
     - +12.0 ps
     - 32,495 after synthesis; 555 hold buffers
     - utilization 54.8% with its hold buffers (the plan's 52% within 3 points); global route 16 tracks over on 16 gcell edges, detailed route without violation
   * - timing ECO round 1 at 0.9615 ns
     - -37.0 ps at the start, +4.9 ps after
     - +12.0 ps
     - 77 resized, none added or moved
     - no net routed again
   * - spares, 1.00 GHz
     - +1.5 ps
     - +12.0 ps
     - 558 spares and 86 tie cells in 43 clusters, 1.46% of 38,221 placed cells
     - tie nets routed with every other wire held (3 violations there), none in the final layout
   * - spares, 1.04 GHz
     - +4.8 ps
     - +12.0 ps
     - the same spares at the same sites
     - as above

The first layout of this release, before the drain order's fix (R40), gave +24.7 ps and +9.7 ps at 1.00 GHz and +5.1 ps after its round (2 cells added, 31 resized), and its sign-off of the directory passed at 1.00 GHz; that run is superseded.

Scan chains are stitched by location as in release 1.1: 2,023 and 2,024 flops, 50 spare flops on no chain. The spare map (``eco/spares/r15/ciu_directory.csv``) is made by ``make r15_spare_map`` from both revisions' layouts with the plan of release 1.3, and no change uses a spare.

The top
-------

The first sign-off of the top with release 1.3's layout unchanged and the new directory's views and GDS failed LVS and routing, all at the directory's north edge::

   FAIL  lvs          5 of 7 items passed, 602 s
           fail shorts: 38 shorts: _07869_ to _08222_ to _08232_ to _08284_, _08537_ to cmd1_data[118] to net11873 to net4062, ...
           fail opens: 55 of 30352 nets open: _08365_ (u_directory/cmd_data[152] on M5 at 278.796 194.898 um does not reach _23522_/A), ...
   FAIL  routing      2 of 24 items passed, 640 s
           fail rules/Lef58EolKeepOut/M4: 58 in .../routing/violations.txt: _08297_ and inst:u_directory at 291.809 194.841 um, ...

The top reaches a partition's pins on M2 to M6 within 2 um of its edge, and there its wires had been drawn around release 1.1's directory wires, which the abstract carries as obstructions. The new directory's wires in that band lie elsewhere. ``scripts/partition_nets.py`` lists the top's signal nets with wires or vias on M1 to M6 inside the directory's outline, 1,524 of 30,350 (22 clock nets left out), and ``eco/partition_wires.tcl`` reads release 1.3's top from its DEF with the new abstracts, removes those nets' wires and routes them again incrementally. Cells, placement, fill and the clock wires are kept.

.. list-table::
   :header-rows: 1

   * - top, flow's extraction
     - setup at SS
     - hold at FF
     - router violations
   * - 1.00 GHz, release 1.3's wires with the new directory
     - +8.0 ps
     - +4.4 ps
     - (shorts and opens at sign-off)
   * - 1.00 GHz, rewired
     - +9.9 ps
     - +4.2 ps
     - 0
   * - 1.04 GHz, release 1.3's wires with the new directory
     - +5.8 ps
     - +4.4 ps
     - (as above)
   * - 1.04 GHz, rewired
     - -0.9 ps (TNS -1.5 ps)
     - +4.4 ps
     - 0
   * - 1.04 GHz, rewired, then a round of threshold swaps
     - +7.5 ps
     - +4.4 ps
     - 0, every wire kept

The 1.04 GHz miss ran from the new directory's ``cmd_data[14]``, 413 ps after its clock pin in the new view, through the arbiter's head-held logic into ``u_arbiter.g_queue[0].u_queue.head_held``, and flat timing of the hierarchy read -0.6 ps there (``make own_eco_flat_timing`` FAIL). ``eco/round2_jawfish_ciu.tcl``, run on the rewired top as a round of this release, swapped 5 cells to a faster threshold, and flat timing then read +4.8 ps setup at SS and +4.4 ps hold at FF with 80.3 ps of skew (PASS). The 1.04 GHz rewiring ran twice and gave the same figures both times. The first sign-off of the 1.04 GHz top after the round failed its grid check (156,586 supply pins of fill on no net), because a layout read from DEF carries no rules for the supply pins, so the fill that the round put back was never joined; ``partition_wires.tcl`` now adds the rules after reading the DEF, and the rewired layout and the round were made again. The netlist written from the rewired 1.00 GHz top holds release 1.3's lines in another order (a sorted comparison shows none differing).
