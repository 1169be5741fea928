R45: the sign-off of a clean checkout of release 1.6's first layout
==================================================================

``make -j 3 signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of commit d6de3fa, with ``build/`` empty, on a new machine. The build of every level of both revisions took about 30 minutes, and its release 1.6 layouts are those of R44. The sign-off runs wrote the record in the clone.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
   * - ``ciu_lane_r16``
     - SIGNOFF PASS
     - +22.4 ps
     - +9.2 ps
   * - ``ciu_lane_r16_1g04``
     - SIGNOFF PASS
     - +12.6 ps
     - +9.4 ps
   * - ``ciu_directory_r16``
     - SIGNOFF PASS
     - +24.7 ps
     - +6.2 ps
   * - ``ciu_directory_r16_1g04``
     - stopped after 24 checks had passed
     -
     -
   * - ``jawfish_ciu_r16``
     - FAIL (electrical), stopped after 21 other checks had passed
     -
     -
   * - ``jawfish_ciu_r16_1g04``
     - not started
     -
     -

The top's electrical check failed on the slew of three directory outputs and of the buffers that they drive in the top:

::

   FAIL  electrical   11 of 13 items passed, 304 s
           fail slew/func/SS: 7 pins over; worst max_length11336/A 0.3439 ns (at most 0.32), u_directory/cmd_data[39] 0.3389 ns (at most 0.32)

The pins over 0.32 ns were ``max_length11336/A`` (0.344 ns), ``u_directory/cmd_data[39]`` (0.339 ns), ``max_length11374/A``, ``u_directory/cmd_data[72]``, ``max_length11352/A``, ``u_directory/cmd_data[52]`` and ``max_length11351/A`` (0.321 ns). Each of those directory ports is driven by an ``HB1xp67`` of the regular threshold, which the directory's flow left on 46 of its 344 output ports, since it sizes them for the partition budget's load of 4 fF. The top's wire from such a port to its first buffer is the hold buffer's whole load. Release 1.5's top passed this check with release 1.5's directory, whose port drivers were not compared. The directory's own sign-off cannot see this, because it times its ports with the budget's load.

The make was stopped once the cause was known, to give the machine to the fixed layouts (R46). The lanes' runs, which the fix does not touch, serve release 1.6's record. ``.ci/run`` on a clean clone of commit d7a1f9d, with an empty ``HOME``, passed its 21 steps in 7,002 s at low priority beside this run.

The mutation runs of this record left these mutants alive:

* lanes: 8 (a hazard entry's clock gate inverted), and in the control class 94, 102, 107 and 108, as in release 1.5 (29 of 30 and 16 of 20)
* directory: 2 (a term of bank 0's ``busy`` tied to 1) and 13 (bank 0's pending register read cleared whatever took the slot), and in the control class 99 (bank 3's register read taking the slot beside a drain) and 109 (the victim unit's ``flight_ways`` never loaded), 28 of 30 and 18 of 20 against bars of 26 and 14

Mutants 13 and 99 are in banks 0 and 3, while the drain cases ran on bank 1 alone (R46).
