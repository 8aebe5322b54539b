================================
R06: first whole sign-off, top
================================

We ran the whole sign-off on the top's routed database of run R05, with the
lane as a hardened block (its LEF, GDS and per-corner Liberty), in both modes
and at the three corners, with 4 cores. It took 45 minutes, 31 of them in DRC.

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  sdc          21 of 21 items passed
   ERROR placement    3 of 4 items passed
           error legal: check_placement gave no verdict
   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.003045 ns, u_tapset2.odd_taps[26]$_DFFE_PP_/QN to u_tapset3.odd_taps[11]$_DFFE_PP_/SI
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 126.34 ps (at most 60), u_accum3.ram_write_data[49]$_DFFE_PP_/CLK; 255 of 5924 pins over
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 48 ports meet logic with no buffer or pad between: s_axi_araddr[10], ...
   FAIL  structure    6 of 7 items passed
           fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  crossings    3 of 4 items passed
           fail unlisted/func: scan_in[31] (asynchronous) to u_lane7.scan_in[3] (clk_core)
   SIGNOFF FAIL skew_tracker (not signed off): 15 passed; failed: structure, crossings, placement, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure (sign-off, top's own registers)
     - value
   * - setup slack, worst
     - +49.2 ps
   * - hold slack, worst
     - -3.0 ps (one scan path at FF)
   * - clock latency (mean)
     - 383.8 ps
   * - clock skew
     - 75.2 ps
   * - port skew
     - 38.6 ps
   * - clock slew at registers (TT)
     - 126.3 ps against 60 ps
   * - utilization
     - 62.5%

What followed:

- The unread low address bits and the scan-in crossing in ``func`` are now
  listed in the configuration with their reasons (the interface ignores the
  low two bits, and ``scan_en`` = 0 holds every SI pin off in ``func``).
- The clock slew comes from long leaf nets of the top's tree at the
  accumulator registers; the tree needs a smaller cluster or a slew target.
- The 48 AXI inputs without a buffer and the hold miss of 3 ps are left for
  the next flow run and an ECO stage; both stand in ``signoff/pending``.
- ``check_placement`` stops with a range error on the top's database. We have
  not yet found whether a macro's site or our database causes it, so it is
  listed as our own open item, not as a fault of the command.

Nothing that depends on the testbench (bench, coverage, mutants, netlist
simulation, power, IR drop, goals) could be judged, and ``levels`` waits for
a lane run that passes.
