=====================================================
R12: the top's parasitic estimate against extraction
=====================================================

The top pads hold to 20 ps before routing (``HOLD_SLACK_MARGIN``), because
in R08 detailed routing took up to 14 ps of fast-corner hold from paths
that had been padded to 10 ps. The finished R11 top holds 9,420 hold
buffers, of which repair put in 3,935 after the clock tree and 5,402 after
global routing. We
compared the flow's estimate with the sign-off's extraction on the finished
top to see where they part and what margin the difference supports.

We read the R11 top from its release build, a clean checkout of ``37caac8``:
the finished layout ``build/skew_tracker/final.odb`` (after the ECO) and the
sign-off's own extraction of it, ``build/signoff/skew_tracker/parasitics/FF.spef``.
The working tree held the same database at the start of the session and was
being rebuilt during it, so it was not read. Nothing was rebuilt.

Method
======

``scripts/estimate_vs_extraction.tcl`` runs in the layout tool on the
routed top at the fast corner, in one mode. It reads the extraction before
the constraints, as sign-off does, because the port delays take their
reference register from the wires present at that point. It then routes
the finished layout globally again with the platform's layer settings and
makes both estimates that the flow repairs on. These are the placement
estimate after the clock tree and the global route estimate after global
routing, each with the platform's ``set_layer_rc`` values.

- Wires. Each routed signal net's extracted capacitance and summed
  resistance is fitted over its routed length on each layer and its via
  count (47,594 nets of two or more pins). The extraction rules' own
  resistance at least width is given beside the fit as a check.
- Nets. The ratio of extracted to estimated wire capacitance is taken net by
  net and grouped by routed length.
- Hold. Two samples of 200 endpoints are timed under all three parasitics.
  The first holds the worst endpoints under extraction, as sign-off sees
  them, and the second the worst under the global route estimate, as the
  repair saw them. Each difference is the estimate less the extraction, so
  a positive slack difference means that the estimate promised hold that the
  routed top does not have.

Under extraction the script reads the sign-off's worst hold exactly in
``func`` (+16.62 ps) and within 0.11 ps in ``shift`` (+10.81 against
+10.92 ps). It stops on a missing input, on a routed net that the SPEF
lacks (seen with a SPEF cut short by 15,555 nets), on an empty section and
on a sample of the wrong size.

.. code-block:: text

   FAST_LIB_FILES=... SDC_FILE=constraints/skew_tracker.sdc \
   SET_RC_TCL=$PLATFORM_DIR/setRC.tcl FASTROUTE_TCL=$PLATFORM_DIR/fastroute.tcl \
   RCX_RULES=$PLATFORM_DIR/rcx_patterns.rules \
   MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
   ESTIMATE_DB=.../final.odb ESTIMATE_SPEF=.../FF.spef ESTIMATE_CLOCK_LAYER=M5 \
   ESTIMATE_MODE=func ESTIMATE_SAMPLE=200 ESTIMATE_REPORT=.../estimate.rpt \
   <layout tool> -no_init -threads 4 -exit scripts/estimate_vs_extraction.tcl

``FAST_LIB_FILES`` is the flow's list for the top. A run takes 15 s and
1.2 GB.

Wires by layer
==============

Resistance is in ohm per um and capacitance in fF per um. The global route
of the finished layout comes to 524,197 um against 521,092 um routed.

.. list-table::
   :header-rows: 1

   * - layer
     - routed (um)
     - global route (um)
     - R estimate
     - R rules
     - R extracted
     - C estimate
     - C extracted
     - C ratio
   * - M2
     - 103,624
     - 101,669
     - 46.23
     - 29.71
     - 29.65
     - 0.185
     - 0.159
     - 0.86
   * - M3
     - 81,103
     - 90,471
     - 36.33
     - 31.29
     - 31.60
     - 0.154
     - 0.099
     - 0.65
   * - M4
     - 155,826
     - 153,014
     - 20.31
     - 18.04
     - 17.55
     - 0.189
     - 0.163
     - 0.86
   * - M5
     - 63,947
     - 51,162
     - 19.30
     - 18.99
     - 17.97
     - 0.172
     - 0.126
     - 0.74
   * - M6
     - 95,916
     - 98,495
     - 11.86
     - 11.88
     - 10.57
     - 0.176
     - 0.178
     - 1.01
   * - M7
     - 20,676
     - 29,386
     - 12.53
     - 12.51
     - 10.91
     - 0.147
     - 0.136
     - 0.92

