====
Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and the specified uncertainty; placed
figures use ideal clocks, routed figures propagated clocks on the flow's own
parasitic estimate. Every SRAM figure rests on the kit's typical-only views
and is an estimate. Records of the runs follow the table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow (gcells)
     - router DRC
     - area (um2)
   * - R01
     - lane
     - synthesis
     - +6 (estimate)
     -
     -
     -
     -
     - 4,300 cells
   * - R01
     - top
     - synthesis
     - +2 (estimate)
     -
     -
     -
     -
     - 48,852 with macros
   * - R02
     - top
     - placement, band gap 10 um
     -
     -
     -
     - 829
     -
     -
   * - R03
     - lane
     - route
     - +23.9
     - 0
     - +10.1
     - 1 at placement
     - 0
     - 4,941 cells
   * - R03
     - top
     - route
     - +32.9
     - 0
     - +4.2
     - 31 at placement
     - 0
     - 5,304 cells, 60,292 macros

   * - R04
     - lane
     - whole sign-off on R03
     - +33.1
     - 0
     - +5.7
     -
     - 0
     - 4,903 cells

   * - R05
     - top
     - route
     - +47.5
     - 0
     - -4.2
     -
     - 0
     - 45,452 cells
   * - R05
     - lane
     - route
     - +17.3
     - 0
     - +8.6
     -
     - 0
     - 34,589 cells

   * - R06
     - top
     - whole sign-off on R05
     - +49.2
     - 0
     - -3.0
     -
     - 0
     - 39,161 placed cells

   * - R08
     - top
     - ECO on the finished top; sign-off slack, clocks, electrical
     - +41.0
     - 0
     - +12.7
     -
     - 0
     -

   * - R09
     - lane
     - whole sign-off
     - +36.8
     - 0
     - +1.2
     -
     - 0
     - 33,292 placed cells

   * - R10
     - top
     - whole sign-off on R09
     - +30.2
     - 0
     - +13.9
     -
     - 0
     - 40,639 placed cells


RTL freeze
==========

The RTL is frozen at commit ``50baccf``. The last changes before it came
from failing runs: the held strobes of run R07 (bench runs ``stop`` and
``dropout``) and the assertions that fired from the random start of the
lane's netlist simulation (18 of 18 runs). From here an RTL change needs a
reason from a report, a review finding or a failing test, and its record
names it.


Records
=======

- ``r01_first_synthesis.rst``: cell counts and the choice of ``BUTTERFLIES``.
- ``r02_band_gap.rst``: the gap under the band, from 10 to 20 um.
- ``r03_first_route.rst``: the first routed pass of both levels.
- ``r04_lane_signoff.rst``: the first whole sign-off of the lane.
- ``r05_gate_window_and_chain_ends.rst``: the dropped multicycle and the
  scan chain ends in ``func``.
- ``r06_top_signoff.rst``: the first whole sign-off of the top.
- ``r07_held_strobes.rst``: held errors and loads lost at every restart.
- ``r08_top_closure.rst``: the top's port buffers, SRAM clock pins, hold
  margin and ECO stage, and the placement check's fault.
- ``r09_clock_balance_and_lane_signoff.rst``: the lane views' missing wires,
  the clock balance across the levels, and the lane's whole run.
- ``r10_top_signoff.rst``: the top's second whole run.
