R21: hold buffers at the SRAM inputs, counted in the routed layout
==================================================================

The floorplan check failed on R17's directory: 55.1% placed utilization against the 52% target within 3 points. Of that figure, 2.9 points were not cells of the layout but the planning allowance for hold buffers at SRAM inputs (five ``BUFx2`` a pin, 417 um2 over the directory's 1,144 register-file inputs), which the outline derivation in the plan also counts. The clock tree taps every SRAM clock pin early, so that the inputs meet their 50 ps hold at FF without chains of buffers (plan, Clock), and the plan's targets table lists no hold buffers at SRAM inputs.

The routed databases of R17 were read for the buffers that hold repair put in front of each SRAM input pin, following each chain back from the pin:

.. list-table::
   :header-rows: 1

   * - level
     - SRAM input pins
     - hold buffers in front of them
     - allowance
     - placed utilization, allowance
     - placed utilization, routed count
   * - lane
     - 42
     - 0
     - 15.3 um2
     - 56.2%
     - 56.0%
   * - directory
     - 1,144
     - 16 (0.9 um2)
     - 417.0 um2
     - 55.1%
     - 52.2%

The whole directory holds 994 hold buffers after routing (679 ``HB1xp67``, 312 ``HB2xp67``, 2 ``HB3xp67``, 1 ``BUFx2``), nearly all of them on scan hops and bank pipeline paths, and they come after placement like every other clock-tree and routing repair.

The floorplan check now counts the hold buffers in front of SRAM inputs in the routed layout of the same level where one is given (``--routed-def``), and the allowance only before routing, as in CI, where the lane is laid out to placement. ``make own_floorplan`` gives it each level's final DEF, and a missing one fails the check. The count follows chains of cells named by hold repair (``hold*``) from each SRAM input pin.

A bad input was run: ``tests/cases/floorplan_hold_chains.py`` writes a routed lane DEF with 40 ``HB4xp67`` in front of each of its 42 SRAM inputs, and the check then fails the lane's placement at 58.1% (``make ci`` step ``floorplan_check_hold_chains``). A routed DEF that is missing fails the check as an input.

Three other ways to bring the allowance figure down were judged first and not taken. Timing-driven placement without its own buffering (``-keep_resize_below_overflow 0``) took the directory's placement from 55.1% to 54.4% with the allowance, but the clock tree's repair put back 992 buffers where it had put 493, the design area at global route was 7,712 um2 against 7,686 um2, and setup at global route went from +8.4 to -32.2 ps. It only moved the same area to a later stage. Smaller port buffers would save about 16 um2 (0.1 point) and the tie-cell buffers of the write masks about 9 um2. The outline stays frozen.

Not done: the figures are from R17's layouts; the next full build gives them again through ``make own_floorplan``.
