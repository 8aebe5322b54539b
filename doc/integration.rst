=======================================
Vetiver-TST: notes for chip integration
=======================================

Vetiver-TST (``skew_tracker``) is one hard block, 470.3 x 226.8 um in the
build of R13. Eight copies of the lane (``skew_lane``, 47.4 x 142.4 um)
stand in a row along the south edge, and the top's logic and its 14 SRAMs
fill a band along the north edge. The samples enter from the south and the
tap sets leave to the north. The register port and the resets sit on the
west edge, the test pins and ``divider_phase`` on the east edge. The block
routes on M1 to M7 and takes its supply on M9. Ports and registers are in
the interface description and the behaviour is in the plan.

We give here what the chip team needs to place, feed and time the block.
Every figure names the run that made it. R13 is the clean build of
``1b53ffc`` with its whole sign-off runs, and R17 the clean build of
``7757162``, with the register port's mend, and its whole sign-off runs.
The lane of R17 is rebuilt from the RTL and flow of R13, and its sign-off
figures repeat R13's.

Clocks
======

.. csv-table::
   :header: "clock", "source", "period (ps)", "pin"

   "``clk_core``", "port, from the chip PLL", "675.7", "north centre"
   "``clk_half``", "root gates, divide by 2", "1351.4", ""
   "``clk_quarter``", "root gates, divide by 4", "2702.8", ""
   "``scan_clk``", "port, used in shift only", "5000", "north centre"

The block builds its own tree from the ``clk_core`` pin, so the chip's tree
ends at that one pin. A test multiplexer selects ``scan_clk`` while
``test_mode`` is 1, and the root then drives 27 identical clock gates,
three above each lane and three for the top. Insertion counts from the pin
to the register clock pins, with both levels' extracted wires.

.. csv-table::
   :header: "figure (ps)", "limit", "R17, SS", "R17, FF"

   "insertion, ``clk_core``", "650", "505.9", "300.4"
   "insertion, ``clk_half``", "765", "573.8", "352.7"
   "insertion, ``clk_quarter``", "765", "536.7", "316.6"
   "skew across the block, core / half / quarter", "120", "13.1 / 82.7 / 52.1", "10.3 / 66.8 / 37.7"
   "24 lane clock pins within", "20", "11.8", "6.9"
   "cross-clock register pairs, worst", "120", "46.5", "42.8"

These come from ``make clock-report`` on the build of R17, which passed at
both corners. The wider ``clk_half`` spread lies between the top's own
``clk_half`` registers, whose mean arrival is 294.2 ps at FF, and the
lanes', at 268.8 to 275.1 ps. The routed top's tree came out later than its estimate, and the pads
in front of its gates can only add delay.

Divided clocks
--------------

Every rising edge of ``clk_quarter`` is also one of ``clk_half`` and
``clk_core``. The divided clocks are pulses one ``clk_core`` half-period
wide, and every register uses the rising edge only. A two-bit phase counter
picks the edges that the divided gates pass, and ``divider_phase`` carries
it from a register on the top's ``clk_core`` gate, as below.

.. csv-table::
   :header: "``divider_phase`` after a ``clk_core`` edge", "the next ``clk_core`` edge is also an edge of"

   "0", "nothing else"
   "1", "``clk_half``"
   "2", "nothing else"
   "3", "``clk_half`` and ``clk_quarter``"

The counter runs free, also through every reset. It is loaded with 0 in the
first ``clk_core`` cycle after a joint reset ends, a joint reset being a
time in which ``rst_n`` and ``s_axi_aresetn`` are both asserted, so the load
comes when the first of the two is released. Loading 0 never shortens a
divided period. At that one point the next divided edge comes 0 to 3
``clk_core`` periods late, and from then on the table holds. Before the
first joint reset has ended the counter's phase is unknown, so the chip must
assert both resets together at power-up.

Resets
======

