=========================================
R03: first routed pass of both levels
=========================================

Both levels went from the scan netlist to GDS from the committed scripts, the
lane first, then the top with the lane's abstract and timing views. The whole
``make`` took about four minutes. The figures below are the flow's own, at the
slow and fast corners with its parasitic estimate, not sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup WNS (ps)
     - +23.9
     - +32.9
   * - hold WNS (ps)
     - +10.1
     - +4.2
   * - router violations
     - 0
     - 0
   * - clock skew, setup (ps)
     - 90.6
     - 296.1
   * - standard cells
     - 34,678
     - 45,726

The placed top missed ``clk_quarter`` by 82.4 ps (TNS -309.7 ps) on paths from
``u_clkgen.lane_pending`` to the lanes' ``state_load`` pins. The register is
clocked by ``clk_core`` but loads only on ``clk_quarter`` edges, so the
constraints give those paths four ``clk_core`` periods, with the reason
written above the exception. The routed top meets setup with it.

The lane's clock skew of 90.6 ps is over the 60 ps that a partition allows,
and the top's 296 ps is far over the 120 ps per clock. The tree builder
balances each of the lane's three clocks alone, so ``clk_quarter`` came out
about 110 ps early; a balance step now adds delay buffers at its port, but the
trees still end 50 ps apart after routing. The clock script of our own that
measures skew, insertion and the cross-clock arrivals flat across the levels
is not written yet, and nothing here has been through a whole sign-off run.
