==================================
R04: first whole sign-off, lane
==================================

We ran the whole sign-off on the lane's first routed database (run R03), in
both modes and at the three corners, with 4 cores. It took 22 minutes.

Every layout, timing and equivalence check passed. The failures all come from
the testbench, which did not pass any run at the time (its expectations used
start word 0 and the old 16-block clamp of ``BANK_BLOCKS``), and from the
lockup latches, which the configuration did not yet allow.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  equiv        5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  crossings    2 of 2 items passed
   FAIL  structure    6 of 7 items passed
           fail latch: 6 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
   FAIL  bench        0 of 9 items passed
   FAIL  gatesim      0 of 18 items passed
   ERROR power        0 of 1 items passed
   SIGNOFF FAIL skew_lane (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim, structure, power, ir, goals, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup slack, func, SS / TT / FF
     - +33.1 / +108.1 / +139.1 ps
   * - hold slack, func, SS / TT / FF
     - +32.1 / +19.1 / +9.6 ps
   * - hold slack, shift, FF
     - +5.7 ps
   * - clock latency (mean)
     - 176.4 ps
   * - clock skew (sign-off's figure, lane registers)
     - 15.2 ps
   * - port skew
     - 9.9 ps
   * - clock slew at registers (TT)
     - 30.3 ps
   * - utilization
     - 78.3%
   * - wire length
     - 202,720 um

The latches are now allowed with their reason. The bench is being reworked
against the plan's start-word results, and power, IR drop, coverage, mutants
and the netlist simulations wait for it. The ``rtl`` check rests 374 of 15,240
compare points (the CORDIC's vector registers among them) on 20,000 random
cycles rather than a proof.
