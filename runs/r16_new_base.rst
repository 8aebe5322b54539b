=======================================================
R16: new base of the top, buffers traced and recovered
=======================================================

The new base carries the tap-set write fix of R14 in ``rtl/`` and its reset
test in the bench, so the top is built from the RTL of release 1.1 with no
ECO. Before changing the flow we traced every cell that the top's flow
adds to the synthesized netlist on the routed top of release 1.1, and fixed
each class at its cause. The lane is unchanged.

Trace of release 1.1
====================

``make trace-buffers TRACE_TOP=...`` on the routed top of release 1.1 (the
R13 design) counts the added cells by instance name and master against the
synthesized netlist. The classes add up to the growth of 14,595 cells
exactly. For the repair buffers the script takes them out again, routes
globally and times each net from its first driver to its loads at the slow
corner, so the limit that each buffer answers can be read. Hold buffers are
grouped by start, end and clocks, with the fast corner's clock arrivals.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - where added
     - cause
   * - hold buffers
     - 4,883
     - 1,658 clock tree, 3,122 global route, 103 ECO
     - repair kept slack in hand at ends that already met the 10 ps margin
       (after global routing 289 ends missed, yet 3,122 buffers went in);
       1,975 sit on writes into SRAMs, whose model asks 50 ps of hold and
       whose clock came 46 ps after the writing registers
   * - slew, load and length buffers
     - 4,327
     - 290 placement, 4,037 global route
     - the layout tool's crosstalk cure on nets into or over lanes and
       SRAMs (RSZ-9972, 3,678 nets), which no limit asks for; only 198
       buffers answer a slew or length limit when they are taken out
   * - setup rebuffering (``rebuffer*``)
     - 2,754
     - 2,528 placement, 226 clock tree
     - timing-driven placement's virtual repair, mostly on nets among the
       top's own logic in the band and the gap under it
   * - port buffers
     - 1,744
     - placement
     - the flow's port buffering, one per port
   * - tie cells
     - 558
     - floorplan
     - one tie for each tied pin; 512 hold the write masks of the eight
       accumulator SRAMs high
   * - clock structure
     - 406
     - clock tree
     - the clock plan's trees, trunk, SRAM clock buffers and pads
   * - scan lockup latches
     - 62
     - placement
     - one at each change of clock in the chains
   * - rebuilt logic and removed buffers
     - -139
     - clock tree, placement
     - setup repair rebuilt 765 cells as 658, and 32 scan output buffers
       were taken out

The estimate that repair uses promised more hold than extraction by 1.17 ps
or less on 95% of the 200 worst hold endpoints of the fast corner, and by
5.84 ps at worst (mean -0.61 ps). The 10 ps margin therefore paid for far
more than the estimate's error, on top of the 10 ps hold uncertainty.

Fixes
=====

Each fix goes at the cause of one class. Every trial was judged on its
global route and repair logs before the next.

- **Crosstalk cure off.** The layout tool is told not to cure nets into or
  over blocks. Its slew and load repair still runs against every limit.
- **Hold repair at missing ends only, with margins from the measured
  error.** Hold repair pads only ends that miss the margin. The margin is
  2 ps on estimated wires and 3 ps in the ECO on extracted wires, where
  sign-off reads hold within 2.3 ps of the flow (R12). On the first trial
  with the cure off, the repair after global routing alone went from 2,794
  to 260 buffers when it stopped padding ends that already met the margin.
- **SRAM clock fed a level higher.** Each SRAM's own clock buffer now
  takes its input one level above the nearest leaf buffer, so the SRAM is
  clocked closer to the registers that write it (``u_accum_ram6``: 265.9
  against 288.4 ps at the fast corner, 6.7 ps of hold slack on its write
  address with no hold buffer).
- **Placement not timing-driven.** With the cure off the top's own paths
  had hundreds of ps of setup slack at placement, and timing-driven
  placement still left 3,177 buffers. Without it, slew repair adds about
  1,000 buffers at placement and setup repair after the clock tree about
  1,500, and on that trial the top's slack after its ECO rose from 13.7 to
  35.9 ps on the flow's extraction.
- **Shared mask ties.** Each group of 16 adjacent write-mask bits of an
  SRAM shares one tie. The shared ties and their nets are kept from repair,
  which would otherwise give every pin its own tie again (it added 480 back
  on the first trial).
- **Port buffers kept.** Setup repair took out port buffers as if they were
  inner ones. They are now kept through repair, which may still size them,
  and a port driven by a lone inverter counts as buffered.

Spare cells
===========

47 clusters of nine cells (two flops, two inverters, NAND2, NOR2, AO22,
AO21 and a tie) stand on a 48 um grid over the top's rows, 423 cells in
all, as the integration notes describe. At global placement every top
register lies within 31.4 um of a cluster, and the flow stops if one lies
further than 40 um. The lane was not rebuilt, so it has no spare cells;
that stays open.

After the fixes
===============