The fit gives 17.3 ohm and 0.028 fF a via. Sign-off sets the cut layers to
the platform's via values (17.2 ohm on V1 to V3), so via resistance is not
where the two part. M2's resistance in the estimate is 1.56 times the
rules' value, and M3's 1.16 times. M3 and M5 carry a third and a quarter
less capacitance than the estimate assumes.

The global route puts 12% more wire on M3 and 42% more on M7 than the
router did, and 20% less on M5.

Net capacitance by routed length
================================

.. list-table::
   :header-rows: 1

   * - routed length (um)
     - nets
     - extracted (fF, mean)
     - over placement estimate
     - over global route estimate
     - over estimate values on routed wires
   * - under 2
     - 23,890
     - 0.13
     - 0.84
     - 0.79
     - 0.99
   * - 2 to 5
     - 7,633
     - 0.44
     - 0.87
     - 0.80
     - 0.88
   * - 5 to 10
     - 3,127
     - 1.18
     - 0.95
     - 0.88
     - 0.96
   * - 10 to 20
     - 3,759
     - 2.58
     - 1.02
     - 0.89
     - 0.99
   * - 20 to 50
     - 6,942
     - 6.05
     - 1.11
     - 0.89
     - 1.01
   * - 50 and more
     - 2,243
     - 10.61
     - 1.08
     - 0.89
     - 0.92
   * - clock nets (ratio of totals)
     - 389
     - 5.24
     - 0.92
     - 0.80
     - 0.84

Ratios are medians over the nets. The global route estimate gives the
short data nets about a quarter more capacitance than extraction (ratios of
0.79 and 0.80). For nets under 2 um the platform's values over the routed
wires come within 2%, so the error there lies in the global route's
lengths rather than in the values per um. From 2 to 5 um both parts add to
it. Clock nets come out 20% lighter than the global route estimate.

Hold at the fast corner
=======================

Figures are the estimate less the extraction, in ps. "Data wires" is the
summed net delay on the data path, and "skew" is capture less launch clock
arrival. The sample's extracted hold slack runs from +16.6 to +20.0 ps
(worst under extraction) and from +19.2 to +28.1 ps in ``func`` (worst
under the global route estimate). In ``shift`` the range is +10.8 to
+36.5 ps.

.. list-table::
   :header-rows: 1

   * - mode, sample
     - estimate
     - slack: mean, 95th, greatest
     - data wires: mean, 95th, greatest
     - skew: mean, 95th
     - pessimism removed: mean
   * - func, worst extracted
     - global route
     - 1.0, 3.4, 9.1
     - 0.0, 0.1, 1.0
     - 3.1, 4.8
     - -3.4
   * - func, worst extracted
     - placement
     - 0.8, 2.4, 7.3
     - 0.0, 0.1, 4.1
     - -1.2, 0.6
     - 0.9
   * - func, worst estimated
     - global route
     - -3.9, 0.1, 0.6
     - 0.0, 0.2, 0.3
     - 4.7, 8.0
     - -0.5
   * - func, worst estimated
     - placement
     - 2.5, 4.7, 5.0
     - 0.0, 0.1, 0.2
     - -2.1, 0.0
     - 0.2
   * - shift, worst extracted
     - global route
     - 1.0, 3.4, 9.1
     - 0.2, 0.2, 8.9
     - 3.6, 5.0
     - -3.6
   * - shift, worst extracted
     - placement
     - 1.0, 2.4, 20.9
     - 0.2, 0.1, 6.3
     - -1.2, 0.6
     - 0.9
   * - shift, worst estimated
     - global route
     - -0.9, 0.7, 3.0
     - 0.1, 0.5, 8.9
     - 5.0, 13.8
     - -3.3
   * - shift, worst estimated
     - placement
     - 1.9, 16.1, 20.9
     - 0.3, 3.8, 6.3
     - -1.6, 0.7
     - 0.8