Both resets are asynchronous and active low. Each passes a two-stage
synchronizer in every domain that it resets, with asynchronous assertion
and synchronous release, so ``clk_core`` must run through the reset.
Registers that no reset clears (the register file's decisions, the tap-set
lookups' firmware side, the phase counter and the lane gates) see the resets
through level synchronizers without an asynchronous pin, so no SRAM pin
changes between edges when a reset asserts. The constraints bound each reset
to one ``clk_core`` period from its pin to every synchronizer.

.. csv-table::
   :header: "reset", "minimum length", "clears", "leaves alone"

   "``rst_n`` alone", "32 ``clk_core`` cycles", "the datapath, the lanes' loop state and ``interp_phase`` (to 0)", "the register file and port, the phase counter, SRAM contents"
   "``s_axi_aresetn`` alone", "32 ``clk_core`` cycles", "the register port and file, so every lane stops at its next block boundary", "the datapath, the phase counter, SRAM contents"
   "both", "32 ``clk_core`` cycles", "all of the above, and the phase counter is loaded as the joint reset ends", ""

At power-up both resets must be asserted together for at least 32
``clk_core`` cycles. An access to the datapath that executes while the
register file sees ``rst_n``, from the second ``clk_half`` edge after it
asserts to the second after its release, is answered SLVERR. While
``s_axi_aresetn`` is asserted, and until the third ``clk_half`` edge after its
release, the three ready outputs of the register port stay low. Neither reset alone
changes the divided clocks. In shift the tester holds both resets high.

A register-port write answered OKAY has landed and one answered SLVERR has
had no effect, also when ``rst_n`` meets a tap-set write on its way to the
SRAM. A read answered SLVERR returns 0. When ``s_axi_aresetn`` drops an
access, no response is given and a tap-set entry then holds either the old or
the new word, so firmware should read it back or write it again. The
interface description gives the outcome for each step of an access.

Port budgets
============

The block takes the budgets below at its pins, in ps of the named clock.
Each counts from the mean arrival of that clock at the block's registers,
not from the ``clk_core`` pin (design review, DR-10). The chip's tree must
therefore bring the block's registers level with those of its neighbours.
In R13 that puts the ``clk_core`` pin about 465 ps (SS) and
276 ps (FF) ahead of the neighbours' registers. The register port's
inputs end at the top's own ``clk_half`` registers, which arrive about
17 ps after the block's mean at FF, and the top pads their hold for 35 ps. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 4 fF.

.. csv-table::
   :header: "ports", "edge", "clock", "mode", "input (ps)", "output (ps)"

   "``sample_data``, ``sample_valid``", "south", "``clk_core``", "func", "300", ""
   "``tapset_taps``, ``tapset_delay``, ``tapset_valid``", "north", "``clk_quarter``", "func", "", "1350"
   "``s_axi_*``", "west", "``clk_half``", "func", "550", "550"
   "``divider_phase``", "east", "``clk_core``", "func", "", "300"
   "``scan_in``, ``scan_out``", "east", "``clk_core``", "func", "100", "100"
   "every signal port", "all", "``scan_clk``", "shift", "2500", "2350"

The budgets of the samples, the tap sets and the register port are
locked by the specification. In ``func`` nothing outside samples the chain
ends, so they keep 100 ps for the pin and its wire and only their hold is
timed.

Scan
====

The block has 32 chains of muxed-D scan flops. Top chain k runs through
chain k mod 4 of lane k / 4 (1,257 flops) and then through a share of the
top's 5,859 scan flops. In R17 29 chains hold 1,440 flops and three
hold 1,441, against a limit of 1,500. Low-transparent lockup latches on
the launching clock join every change of clock. There are 7 in each lane
and 60 at the top, 32 of them behind the lane segments and 28 at clock
changes within the top's segments. The eight flops of the
four reset synchronizers are on no chain, because the kit has no scan flop with
an asynchronous pin. The eight flops of the four level synchronizers, which
sample the resets, are kept off the chains too, so that no chain ends on a
synchronizer's first stage.

In shift ``test_mode`` is 1, which selects ``scan_clk`` at the test
multiplexer and holds every clock gate open, so every register runs on
``scan_clk`` at 200 MHz. ``scan_en`` at 1 shifts the chains. It is timed as
an input against ``scan_clk``, so its tree must settle within the tester's
budget above. In functional operation ``test_mode``, ``scan_en`` and
``scan_clk`` must be held low.

Spare cells
===========

The top carries spare cells for metal-only changes. They stand in 47
clusters of nine cells, 423 cells in all, on a 48 um grid over the top's
rows. A grid point that falls on a lane or an SRAM moves along its row or
column to the nearest free row, up to 24 um, or is dropped. In R16 every top
register lies within 31.4 um of a cluster at global placement. The lanes have
no spare cells.

.. list-table::
   :header-rows: 1

   * - cells of one cluster
     - count
     - use
   * - ``DFFHQNx1``
     - 2
     - flip-flop, no scan
   * - ``INVx2``
     - 2
     - inverter, or the select's complement for a multiplexer
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - gates
   * - ``AO22x1``
     - 1
     - 2-input multiplexer with one inverter, as the kit has no
       multiplexer cell
   * - ``AO21x1``
     - 1
     - AND-OR
   * - ``TIELOx1``
     - 1
     - ties every input of the cluster low

A cluster's cells are named ``spare_C_I`` (cluster C, cell I) and its tie
net ``spare_tie_C``. Every output is left open. The gates and the tie are
``dont_touch``, so no repair sizes or removes them. The flops are created
after the scan chains are stitched and have their clock pin tied low, so
they are on no chain and no timed path. A change that uses a spare must cut
its inputs from the tie net. Size figures count spare cells apart from the
logic.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The lanes' M6 straps
are their supply pins, and the top adds M7, M8 and M9 over the whole block.

.. csv-table::
   :header: "layer", "level", "width (um)", "pitch (um)", "role"

   "M1, M2", "both", "0.018", "0.54", "rails on the cell rows"
   "M5", "both", "0.12", "5.4", "straps"
   "M6", "both", "0.288", "5.4", "straps, the lanes' supply pins"
   "M7", "top", "0.544", "5.4", "lands on the lanes' M6 pins"
   "M8", "top", "2.0", "6.0", "mesh"
   "M9", "top", "2.0", "6.0", "mesh and feed points"
   "M5, M6 over each SRAM", "top", "0.504, 0.544", "1.44, 1.536", "the SRAM's own straps, joined to M7"

The M9 straps of ``VSS`` lie at x = 2.08 + 6k um and those of ``VDD`` at
x = 5.08 + 6k um. The chip feeds the grid at bump sites on every fourth
strap of each net, 24 um apart, ``VDD`` at x = 5.08 + 24i and ``VSS`` at
x = 14.08 + 24i, in rows at y = 12.5 + 25j um. These are the points that
the IR check uses, and ``make feed-points`` checks each against the routed
straps.

.. csv-table::
   :header: "part of the path", "limit", "measured"

   "a lane, from its M6 pins", "1.0%", "0.35% (R13)"
   "the top, from the bumps to the lanes' pins", "1.5%", "0.78% VDD, 0.67% VSS (R13)"
   "bump to a lane cell, in all", "2.5%", "1.13% (R13, the sum of both levels)"

The SRAM power is not measured. The limits add 2.5 mW to each macro's power
from its own typical Liberty view, so an SRAM counts as 3.6 to 6.6 mW in the
IR check, more than the 2.5 mW that the specification assumes. In the workload window of R13 the block drew 183.8 mW (183.9 mW in R12, of which 175.0 mW in macros, the lanes and the SRAMs).

SRAM views
==========

The kit's views of both SRAM macros (``fakeregfile_128x64`` and
``fakeram_256x64``) are typical only, and they stand in at the slow and the
fast corner alike. The constraints derate the SRAMs' own delays by 10% each
way. Every timing figure of a path into or out of an SRAM, the SRAM power,
the block's total power and the top's IR drop are therefore estimates.