``make trace-buffers`` on the R16 top:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - R16
   * - hold buffers
     - 4,883
     - 707 (60 clock tree, 546 global route, 101 ECO)
   * - slew, load and length buffers
     - 4,327
     - 992 (987 placement)
   * - setup rebuffering
     - 2,754
     - 1,521 (1,498 setup repair after the clock tree)
   * - port buffers
     - 1,744
     - 1,793
   * - tie cells
     - 558
     - 46
   * - clock structure
     - 406
     - 461
   * - scan lockup latches
     - 62
     - 60
   * - rebuilt logic and removed buffers
     - -139
     - -119
   * - spare cells
     - 0
     - 423
   * - placed cells, spares apart
     - 38,555
     - 29,306 and 423 spares
   * - synthesized cells
     - 23,960
     - 23,845

Hold buffers now sit mostly on ``clk_half`` to ``clk_quarter`` paths among
top registers (205) and on the register port's inputs (171). Writes into
SRAMs take 141, with the SRAM clock 25.3 ps after the writing registers on
average instead of 45.7 ps.

The pictures ``doc/pictures/top_classes_r15.png`` and
``top_classes_r16.png`` (``make trace-picture``) show each class in its own
colour and every spare cluster. In release 1.1 hold buffers lined every
accumulator SRAM and repair buffers filled the gap under the band. In R16
the few hold buffers stand at two SRAMs and in the band, and the setup
rebuffering lies mostly in the gap.

The first full build on these fixes left the 32 synthesized buffers that
once drove the scan outputs low without a load, because repair now keeps
port buffers, and sign-off's structure check failed on the scan outputs'
nets. They are now taken out with their ties after global placement.

Sign-off
========

On the R16 build (``33534ff``, with only documents and one comment after it)
we ran the lane's and the top's sign-off with ``--record``, every check of
our own and the hand-off check. ``make signoff`` was started once, but the
top's sign-off stopped it when its structure check failed on the scan
outputs' buffers above. After that fix the top was rebuilt, and its
sign-off, our own checks and the gate-level runs were started by hand, the
sign-off on its own beside them. The lane's run of the first start stands,
as the lane did not change. Every step passed:

.. code-block:: text

   clock-report: 0  flat-timing: 0  placement-legal: 0  feed-points: 0  checks-function: 0
   idle-power: 0  loop-latency: 0  skew_lane: 0  skew_tracker: 0  handoff: 0  pin-table: 0
   handoff-check: 0
   SIGNOFF PASS skew_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS skew_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's goals read 29,729 placed cells (at most 32,923, that is 32,500
and the 423 spares), 4,331.8 um2 of cells (at most 4,700) and 8.687 mW of
standard-cell power in the workload window (at most 8.847). The hand-off
check read the hand-off SDC within 0.38 ps of the sign-off in all 12
figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R13, R15)
     - R16
   * - placed cells at the top
     - 38,555
     - 29,306 and 423 spares
   * - cell area at the top (um2, spares included)
     - 5,030.7
     - 4,331.8
   * - top's standard-cell power, sign-off workload window (mW)
     - 8.848
     - 8.687
   * - whole block's standard-cell power at full load, typical (mW)
     - 108.723 (R13), 108.727 (ECO)
     - 108.580
   * - idle power
     - 12.540 mW, 11.53%
     - 12.555 mW, 11.56%
   * - top sign-off setup, SS, ``func`` / ``shift`` (ps)
     - +26.1 / +377.4
     - +37.8 / +448.5
   * - top sign-off hold, FF, both modes (ps)
     - +11.0
     - +2.2
   * - flat setup, SS, ``func`` / ``shift`` (ps)
     - +4.8 / +364.2
     - +34.4 / +444.5
   * - flat hold, FF, both modes (ps)
     - +10.2
     - +3.2
   * - static IR drop at the top, VDD
     - 0.78%
     - 0.86%
   * - wire length at the top (um)
     - 512,625
     - 490,298
   * - lane sign-off setup / hold (ps)
     - +15.5 / +10.0
     - unchanged

Hold at the fast corner now keeps 2.2 ps at the top (3.2 ps flat), since
only the estimate's error is padded beyond the 10 ps hold uncertainty.
Setup rose at both levels' boundary and in flat timing. The whole block's
full-load power fell by 0.14 mW only: the lanes draw most of it, and the
top's own standard cells fell from 8.85 to 8.69 mW. IR drop rose from 0.78
to 0.86%, within the top's 1.5%.

The bench's windows moved 270 ns earlier in both levels' records, as the
locked bench now carries the tap-set write test. The release run of 1.2
from a clean checkout is still to come.

CI
==

CI ran on ``6caf781`` from a fresh clone with an empty home and build
folder (``env HOME= bash -c .ci/run``), now in three groups side by side.
All 20 steps passed in 1,082 s (18 minutes). The top's mutant run took
1,042 s and read 93.3% of all mutants and 95% of control mutants, with its
equivalence screen run to the end: one survivor was proved equivalent and
one set aside. The machine's used memory peaked at 33.8 of 47 GB, sampled
every 10 s. Nothing was killed for memory.

The CI clone built both levels from an empty folder, and its final
netlists of the lane and the top equal those of the R16 build byte for
byte, so the flow repeats exactly.

Release bars on the R16 build
=============================

To find a release fault before the release run, we ran ``signoff run
--release`` on the lane and the top of the R16 build, with their figures
compared with the rows just recorded. This is not the release run, which
must start from a clean checkout and an empty build folder. Both passed:

.. code-block:: text

   SIGNOFF PASS skew_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS skew_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, faults