The data wires are not where hold is lost. Their delay differs by 0.1 to
0.5 ps at the 95th percentile in all but one sample, which is what one
expects of nets that carry 0.1 to 0.4 fF. The difference comes from the
clock tree. Under the global route estimate the clock arrivals come 29 to
34 ps later on average than extracted (12 to 17 ps on ``func``'s estimated
sample), and under the placement estimate mostly 9 to 11 ps earlier. Most
of it is common to launch and capture. What is left shows as 3 to 5 ps of skew
and, with the 5% early and late derates, as 3.4 ps more pessimism removed
on the common path. The two nearly cancel, which leaves the global route
estimate optimistic by 1.0 ps on average and 3.4 ps at the 95th
percentile. The largest loss is 9.1 ps, at ``u_tapset_ram1`` write data.

In ``shift`` the placement estimate is 17 to 21 ps optimistic on six AXI
write inputs (``s_axi_wdata`` and ``s_axi_wstrb`` into ``u_axi``), whose
port delays count from a reference register's clock. The global route
estimate is 17 ps pessimistic on the same kind of path
(``s_axi_wdata[6]``, +19.6 ps estimated against +36.5 ps extracted), so the
repair after global routing pads these inputs for hold that they already
have.

Proposed correction and margin
==============================

- Layer values. Scale the platform's values in a file of our own that the
  flow sources after them: resistance on M2 by 0.64, M3 by 0.86 and M4 by
  0.89, which gives the rules' values, and capacitance on M2 and M4 by
  0.86, M3 by 0.65, M5 by 0.74 and M7 by 0.92. M6's values and the via
  resistance stay. The clock trees run on M4 to M7, so this mainly brings
  the estimated clock arrivals towards the extracted ones, which is where
  hold is lost.
- Hold margin. The global route estimate's hold optimism is 3.4 ps at the
  95th percentile. We add 5 ps for the skew that the clock estimate can
  still move (4.8 to 5.0 ps at the 95th percentile above) and round up to
  a ``HOLD_SLACK_MARGIN`` of 10 ps, against today's 20 ps. That covers the
  largest loss measured (9.1 ps), and the ECO still pads the rest on
  extracted wires with its own 5 ps.

Trial rebuild
=============

We rebuilt the top twice from its floorplan with ``HOLD_SLACK_MARGIN`` at
10 ps, once with the platform's layer values and once with the corrected
values in a file of our own given to the flow as ``SET_RC_TCL``. Both
builds came out identical, byte for byte. The installed flow's stage
scripts source the platform's ``setRC.tcl`` directly and never read
``SET_RC_TCL``, so the correction never reached them. Applying it would
take a hook in every stage, which was not written. The layer values stay
as the platform gives them.

The margin of 10 ps is kept. Both builds below carry the ECO's input hold
step of R12 (``runs/r12_closure.rst``), so only the margin differs. The
ECO's figures are on extracted wires, which the top's sign-off has read
within 0.1 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - margin 20 ps
     - margin 10 ps
   * - hold buffers in the finished top
     - 9,519
     - 7,418
   * - cells in the finished top
     - 44,081
     - 41,909
   * - worst hold at FF before the ECO
     - +16.6 ps
     - +9.2 ps
   * - worst hold at FF after the ECO
     - +16.6 ps
     - +11.7 ps
   * - worst setup at SS after the ECO
     - +20.9 ps
     - +49.1 ps
   * - flat timing, worst hold at FF (both modes)
     - +10.2 ps
     - +10.2 ps
   * - flat timing, worst setup at SS (``func``)
     - +13.3 ps
     - +34.4 ps

The worst hold before the ECO stayed positive at the fast corner, and the
ECO added or resized 171 cells to reach its own 5 ps. Fewer hold
buffers on the paths out of the lanes also left setup 28 ps better at SS.
R11, with the margin of 20 ps and without the input step, held 9,420 hold
buffers in 43,982 cells. Power before and after is given with the top's
sign-off run in ``runs/r12_closure.rst``.

Not done
========

- The layer correction was never applied, as above.
- The estimates were made on the finished top with a fresh global route,
  not on the database that the repair saw. The sample had already been
  padded to 20 ps.
- The 14 ps loss of R08 was not seen here, since that database is gone. On
  R11 the largest loss is 9.1 ps.
- Only the fast corner was looked at. Lower layer values also make the
  slow corner's setup estimate less pessimistic, which was not measured.
