=======================================================
R15: release 1.1 from a clean checkout
=======================================================

Release 1.1 is commit ``5cc9de5``, the tap-set write ECO of R14 on the
frozen R13 design. Its hand-off is the ECO's database.

Run
===

We cloned ``5cc9de5`` into an empty folder, linked ``build/`` to an empty
cache folder and ran ``make -k -j3 signoff SIGNOFF_FLAGS=--release``. That
builds both levels and the ECO to GDS, runs every check of our own on the top
and on the ECO, and runs ``signoff run --release`` on the lane, the top and
the ECO in turn. Each release run compares its figures with the recorded rows
of ``runs/signoff.csv`` (R13 for the lane and the top, R14 for the ECO).
The run took 274 minutes (peak memory 15 GB) and every step passed. The
hand-off views and their pin tables come from the ECO's database:

.. code-block:: text

   clock-report: 0  flat-timing: 0  placement-legal: 0  feed-points: 0  checks-function: 0
   idle-power: 0  loop-latency: 0  skew_lane: 0  skew_tracker: 0  handoff: 0  pin-table: 0
   clock-report-eco: 0  flat-timing-eco: 0  placement-legal-eco: 0  feed-points-eco: 0
   checks-function-eco: 0  idle-power-eco: 0  loop-latency-eco: 0  skew_tracker_eco: 0
   handoff-check: 0
   SIGNOFF PASS skew_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS skew_tracker: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS skew_tracker-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ``record`` check of each run found every recorded figure measured again
and within its tolerance. Every recorded figure of the three runs (slack,
area, wire length, power, cell counts and bench windows) equals its row in
``runs/signoff.csv`` to the row's last digit. The ECO's frozen table found
no change beyond its list, and its goals read 33 cells added (at most 97), 20
removed (at most 91) and 258 nets rerouted (at most 324), as in R14.
The hand-off check read the ECO's hand-off SDC within 0.43 ps of the
sign-off in all 12 mode, corner and check figures.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top (R13)
     - ECO
   * - setup, SS (ps)
     - +15.5
     - +26.1
     - +26.1
   * - hold, FF (ps)
     - +10.0
     - +11.0
     - +11.0
   * - cells synthesized
     - 30,846
     - 23,960
     - 23,845
   * - cell area (um2)
     - 4,943.4
     - 5,030.7
     - 5,031.9
   * - sign-off power in the workload window (mW)
     - 12.04
     - 183.84
     - 183.85
   * - idle power (``make idle-power``)
     -
     - 12.540 of 108.723 mW, 11.53%
     - 12.539 of 108.727 mW, 11.53%
   * - coupled-loop latency (``clk_quarter`` cycles)
     -
     - 4
     - 4
   * - static IR drop, VDD
     - 0.35%
     - 0.78%
     - 0.78%
   * - coverage, lines and branches
     - 100 / 100%
     - 99.5 / 98.4%
     - 99.5 / 98.4%
   * - mutants caught, all and control
     - 86.7 / 90%
     - 90 / 85%
     - 93.3 / 95%

Own checks
==========

Each of our own checks first ran its bad input, which failed as it must,
and then passed on the design: flat timing of both modes at SS and FF, the
clock report (the bad input gave 5 misses, the design none), placement
legality (33,612 lane cells and 38,008 top cells in the ECO), feed points,
four-state, scan shift, SLVT share (7.49% of the routed block's cells),
idle power, loop latency, the hand-off views with their pin tables, and the
hand-off check.

Times
=====

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - both levels and the ECO to GDS, with the own checks
     - 16
   * - lane sign-off, beside the gate-level runs of the top
     - 31
   * - gate-level runs of the ECO, after those of the top
     - 36
   * - top sign-off (DRC last, 6,005 s into the run)
     - 100
   * - ECO sign-off
     - 93
   * - hand-off check
     - 5

Bench checks after the release
==============================

Commit ``3200590`` adds three checks to the ``spectrum`` run: every lane's
block count against lane 0's, ``LANE_BANK`` after a datapath reset that
meets a block in every active bank, and a case whose tone lies in bins 1
and 63. Each was seen to fail on a copy of the RTL with one of the top's
surviving mutants (25, 106 and 108 of the R13 top's run) and to pass on the
RTL, seeds 1 to 5. The design review gives the reasons why the other three
survivors (13, 23 and 91) change no output. The bench's workload run is
unchanged, so the recorded bench figures still hold.

``.ci/run`` on ``3200590`` in a fresh clone, with an empty ``HOME`` and
build folder, passed 26 steps with none open or failed in 1,725 s. The
top's mutant check there caught 93.3% of all mutants and 95% of the control
mutants (90% and 85% in the release run), and its survivors are 13, 23 and
91. In that run the sign-off command's equivalence screen of the survivors
stopped when synthesis was killed for memory (exit -9) beside the other CI
groups, so the survivors were not tried for equivalence. The check still
passed, and the command noted the stop.

What was not run
================

- The ``lock`` check was not applicable in the clean folder, which has no
  locked copy beside it. The limits files are the locked ones, and the
  working copy's own runs compare them.
- The release runs were not repeated outside ``make signoff``.
  ``SIGNOFF_FLAGS=--release`` makes the sign-off runs inside it the release
  runs, so each level was judged once, against the release bars.
- The bench checks added after the release (commit ``3200590``, the
  ``spectrum`` run) are not part of release 1.1.
