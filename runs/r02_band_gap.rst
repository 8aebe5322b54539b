=====================================
R02: the gap between lanes and band
=====================================

The first top placement used the plan's 10 um between the lane row and the
band. Global routing estimated 829 gcells over capacity, all horizontal and
all between y = 140 and 180 um, just under the band. Above the lanes only M7
is free for the top, and M7 runs upright, so every top signal that runs along
the row (the lanes' north pins to their accumulators, combiners and state
recovery, and the register port's fan-out from the west end) must cross in
that gap.

We raised ``BAND_GAP`` to 20 um. Global routing then showed 35 gcells over
capacity, and the final route had no router violations. The gap is not a
channel between partitions, so the 12 um limit on those channels does not
apply to it, and the lane channels stay at 10.1 um.

.. list-table::
   :header-rows: 1

   * - band gap (um)
     - overflow after placement (gcells)
     - die (um)
   * - 10
     - 829
     - 470.3 x 216.5
   * - 20
     - 35
     - 470.3 x 226.5

A second fix came from the same runs: M8 power straps 0.4 um apart gave 28
spacing violations between VDD and VSS, and 1.0 um gave none.
