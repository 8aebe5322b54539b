=================================================================
R09: clock balance across the levels, and the lane's whole run
=================================================================

Our own clock report and flat timing first ran to a verdict on the routed
databases of R08. Flat, at SS, 13 sample paths into the lanes missed setup
by up to 5.4 ps. The port budgets count from the mean ``clk_core`` arrival
at the registers, which flat is the lanes' (447 ps) and at the top alone was
its own 50 registers' (383 ps). The top's hold repair had therefore padded
the sample nets against an early reference. The clock report also showed
each lane's three trees 38 to 40 ps apart and the 24 lane clock pins spread
over 80 to 93 ps, against the plan's 30 and 20 ps.

The cause lay in the lane's timing views. In the layout tool, extracted
parasitics reach timing only once they are written as SPEF and read back,
so the views carried the lane's trees without their wires (108, 96 and
158 ps instead of about 190), and the top's tree was balanced against
those. We changed:

- the view script, which now writes and reads the lane's SPEF at each
  corner;
- the lane, where each clock port drives one BUFx8 at its pin, with the
  balance buffers behind it;
- the top, which builds its own balanced trunk from the root to the nine
  gate sites, lets each lane gate drive its lane pin, and pads the top's
  own gates until its registers match the lanes';
- the top's ECO, which retunes those pads by threshold flavour on extracted
  wires and strengthens ``scan_en`` buffers with more than 16 loads (one
  BUFx2 with 37 loads read 364 ps against 320).

.. list-table::
   :header-rows: 1

   * - figure (SS unless marked)
     - before
     - after
   * - top / lane mean ``clk_core`` arrival
     - 404.0 / about 463 ps
     - 470.0 / 467.6 ps
   * - a lane's three trees (plan: 30 ps)
     - 38 to 40 ps
     - 8 to 10 ps (FF 13)
   * - 24 lane clock pins (plan: 20 ps)
     - 80.4 ps
     - 8.4 ps (FF 4.6)
   * - insertion, core / half / quarter (650 / 765 ps)
     - 504 / 505 / 473 ps
     - 506 / 508 / 498 ps
   * - skew across the block (120 ps)
     - 70 / 98 / 53 ps
     - 13 / 19 / 12 ps
   * - cross-clock pairs (120 ps)
     - 49.3 ps
     - at most 18 ps
   * - flat setup, func
     - -18.6 ps, 68 endpoints
     - +21.3 ps
   * - flat hold at FF, func / shift
     - +2.1 / -1.4 ps
     - +10.8 / +10.8 ps
   * - sample nets' hold buffers at the top
     - 1,991
     - 1,320

The whole lane sign-off then ran on this lane (``-j 4``, 22 minutes).

.. code-block:: text

   PASS  placement grid size structure design lvs crossings equiv
   PASS  parasitics slack corners bench exceptions constrained clocks sdc
   PASS  routing rtl coverage power ir drc mutants goals
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 18 pins over; worst rebuffer645/A 0.3804 ns (at most 0.32)
   FAIL  gatesim      18 of 20 items passed
           fail synth/test=limits: fails from seed1, seed2, seed3, ones: lane 0:
                LANE_INTERP phase 0xceef, expected 0xcee8
   OPEN  record
   SIGNOFF FAIL skew_lane (not signed off): 25 passed; failed: gatesim, electrical

.. list-table::
   :header-rows: 1

   * - lane figure (sign-off)
     - value
   * - setup, worst (func SS)
     - +36.8 ps
   * - hold, worst (shift FF)
     - +1.2 ps
   * - clock skew, latency, slew
     - 20.3 ps, 189.6 ps, 28.2 ps
   * - power, IR drop
     - 11.9 mW, 0.36%
   * - coverage (lines, branches)
     - 99.3%, 99.2%
   * - mutants (all, control)
     - 86.7%, 90%
   * - cells synthesized, placed
     - 30,846, 33,292

Open after this run:

- ``test=limits`` is new in this round and passes on RTL, but fails on both
  lane netlists from every start. Equivalence proves both equal to the RTL,
  so the difference lies between the simulator's and synthesis's reading of
  the loop filter's saturated integral, or in the netlist simulation. It is
  not yet traced.
- The lane's ``scan_en`` tree has 18 pins over the slew limit. The lane has
  no ECO stage yet to strengthen them as the top's does.
- The lane's shift-mode hold at FF fell from +5.2 to +1.2 ps, because
  the rebalanced ``clk_core`` tree sits about 7 ps later than ``clk_half``,
  and the flow repairs hold in ``func`` only.
