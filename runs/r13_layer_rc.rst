==========================================================
R13: the top's parasitic estimate corrected layer by layer
==========================================================

``r12_estimate.rst`` measured the flow's estimate against the sign-off's
extraction on the routed top, layer by layer, and proposed corrected layer
values. They were not applied in R12, because the stage scripts source the
platform's value file directly and ignore ``SET_RC_TCL``. The flow has a
variable that every stage does read: its load step sources
``LAYER_PARASITICS_FILE`` in place of the platform's file. R13 uses it at
the top, rebuilds the top from its floorplan and runs the whole sign-off
again from a clean checkout. The lane's settings did not change, and its
databases came out byte for byte as in R12.

Change
======

``flow/skew_tracker/layer_rc.tcl`` sources the platform's values and then
sets our own on five layers. ``config.mk`` names it as
``LAYER_PARASITICS_FILE``, so every stage of the top reads it, and the ECO
sources the same file.

.. list-table::
   :header-rows: 1

   * - layer
     - resistance (ohm/um), platform / ours
     - capacitance (fF/um), platform / ours
     - source of our value
   * - M2
     - 46.23 / 29.71
     - 0.185 / 0.159
     - rules' resistance at least width, capacitance fitted on routed wires
   * - M3
     - 36.33 / 31.29
     - 0.154 / 0.099
     - as M2
   * - M4
     - 20.31 / 18.04
     - 0.189 / 0.163
     - as M2
   * - M5
     - 19.30 / unchanged
     - 0.172 / 0.126
     - capacitance fitted on routed wires
   * - M7
     - 12.53 / unchanged
     - 0.147 / 0.136
     - as M5

M1, M6 and the vias keep the platform's values. The fits come from the
routed R11 top (``r12_estimate.rst``).

Before routing the clock trees are priced on M5 alone (``set_wire_rc
-clock -layer M5``), which copies the layer's values at that moment. The
placement estimate already put the trees 9 to 11 ps ahead of extraction,
and a lighter M5 would have put them further ahead. The file therefore sets
the clock price before it changes M5, and ``flow/common/cts_pre.tcl``
leaves it alone at a level that has its own file. The lane has none, and
its clock tree stage came out byte for byte as before.

The floorplan came out the same as R12's (the DEF is identical). Placement
did not: repair during placement left 272 more cells, so that stage reads
the layer values too.

The estimate against extraction
===============================

``scripts/estimate_vs_extraction.tcl`` now takes a list of value files,
later files overriding earlier ones, and stops on a layer left without a
resistance or a capacitance (seen on a file that set only M9's
resistance). We ran it at FF in ``func`` on both routed tops, each against
its own sign-off extraction, with the platform's values and with ours. The
figures are the estimate less the extraction over the 200 worst endpoints
under extraction, in ps. A positive slack difference is hold that the
estimate promised and the routed top does not have.

.. list-table::
   :header-rows: 1

   * - top, values
     - global route: slack 95th, greatest
     - global route: launch clock, mean
     - placement: slack 95th, greatest
   * - R12 top, platform
     - 2.2, 4.2
     - 30.1
     - 5.4, 7.1
   * - R12 top, ours
     - 1.4, 3.1
     - 15.4
     - 7.0, 8.8
   * - R13 top, platform
     - 2.2, 9.5
     - 30.3
     - 3.3, 4.9
   * - R13 top, ours
     - 1.5, 6.0
     - 11.7
     - 3.2, 4.5

On the R13 top the corrected values read every layer within 4% of the
extraction (M2 0.976, M3 0.964, M4 1.019, M5 0.977, M6 1.025, M7 1.026,
extracted over estimated capacitance), against 0.62 to 0.88 with the
platform's. The global route estimate's clock arrivals are now 12 to 14 ps
late on average, where they were 30 to 34 ps. In ``shift`` the figures of
the worst extracted sample are the same, since both modes' worst hold
endpoints are the same scan inputs.

The placement figures moved with our values as well, although the clock
price stays the platform's. The study routes the layout globally before it
makes the placement estimate, and we did not trace which values the tool
reads there.

The global route estimate is still optimistic by 6.0 ps at worst. We kept
``HOLD_SLACK_MARGIN`` at 10 ps, which covers it, and did not try a smaller
margin in this run.

