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
     - cells
     - cell area (um2)
   * - R01
     - lane
     - synthesis
     - +6 (estimate)
     -
     -
     -
     -
     - 30,663 synthesized
     - 4,300
   * - R01
     - top
     - synthesis
     - +2 (estimate)
     -
     -
     -
     -
     - 23,039 synthesized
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
     -
   * - R03
     - lane
     - route
     - +23.9
     - 0
     - +10.1
     - 1 at placement
     - 0
     - 34,678
     -
   * - R03
     - top
     - route
     - +32.9
     - 0
     - +4.2
     - 31 at placement
     - 0
     - 45,726
     -

   * - R04
     - lane
     - whole sign-off on R03
     - +33.1
     - 0
     - +5.7
     -
     - 0
     -
     -

   * - R05
     - top
     - route
     - +47.5
     - 0
     - -4.2
     -
     - 0
     -
     -
   * - R05
     - lane
     - route
     - +17.3
     - 0
     - +8.6
     -
     - 0
     -
     -

   * - R06
     - top
     - whole sign-off on R05
     - +49.2
     - 0
     - -3.0
     -
     - 0
     -
     -

   * - R08
     - top
     - ECO on the finished top; sign-off slack, clocks, electrical
     - +41.0
     - 0
     - +12.7
     -
     - 0
     - 23,039 synthesized, 39,161 placed
     -

   * - R09
     - lane
     - whole sign-off
     - +36.8
     - 0
     - +1.2
     -
     - 0
     - 30,846 synthesized, 33,292 placed
     -

   * - R10
     - top
     - whole sign-off on R09
     - +30.2
     - 0
     - +13.9
     -
     - 0
     - 23,321 synthesized, 40,639 placed; 269,887 in the whole block
     -
   * - R11
     - lane
     - whole sign-off, clean checkout of 37caac8, PASS
     - +15.5
     - 0
     - +10.0
     - 0
     - 0
     - 30,825 synthesized, 33,616 placed
     - 4,943
   * - R11
     - top
     - whole sign-off, clean checkout of 37caac8, PASS
     - +27.1
     - 0
     - +10.9
     - 22 edges after global routing
     - 0
     - 23,926 synthesized, 43,982 placed; 270,526 in the whole block
     - 5,466 (cells, without macros)
   * - R12
     - lane
     - whole sign-off, clean checkout of 07589b8, PASS
     - +15.5
     - 0
     - +10.0
     - 0
     - 0
     - 30,846 synthesized, 33,616 placed
     - 4,943
   * - R12
     - top
     - whole sign-off, clean checkout of 07589b8, PASS
     - +54.9
     - 0
     - +9.4
     - 20 edges after global routing
     - 0
     - 23,960 synthesized, 41,909 placed; 310,837 in the whole block
     - 5,336 (cells, without macros)
   * - R13
     - lane
     - whole sign-off, clean checkout of 1b53ffc, PASS
     - +15.5
     - 0
     - +10.0
     - 0
     - 0
     - 30,846 synthesized, 33,616 placed
     - 4,943
   * - R13
     - top
     - whole sign-off, clean checkout of 1b53ffc, PASS
     - +26.1
     - 0
     - +11.0
     - 24 edges after global routing
     - 0
     - 23,960 synthesized, 38,555 placed; 307,483 in the whole block
     - 5,031 (cells, without macros)
   * - R14
     - top, tap-set write ECO
     - ECO stage on the R13 top and whole sign-off, PASS
     - +26.1
     - 0
     - +11.0
     - incremental, no congestion markers
     - 0
     - 23,845 synthesized; 33 added and 20 removed, 38,568 placed
     - 5,032 (cells, without macros)
   * - R15
     - lane
     - release 1.1, whole sign-off from a clean checkout of 5cc9de5, PASS
     - +15.5
     - 0
     - +10.0
     - 0
     - 0
     - 30,846 synthesized, 33,616 placed
     - 4,943
   * - R15
     - top
     - release 1.1, whole sign-off from a clean checkout of 5cc9de5, PASS
     - +26.1
     - 0
     - +11.0
     - 24 edges after global routing
     - 0
     - 23,960 synthesized, 38,555 placed
     - 5,031 (cells, without macros)
   * - R15
     - top, tap-set write ECO
     - release 1.1, ECO stage and whole sign-off from the same checkout, PASS
     - +26.1
     - 0
     - +11.0
     - incremental, no congestion markers
     - 0
     - 23,845 synthesized; 33 added and 20 removed, 38,568 placed
     - 5,032 (cells, without macros)
   * - R16
     - top, new base
     - whole sign-off with ``--record`` on 33534ff, PASS; lane unchanged, PASS
     - +37.8
     - 0
     - +2.2
     - 88 edges after global routing, all with free tracks
     - 0
     - 23,845 synthesized, 29,306 placed and 423 spares
     - 4,332 (cells and spares, without macros)
   * - R17
     - top, register port mend
     - whole sign-off with ``--record`` from a clean checkout of 7757162,
       PASS; lane rebuilt unchanged, PASS
     - +58.3
     - 0
     - +1.6
     - 65 edges after global routing, all with free tracks
     - 0
     - 23,286 synthesized, 28,943 placed and 423 spares
     - 4,308 (cells and spares, without macros)


RTL freeze
==========

The RTL is frozen at commit ``50baccf``. The last changes before it came
from failing runs: the held strobes of run R07 (bench runs ``stop`` and
``dropout``) and the assertions that fired from the random start of the
lane's netlist simulation (18 of 18 runs). From here an RTL change needs a
reason from a report, a review finding or a failing test, and its record
names it.

One change follows the freeze. The clock generator now loads the phase
counter with 0 in the first ``clk_core`` cycle after a joint reset ends,
where it loaded 3 as the joint reset began. The old load was missed when
both of its detecting registers powered up at one, which the design review
lists as a weakness, and the netlist runs of ``test=limits`` fail from such
starts at both levels (``signoff/pending``). Both levels must run again on
the change, and the record of that run names it.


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
- ``r11_closure.rst``: closure by class (phase counter load, resets between
  clocks, ``scan_en`` and hold in shift, generator placement, IR drop) and
  the whole runs of both levels from a clean checkout.
- ``r12_estimate.rst``: the top's parasitic estimate against extraction, by
  layer, and the hold margin it supports.
- ``r12_closure.rst``: input hold across the levels, the hand-off check, and
  the whole and release runs of both levels from a clean checkout
  (release 1.0).
- ``r13_layer_rc.rst``: the top's parasitic estimate corrected layer by
  layer, and the whole runs of both levels from a clean checkout.
- ``r14_tapset_eco.rst``: the tap-set write ECO, its failing test on the
  released RTL, the layout stage and the ECO's whole sign-off.
- ``r15_release_1_1.rst``: release 1.1, the whole and release runs of the
  lane, the top and the ECO from a clean checkout.
- ``r16_new_base.rst``: the new base with the tap-set write fix in its RTL,
  the trace of every cell that the top's flow adds, the fix of each class,
  the spare cells, and the whole sign-off of the new base.
- ``r17_register_port.rst``: the read held behind writes and the datapath
  reset seen between edges, their tests, the top laid out again, and the
  whole sign-off and CI of the mended RTL.