Idle power
==========

Idle power may be at most 15% of full load, both taken as standard-cell
power at the typical corner. ``make idle-power`` simulates the bench's
workload on the routed netlists of both levels and writes the activity of
two windows. In the full-load window all eight lanes run six block rounds.
In the idle window every lane is stopped with its gates closed, and the
register port answers a read every 40 ``clk_half`` cycles. Power is read
flat with both levels' extracted wires. It counts the standard cells of
both levels with their clock trees and leaves out the 14 SRAMs. At least
95% of the cell pins must carry simulated activity.

.. csv-table::
   :header: "databases", "full load (mW)", "idle (mW)", "idle share", "limit"

   "routed levels of R08", "108.3", "12.5", "11.57%", "15%"
   "routed levels of R11", "108.88", "12.67", "11.63%", "15%"
   "routed levels of R12", "108.77", "12.56", "11.55%", "15%"
   "routed levels of R13, as recorded", "108.92", "12.71", "11.67%", "15%"
   "routed levels of R13, measured again", "108.723", "12.540", "11.53%", "15%"
   "R13 lane and the ECO top of R14", "108.727", "12.539", "11.53%", "15%"
   "routed levels of R16", "108.580", "12.555", "11.56%", "15%"
   "routed levels of R17", "108.564", "12.532", "11.54%", "15%"

The R17 figure, from ``make idle-power`` in its whole run, is the hand-off
figure.

Partition abstracts
===================

The top sees each lane through views of the finished lane. Each corner's
Liberty is written in a session of its own, from the lane's constraints
without the driving cell, after the lane's extracted wires are written as
SPEF and read back, so the views carry the lane's clock trees with their
wires.

