==================================
R10: the top's second whole run
==================================

We ran the whole sign-off on the top of R09 (ECO result), with the lane of
R09 as a hardened block, in both modes and at the three corners, with 4
cores. It took 62 minutes, most of it in DRC and mutants.

.. code-block:: text

   PASS  size structure design grid crossings parasitics electrical slack
   PASS  corners lvs bench equiv coverage rtl clocks exceptions constrained
   PASS  sdc routing macros power mutants drc goals
   OPEN  placement    error legal: check_placement gave no verdict (listed tool: item)
   OPEN  gatesim      18 of 20: test=limits fails from some starts (listed)
   ERROR ir           drop/VDD: power.sources: ['M9', 10.0, 15.0] lies on no wire of VDD
   OPEN  levels       the lane's report says FAIL (listed)
   OPEN  record
   SIGNOFF FAIL skew_tracker (not signed off): 25 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - figure (sign-off, top's registers)
     - R08
     - R10
   * - setup, worst (SS)
     - +41.0 ps
     - +30.2 ps
   * - hold, worst (FF)
     - +12.7 ps
     - +13.9 ps
   * - clock skew, mean latency
     - 49.4 ps, 408.6 ps
     - 74.4 ps, 471.2 ps
   * - port skew
     - 14.6 ps
     - 9.1 ps
   * - clock slew at TT
     - 33.3 ps
     - 29.0 ps
   * - power (workload window, SRAMs at 2.5 mW each in the limits)
     - not measured
     - 183.1 mW, of which 173.7 mW in macros (lanes and SRAMs)
   * - coverage (lines, branches), mutants (all, control)
     - 97.7 / 96.7%, 90 / 90%
     - 98.4 / 97.3%, 90 / 90%
   * - cells synthesized, placed (top), whole block
     - 23,039, 39,161
     - 23,321, 40,639, 269,887

The setup margin fell because the lane's views now carry its wires (R09).
The higher mean latency is the top's sinks balanced to the lanes.

The IR check could not run: the feed points in the configuration were
placed at x = 10 + 50i, but the power grid's M9 straps lie at 8.68 + 25k
(VDD) and 6.08 + 25k (VSS), ending at y = 209.5 and 206.9 um. The points now
sit on every second strap of each net, rows at y = 15 + 50j and 200. A run of
the power and IR groups on the new points was started at landing and its
result is not part of this record.
