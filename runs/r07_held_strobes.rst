=======================================
R07: held strobes lost at every restart
=======================================

The testbench's ``stop`` and ``dropout`` runs failed at every stop with
"held error not delivered after its restart", and ``spectrum`` failed on one
firmware read that waited 76 ``clk_half`` cycles against 64. We traced both
in the simulator on RTL.

Stop and dropout were one fault of the top. ``lane_stopped`` is
``~lane_pending`` of the clock generator, and it tells whether a lane's gates
pass the *next* ``clk_quarter`` edge. The combiner and state recovery used it
for the current edge, so a held error or state load was released one edge
before the lane took it.

.. code-block:: text

   2191.930 ns  lane 1 tone sampled
   2197.338 ns  error_pending set
   2200.042 ns  lane 1 takes its last edge; lane_stopped already 1, error held
   2408.250 ns  lane_stopped falls: error_valid 1, error_pending cleared
   2410.954 ns  lane 1's first edge back; the error is gone

The top now registers ``lane_clocked`` (the gates pass this edge) and
``lane_clocked_before``. Held errors and loads go out while
``lane_clocked`` is set, and the tone and interp strobes are taken only after
an edge that the lane passed, as the plan states. The loop-latency assertion
keeps its limit of 7 cycles and now drops a wait only when the gates really
skip an edge.

The fix exposed two faults of the bench, which scored a stopped lane's last
round against the next case and counted a late last tone as the lane
rejoining. The plan has the lane raise ``state_idle`` after its last
``tone_valid``, so that round ends after idle. The spectrum read was a bench
fault too: its wait counted the register port's own queue (7 cycles behind a
tap-set write), which the interface description allows, against the
accumulator's bound. The unit's own stall was 60 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - bench, both configurations
     - 6 of 9 runs pass
     - 9 of 9, 1.9 s of simulation
   * - held reload across a stop
     - never reached
     - held 71 edges, delivered at the first edge back
   * - longest firmware read
     - 76 cycles (queue counted)
     - 69 (9 in the port, 60 in the unit)
   * - coverage, top / lane (lines, branches)
     - not measured
     - 97.7 / 96.7%, 97.8 / 98.1%
   * - mutants, top (all, control)
     - not measured
     - 90%, 90%
   * - mutants, lane (all, control)
     - not measured
     - 76.7% (23 of 30, against 85), 90%

Not checked here: a held error across a skipped edge still occurs in no run,
because a stopping lane's last edge is always the one at which its last error
arrives. The lane's mutant draw leaves seven survivors, listed in
``signoff/pending``.