Results
=======

R12 is the clean build of ``07589b8`` and R13 the clean build of
``1b53ffc``. Sign-off figures are the top's own run. Power is the gate-level
workload at the typical corner (``make idle-power``), standard cells only.

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - R13
   * - hold buffers: after the clock tree, after global routing, ECO
     - 1,737 + 5,565 + 116 = 7,418
     - 1,658 + 3,122 + 103 = 4,883
   * - buffers from repair_design after global routing
     - 4,772
     - 4,037
   * - top cells, finished (without taps and fill)
     - 41,909
     - 38,555
   * - top cell area without macros and taps
     - 5,336 um2
     - 5,031 um2
   * - overflow after global routing
     - 20 edges
     - 24 edges
   * - ECO, setup at SS before / after
     - +37.2 / +49.1 ps
     - +18.4 / +23.6 ps
   * - ECO, hold at FF before / after
     - +9.2 / +11.7 ps
     - +9.8 / +11.5 ps
   * - top sign-off, setup at SS
     - +54.9 ps
     - +26.1 ps
   * - top sign-off, hold at FF (``func``, ``shift``)
     - +9.4, +11.7 ps
     - +11.0, +11.0 ps
   * - flat timing, setup at SS (``func``)
     - +34.4 ps
     - +4.8 ps
   * - flat timing, hold at FF (both modes)
     - +10.2 ps
     - +10.2 ps
   * - full-load and idle power
     - 108.77 and 12.56 mW (11.55%)
     - 108.92 and 12.71 mW (11.67%)
   * - block power in the workload window (sign-off)
     - 183.9 mW
     - 183.8 mW
   * - top IR drop (VDD, VSS)
     - 0.78%, 0.70%
     - 0.78%, 0.67%
   * - worst cross-clock register pair (SS)
     - 50.9 ps
     - 43.7 ps
   * - skew of the top's own ``clk_half`` registers (SS)
     - 19.2 ps
     - 39.6 ps

Hold buffers fell by a third and the top's cells by 8%. Power did not
follow: full-load standard-cell power rose by 0.15 mW and idle power by
0.15 mW. We did not trace where.

Setup came out 25 ps lower after the ECO. The worst flat setup path is now
``divider_phase[1]``, an output of the clock generator that leaves by the
north edge, at +4.8 ps:

.. code-block:: text

   setup    clk_core                      4.8         divider_phase[1]
   setup    clk_half                     34.4         u_lane2/u_transform.units[1].u_butterfly.products[30]$_DFF_P_/D

In the top's own timing the same path meets by 56.5 ps (80.1 ps in R12),
because there the port reference is a top register with the launch
register's whole clock path in common. From the inverter after
``u_clkgen.phase[1]`` to the pin the path now takes 185.2 ps through four
buffers, against 149.6 ps through three in R12 (SS, the top's own
extraction). We did not trace why repair built this chain. The path passes
at both levels and in flat timing, but its margin is thin and is listed in
the design review.

Sign-off
========

``make -k -j3 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
``1b53ffc`` with an empty build folder passed every step:

.. code-block:: text

   SIGNOFF PASS skew_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS skew_tracker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   handoff: 0
   pin-table: 0
   clock-report: 0
   flat-timing: 0
   placement-legal: 0
   feed-points: 0
   checks-function: 0
   idle-power: 0
   loop-latency: 0
   skew_lane: 0
   skew_tracker: 0
   handoff-check: 0

The top's finished database was the same, byte for byte, as the one built
in the working tree before the run. The lane's figures, coverage and
mutant results are R12's, since neither the lane nor the RTL changed.
The hand-off check reads all 12 figures within 0.43 ps of the sign-off in
the sign-off's timer. The layout tool with the hand-off SPEF reads hold
within 0.5 ps and setup 2.6 to 13.2 ps lower (13.2 ps in ``shift`` at SS,
where setup is +377 ps), against 3.2 to 9.8 ps in R12.

Not done
========

- No release run was made on ``1b53ffc``. Release 1.0 stays ``07589b8``.
- The lane keeps the platform's values. Its estimate was not measured.
- The slow corner's setup estimate was not measured against extraction.
- A margin below 10 ps was not tried.