.. csv-table::
   :header: "view", "the top's flow", "the top's sign-off"

   "Liberty", "slow, fast", "slow, typical, fast"
   "LEF", "placement and routing", "every layout check"
   "GDS", "merge", "every layout check"

The top's timing on the abstracts and the flat timing across both levels
(``make flat-timing``) both pass in R17, as below.

.. csv-table::
   :header: "check", "the top's sign-off on the views", "flat across both levels"

   "setup, SS", "+58.3 ps (R17)", "+34.4 ps (R17)"
   "hold, FF", "+1.6 ps (R17)", "+3.4 ps (R17)"

The top's sign-off times only its own paths, and a path into a lane only up
to the lane pin, against the view's arc. The flat run times every path
whole, with the port budgets counted from the mean arrival over both
levels. The two readings of a port budget differ where a level's own
registers arrive away from the whole block's mean. The top's ``clk_half``
registers arrive about 20 ps after the lanes', which set the block's mean,
so the top's ECO pads the register port's inputs as if their budget began
35 ps earlier. In R17 the worst flat setup lies inside a lane (+34.4 ps at
SS), and the worst across a lane pin is a sample path (+56.4 ps). The worst
flat hold is a write data pin of an accumulator SRAM (+3.4 ps at FF), and
the worst across a lane pin is a tone product into an accumulator (+9.2 ps
at FF).

Hand-off views
==============

``make handoff`` writes the views of both levels from their finished
databases into ``build/handoff/LEVEL``. The top's GDS holds the lanes'
layouts. The SDC files stand alone: each port delay is written against the
register that the constraints' mean clock arrival chose, so no file needs
the sign-off's timing procedures. The ASAP7 kit has one set of extraction
rules, so the three SPEF files of a level carry the same wires.

.. csv-table::
   :header: "view", "lane (``skew_lane``)", "top (``skew_tracker``)"

   "layout", "``skew_lane.gds``", "``skew_tracker.gds``, lanes merged"
   "abstract", "``skew_lane.lef``, the one the top was laid out with", "``skew_tracker.lef``"
   "timing", "``skew_lane_{slow,typical,fast}.lib``", "``skew_tracker_{slow,typical,fast}.lib``"
   "netlist", "``skew_lane.v``, ``skew_lane_pg.v`` with supply pins", "``skew_tracker.v``, ``skew_tracker_pg.v``"
   "parasitics", "``skew_lane_{slow,typical,fast}.spef``", "``skew_tracker_{slow,typical,fast}.spef``"
   "constraints", "``skew_lane_func.sdc``, ``skew_lane_shift.sdc``", "``skew_tracker_func.sdc``, ``skew_tracker_shift.sdc``"

``make handoff-check`` reads each hand-off SDC alone in a fresh session of
the layout tool, and reads the top's files in the sign-off's own timer
against the sign-off run's layout, parasitics and copies of the sequential
libraries. The project's own constraint file, which sources the sign-off's
procedures, is refused. In R17 the sign-off's timer on the hand-off SDC
gives all 12 figures (setup and hold, both modes, three corners) within
0.36 ps of the sign-off run.

Two points matter to a team that times the block with these files:

- The kit's ICG cells carry a conditional fall arc from CLK to GCLK beside
  an unconditional one. OpenSTA drops the unconditional arc wherever the
  condition holds, so a gate whose enable or test enable is held at 1
  passes no rising edge, and every register behind it goes untimed. That
  is every register in ``shift``. The sign-off times with copies of the
  sequential libraries in which that arc has no condition, and so must any
  timer that reads the hand-off SDC.
- The hand-off SPEF comes from the layout tool's own extraction, without
  the sign-off's via resistances. With it the layout tool reads hold within
  0.5 ps of the sign-off and setup 2.6 to 13.2 ps lower (R13). With the sign-off's
  own parasitics the layout tool reads hold within 0.2 ps, and setup within
  1.1 ps at SS and 4.5 to 5.9 ps lower at TT and FF in ``func``, which was
  not traced (R12).

Sign-off state
==============

Both levels are signed off in R17, the clean build of ``7757162``: the
whole sign-off of each gives SIGNOFF PASS in both modes and at every
corner, and every check of our own passes. R17 is not a release; releases
1.0 (``07589b8``) and 1.1 (``5cc9de5``) are listed in the README. What
rests on estimates is listed under SRAM views, and the known weaknesses
are in the design review.
