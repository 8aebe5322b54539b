===================================================
R05: the gate-window multicycle and the chain ends
===================================================

After the RTL changes of the morning the placed top missed two clocks:

.. code-block:: text

   clock clk_core     wns_ps     -88.9 tns_ps      -172.5
   clock clk_quarter  wns_ps    -239.4 tns_ps     -1777.9

Two causes showed in the paths.

- ``clk_quarter``: ``u_clkgen.lane_pending[7]`` to ``u_lane7/state_load`` was
  timed over one ``clk_core`` period, although the constraints give it four.
  The floorplan log said why: ``set_multicycle_path ... is dropped: instance
  u_clkgen.lane_pending[7]$_DFFE_PP_ is gone``. The scan swap recreates every
  flop, so the exception lost its objects and the flow wrote its constraints
  without it. The swap script now reads the constraints again after the swap.
- ``clk_core``: ``scan_in[1]`` on the east edge to ``u_lane0/scan_in[1]`` at
  the west end, 690 ps of buffered wire against 568 ps, timed in ``func``. In
  that mode ``scan_en`` is 0 and the path reaches only SI pins, but the lane's
  timing view cannot carry the case analysis. The constraints now leave the
  setup of the chain ends to ``shift`` and keep their hold check, with the
  reason written above the exception.

.. list-table::
   :header-rows: 1

   * - placed top, SS (ps)
     - before
     - after
   * - ``clk_core`` WNS
     - -88.9
     - +80.6
   * - ``clk_half`` WNS
     - +182.3
     - +175.5
   * - ``clk_quarter`` WNS
     - -239.4
     - +119.1

Routed, the flow reports setup +47.5 ps and hold -4.2 ps at the top, and setup
+17.3 ps and hold +8.6 ps in the lane. The hold miss is left for sign-off's
own figure and an ECO.
