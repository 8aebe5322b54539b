==============================================================
R12: input hold across the levels, hold margin, hand-off check
==============================================================

R11 left two of our own checks failing: flat timing missed hold at FF, and
the stand-alone hand-off SDC did not time the top as the sign-off does.
R12 fixes both, lowers the top's pre-route hold margin from the measured
estimate error (``r12_estimate.rst``) and runs the whole sign-off again from
a clean checkout. The lane's scripts did not change, and its databases came
out byte for byte as in R11.

Input hold across the levels
============================

The R11 record named the wrong path for the flat hold miss. It quoted the
worst hold path that crosses a lane pin, which passes. The failing
endpoint, in both modes, is a register port input at the top:

.. code-block:: text

   port reference (at_mean_arrival)
     clk_half     u_lane2/u_transform.d[57][27]$_DFFE_PP_/CLK, early 254.5 late 290.6 ps
   hold     clk_half                     -2.4         u_axi.w_data[13]$_DFFE_PP_/D
   worst missed endpoints
   hold           -2.4  u_axi.w_data[13]$_DFFE_PP_/D from s_axi_wdata[13]
   hold     lane boundary                25.8         ... worst sample_data[809] to u_lane6/u_capture.block_data[681]$_DFFE_PP_/D

The top's own sign-off passed the same path by 30.5 ps. Port delays count
from the register nearest the mean register arrival. In the top's run that
mean is over the top's registers, and in flat timing over both levels,
where the lanes hold nine registers in ten and set it. The clock report of
R11 gives the cause at FF: the top's ``clk_half`` registers arrive at
300.9 ps on average, the lanes' at 267.5 to 271.6 ps and the whole block's
at 272.6 ps. The chip will count the register port's budget from the whole
block, so the flat reading is the one that holds.

The tree's pads can only delay the top's registers, and the ECO reported
the top's ``clk_half`` registers 23.9 ps after the lanes' at FF, before
and after its pads. We therefore pad the inputs. For its repair only, the
ECO now gives every input whose hold path ends at a top register a
``-min`` input delay of -35 ps against the same reference, which covers
the 32.9 ps between the two readings of R11:

.. code-block:: text

   [INFO FLW-0607] 69 inputs reach the top's registers and start their hold budget 35 ps early

The sample inputs end at lane pins and are left alone. Flat hold at FF
went from -2.4 to +10.2 ps in ``func`` and from -1.3 to +10.2 ps in
``shift``. The worst is now inside a lane.

Hold margin
===========

``r12_estimate.rst`` measured the estimate against extraction on the routed
R11 top and supports a pre-route hold margin of 10 ps instead of 20. The
top rebuilt with it holds 7,418 hold buffers instead of 9,519, and setup
at SS after the ECO rose from +20.9 to +49.1 ps, because fewer buffers sit
on the paths out of the lanes. Worst hold at FF before the ECO was +9.2 ps
and the ECO's own margin of 5 ps still applied.

Hand-off check
==============

The stand-alone SDC was right. The check was not. The kit's ICG cells
carry a conditional fall arc from CLK to GCLK beside an unconditional one,
and wherever the condition is known to hold the timer drops the
unconditional arc. A gate whose enable or test enable is held at 1 then
passes no rising edge. In ``func`` that left the registers behind the
always-on gates untimed, among them the reference register of every
``clk_core`` port delay, so the worst setup fell to a ``clk_quarter`` path
at +66.9 ps against the sign-off's +27.1 ps. In ``shift``, where
``test_mode`` holds every gate's test enable at 1, no register was timed
and the check found no hold paths. The sign-off reads its own copies of the
sequential libraries, in which that arc has no condition. The check now
reads the same copies, from the sign-off run that it compares with.

On the R12 top, read alone in the sign-off's timer with the sign-off's
layout and parasitics, the hand-off SDC gives every one of the 12 figures
(setup and hold, two modes, three corners) within 0.63 ps of the sign-off.
The layout tool reads every hand-off file without error. With the hand-off
SPEF, which comes from the layout tool's own extraction, it reads hold
within 2.3 ps and setup 3.2 to 9.8 ps below the sign-off, which extracts
with its own via resistances. Those figures are printed for reference and
not judged.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R12
   * - flat timing, hold at FF (``func``, ``shift``)
     - -2.4, -1.3 ps
     - +10.2, +10.2 ps
   * - flat timing, setup at SS (``func``)
     - +13.3 ps
     - +34.4 ps
   * - hand-off SDC against the sign-off, largest gap
     - 39.8 ps (``func``), no hold paths (``shift``)
     - 0.63 ps
   * - top hold buffers
     - 9,420
     - 7,418
   * - top cells, finished
     - 43,982
     - 41,909
   * - top sign-off, setup at SS
     - +27.1 ps
     - +54.9 ps
   * - top sign-off, hold at FF (``func``, ``shift``)
     - +16.6, +10.9 ps
     - +9.4, +11.7 ps
   * - top IR drop (VDD, VSS)
     - 0.78%, 0.75%
     - 0.78%, 0.70%
   * - block power in the workload window (sign-off)
     - 183.9 mW
     - 183.9 mW
   * - idle power against full load
     - 12.67 of 108.88 mW, 11.63%
     - 12.56 of 108.77 mW, 11.55%
   * - worst cross-clock register pair (SS)
     - 42.1 ps
     - 50.9 ps

The wider cross-clock figure comes from the top's own ``clk_half``
registers, whose mean arrival at SS is 511.9 ps against the whole
block's 467.1 ps. It passes against 120 ps.

Whole run from a clean checkout
===============================

We cloned ``07589b8`` into an empty folder, linked ``build/`` to an empty
cache folder and ran ``make -k -j3 signoff SIGNOFF_FLAGS=--record``. It took
157 minutes and every step passed:

.. code-block:: text

   handoff: 0  pin-table: 0  clock-report: 0  flat-timing: 0  placement-legal: 0
   feed-points: 0  checks-function: 0  idle-power: 0  loop-latency: 0
   skew_lane: 0  skew_tracker: 0  handoff-check: 0
   SIGNOFF PASS skew_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS skew_tracker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lane's databases and figures equal R11's. ``runs/signoff.csv`` holds the
figures of these recorded runs.

Release
=======

Release 1.0 is ``07589b8``. In the same build we then ran ``signoff run --release`` on each level, which
compares its figures with the recorded runs'.

.. code-block:: text

   SIGNOFF PASS skew_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS skew_tracker: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lane's first release run was stopped 15 minutes in, when the machine
ran short of memory (1 GB free) with the top's recorded run beside it. The
second ran beside the top's later groups and passed.

Earlier in the session the release runs of R11 were completed in its own
clean build of ``37caac8``. Both levels passed there too (``SIGNOFF PASS
skew_tracker: 29 passed``), but flat timing and the hand-off check failed
in that build, so R11 was not released.

What was not run
================

- The layout tool's own reading of the hand-off SPEF differs from the
  sign-off's extraction, as above. Only the SDC is compared within 2 ps.
- The layer correction of ``r12_estimate.rst`` was not applied.
- CI time from an empty build folder was not measured again in this
  session. The last landing's CI run took 2,578 s (43 minutes), over the
  30 minutes aimed at.
