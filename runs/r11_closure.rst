=================================================
R11: closure by class, and the release run
=================================================

We worked through the misses of R09 and R10 one class at a time, each on a
trial build of both levels from the committed scripts, and then took the
release run from a clean checkout (below). Trial figures name the partial
sign-off run that gave them.

Phase counter after power-up
============================

The bench gained two runs of ``test=limits`` that start the RTL from the
simulator's random state (seed 3) and from all ones. On the frozen RTL both
failed as the netlist runs had:

.. code-block:: text

   ERROR at 5076.760 ns: lane 0: LANE_INTERP phase 0xceef, expected 0xcee8   (seed 3)
   ERROR at 5076.084 ns: lane 0: LANE_INTERP phase 0xcf14, expected 0xcf00   (all ones)

A new assertion that no ``clk_half`` interval is shorter than two
``clk_core`` periods and no ``clk_quarter`` interval shorter than four also
failed on the frozen RTL at the start of joint resets in mid-traffic: the
load of 3 shortened a divided period whenever the counter was not at 2,
which the old bench had hidden behind a window around each joint reset.

These failing runs are the reason for the change after RTL freeze. The
counter now runs through the reset and is loaded with 0 in the first cycle
after a joint reset ends, which every start state reaches and which only
ever lengthens one divided period, by up to three ``clk_core`` periods. The
bench asserts the load at its cycle (the fourth ``clk_core`` edge after
release) and every interval. The gate-window assertion now arms at the
first ``clk_quarter`` edge, and the four-state check starts at the load,
since ``divider_phase`` is unknown until then.

After the change every bench run passes on RTL from a zero start, from
seeds 3 and 11 and from all ones, and the lane's netlist runs pass from
all four sign-off starts (``--only gatesim``, 24 of 25 items, the 25th being
the pending row that this removed).

Resets between clocks
=====================

``test=resets`` now asserts each reset (``rst_n`` alone, ``s_axi_aresetn``
alone, both) at its 32-cycle minimum in each of the four ``clk_core``
phases of a ``clk_quarter`` cycle, and in each of the 20 ``clk_core`` cycles
of a tap-set write's handover from the register port to the datapath, each
followed by an access in the first cycle after release. A tap-set entry
read back after such a reset holds the old word or the new one, never a mix.
Both benches pass in 3.1 s of simulation for their 12 runs.

scan_en tree and hold in shift
==============================

Both levels' constraints held ``scan_en`` by case analysis in both modes, so
no mode timed its tree and repair left its slew to chance. Shift now leaves
``scan_en`` free and times it as an input against ``scan_clk``, and the flow
reads ``func`` and ``shift`` as two modes with a scene at each corner, so
repair after the clock tree and after global routing works on both at once.

.. list-table::
   :header-rows: 1

   * - figure (lane, sign-off ``--only timing,electrical``)
     - R09
     - trial build
   * - worst slew at SS
     - 380.4 ps at 18 ``scan_en`` pins (limit 320)
     - 288 ps (``rebuffer449/A``)
   * - hold, ``shift``, FF
     - +1.2 ps
     - +10.0 ps
   * - setup, ``func``, SS
     - +36.8 ps
     - +15.5 ps

The top's trial build read setup +24.4 ps and hold +16.0 ps at FF in both
modes. The lane's setup margin fell because the shift pass pads hold on
paths that ``func`` shares.

Clock generator placement
=========================

The sign-off's placement check stopped with a vector range error on the
fence that held the clock generator, because the fence lay over the band's
gapped rows. A script now fixes the generator's 78 cells in a block on the
centre line under the clock pins before global placement, and the check
passes (4 of 4 items). The clock report on the two trial builds, which
differ only in this:

.. list-table::
   :header-rows: 1

   * - figure (SS, ``make clock-report``)
     - fence
     - fixed cells
   * - block skew, core / half / quarter
     - 21.0 / 25.0 / 21.4 ps
     - 21.6 / 23.8 / 17.5 ps
   * - insertion, core / half / quarter
     - 515.7 / 513.7 / 508.9 ps
     - 506.7 / 498.6 / 496.1 ps
   * - 24 lane clock pins within
     - 16.2 ps
     - 16.7 ps
   * - worst exchanging pair
     - 21.2 ps
     - 22.5 ps

Within about a picosecond either way, so we call it no worse.

IR drop at the top
==================

The last VSS feed column of R10 lay at x = 481.08 um, beyond the 470.3 um
die; ``make feed-points`` now checks every point against the routed straps.
With every point on a strap the top read 4.36% (VDD) and 3.89% (VSS)
against its 1.5% share, 30.5 mV at ``u_accum_ram2``, before the lanes' own
power was even counted. The drop map showed 20 to 30 mV over the band and
6 to 9 mV over the lanes. Two causes:

- The kit gives M8 and M9 the sheet resistance of M7 (0.401 ohm per
  square), so the 1.6 um straps at a 25 um pitch spread current poorly.
- Each SRAM draws 3.6 to 6.6 mA as the sign-off counts it (2.5 mW on top of
  its Liberty power), through the band's 0.12 um M5 straps.

Trials of the grid with the sign-off's own power map, on the routed top:

.. list-table::
   :header-rows: 1

   * - grid (lanes at 11.9 mW each)
     - worst drop
   * - as routed, feed points at 50 um
     - 5.50%
   * - feed points at 25 um
     - 3.69%
   * - M8 and M9 2 um at 5 um, M7 at 10.8 um, feeds at 25 um
     - 1.54%
   * - the same with M7 at 5.4 um
     - 1.34%
   * - the same with M5 and M6 straps over each SRAM
     - 0.83%

M8 and M9 need 1 um between straps that wide, which the first build broke
(275 router markers in the ECO), so they run at a 6 um pitch. On the
rebuilt top, ``--only power,ir`` read 0.77% (VDD) and 0.75% (VSS), with the
lanes' power left out because no lane run stood beside it. Routing and
the grid check passed.

Records and CI
==============

The runs table now gives cells and cell area in separate columns, and the
design review names the clock report and flat timing for DR-5 and DR-10.
``.ci/run`` links ``build/`` to a new folder for every run and refuses a
checkout whose build folder is not empty. On the replaced machine the first
``make`` stopped because the lane's GDS had no rule of its own; it has one
now.

Whole runs from a clean checkout
================================

We cloned ``37caac8`` into a new folder with an empty build folder and ran
``make -k -j3 signoff`` with ``--release --record`` in ``SIGNOFF_FLAGS``.
The command refuses that pair ("releases compare figures with the
record; write it in a run of your own"), so both levels' steps of that
make ended at once; the flow, the hand-off views and our own checks ran
through. We then ran each level's whole sign-off with ``--record`` by hand
in the same build, the lane first, with 4 cores each:

.. code-block:: text

   SIGNOFF PASS skew_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS skew_tracker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds their figures.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - lane, R09
     - lane, R11
     - top, R10
     - top, R11
   * - setup, worst (SS)
     - +36.8 ps
     - +15.5 ps
     - +30.2 ps
     - +27.1 ps
   * - hold, worst (FF)
     - +1.2 ps (shift)
     - +10.0 ps (both modes)
     - +13.9 ps
     - +10.9 ps (shift), +16.6 ps (func)
   * - clock skew, latency, slew
     - 20.3, 189.6, 28.2 ps
     - 17.3, 186.7, 28.4 ps
     - 74.4, 471.2, 29.0 ps
     - 75.0, 510.4, 30.2 ps
   * - IR drop
     - 0.36%
     - 0.35%
     - not judged
     - 0.78% VDD, 0.75% VSS
   * - power (workload window)
     - 11.9 mW
     - 12.0 mW
     - 183.1 mW
     - 183.9 mW, 175.0 in macros
   * - coverage (lines, branches)
     - 99.3 / 99.2%
     - 100 / 100%
     - 98.4 / 97.3%
     - 99.5 / 98.4%
   * - mutants (all, control)
     - 86.7 / 90%
     - 86.7 / 90%
     - 90 / 90%
     - 90 / 85%
   * - cells synthesized, placed
     - 30,846, 33,292
     - 30,825, 33,616
     - 23,321, 40,639
     - 23,926, 43,982

The IR drops add to 1.12% per rail against 2.5%. The top's IR run counts
no power for the lanes, and the top's rise in placed cells is the shift
mode's hold pads.

Our own checks of that build:

.. code-block:: text

   handoff: exit 0           pin-table: exit 0         clock-report: exit 0
   flat-timing: exit 2       placement-legal: exit 0   feed-points: exit 0
   checks-function: exit 0   idle-power: exit 0        loop-latency: exit 0
   handoff-check: exit 2

- Idle power 12.67 of 108.88 mW, 11.63% against 15%. Loop latency 4
  ``clk_quarter`` cycles against 7. SLVT 7.41% of the whole block.
- Clock report at SS: block skew 10.1 / 63.9 / 37.9 ps, insertion 500.0 /
  552.4 / 521.4 ps, lane pins within 7.6 ps, worst pair 42.1 ps. The
  ``clk_half`` spread grew from the trial builds' 24 ps, and lies between
  the top's register-port sinks and the lanes. It passes, and is not traced.
- Flat timing misses hold at FF by 2.4 ps (``func``) and 1.3 ps (``shift``).
  Listed. This record first named ``sample_data[809]`` into lane 6, which is
  the worst hold path across a lane pin and passes by 25.8 ps. The failing
  endpoint is ``u_axi.w_data[13]`` from ``s_axi_wdata[13]``, traced and
  fixed in R12 (``r12_closure.rst``).
- The hand-off check reads every SDC alone in the layout tool, but the
  sign-off's timer on the stand-alone top SDC gives +66.9 ps setup in
  ``func`` (sign-off +27.1 ps) and no hold paths in ``shift``. Listed here,
  traced and fixed in R12.

Release
=======

Only the lane's ``--release`` run was taken. It passes, with its figures
within 2% of the recorded run's:

.. code-block:: text

   SIGNOFF PASS skew_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

It ran beside the top's recorded run with 2 cores, and a first try was stopped by
our memory guard when free memory fell below 5 GB, which kept the top's run
whole. The top's ``--release`` run takes about an hour after its recorded
run and did not fit in the session, so release 1.0 is not taken.

Not done: the study of the top's 20 ps hold margin against extraction, which
waits for both levels to pass as they now do, and a CI run of our own from
an empty folder (CI at landing measures it).
