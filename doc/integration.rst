=======================================
Vetiver-TST: notes for chip integration
=======================================

Vetiver-TST (``skew_tracker``) is one hard block, 470.3 x 226.8 um in the
present build. Eight copies of the lane (``skew_lane``, 47.4 x 142.4 um)
stand in a row along the south edge, and the top's logic and its 14 SRAMs
fill a band along the north edge. The samples enter from the south and the
tap sets leave to the north. The register port and the resets sit on the
west edge, the test pins and ``divider_phase`` on the east edge. The block
routes on M1 to M7 and takes its supply on M9. Ports and registers are in
the interface description and the behaviour is in the plan.

We give here what the chip team needs to place, feed and time the block,
which is not signed off yet. Every figure names the run that made it, and
"present build" marks figures measured on the present commit's databases.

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
   :header: "figure (ps)", "limit", "R09, SS", "present build, SS", "present build, FF"

   "insertion, ``clk_core``", "650", "506", "506.8", "300.7"
   "insertion, ``clk_half``", "765", "508", "513.7", "299.7"
   "insertion, ``clk_quarter``", "765", "498", "503.4", "294.7"
   "mean ``clk_core`` arrival, top / lanes", "", "470.0 / 467.6", "473.1 / 468.5", "276.8 / 277.5"
   "skew across the block, core / half / quarter", "120", "13 / 19 / 12", "15.0 / 26.1 / 16.9", "11.5 / 18.1 / 15.7"
   "cross-clock register pairs, worst", "120", "18", "16.5", "12.2"

The present build's figures come from ``make clock-report``, which passed
at both corners.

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
and synchronous release, so ``clk_core`` must run through the reset. The
constraints bound each reset to one ``clk_core`` period from its pin to
every synchronizer.

.. csv-table::
   :header: "reset", "minimum length", "clears", "leaves alone"

   "``rst_n`` alone", "32 ``clk_core`` cycles", "the datapath, the lanes' loop state and ``interp_phase`` (to 0)", "the register file and port, the phase counter, SRAM contents"
   "``s_axi_aresetn`` alone", "32 ``clk_core`` cycles", "the register port and file, so every lane stops at its next block boundary", "the datapath, the phase counter, SRAM contents"
   "both", "32 ``clk_core`` cycles", "all of the above, and the phase counter is loaded as the joint reset ends", ""

At power-up both resets must be asserted together for at least 32
``clk_core`` cycles. While ``rst_n`` is asserted the register port answers
every access to the datapath with SLVERR. While ``s_axi_aresetn`` is
asserted, and until the third ``clk_half`` edge after its release, the
three ready outputs of the register port stay low. Neither reset alone
changes the divided clocks. In shift the tester holds both resets high.

Port budgets
============

The block takes the budgets below at its pins, in ps of the named clock.
Each counts from the mean arrival of that clock at the block's registers,
not from the ``clk_core`` pin (design review, DR-10). The chip's tree must
therefore bring the block's registers level with those of its neighbours.
In the present build that puts the ``clk_core`` pin about 469 ps (SS) and
278 ps (FF) ahead of the neighbours' registers. Every input is driven by a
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
top's 5,858 flops. In the present build 30 chains hold 1,440 flops and
chains 15 and 31 hold 1,441, against a limit of 1,500. Low-transparent
lockup latches on the launching clock join every change of clock. There
are 7 in each lane and 65 at the top, 32 of them behind the lane segments
and 33 at clock changes within the top's segments.

In shift ``test_mode`` is 1, which selects ``scan_clk`` at the test
multiplexer and holds every clock gate open, so every register runs on
``scan_clk`` at 200 MHz. ``scan_en`` at 1 shifts the chains. It is timed as
an input against ``scan_clk``, so its tree must settle within the tester's
budget above. In functional operation ``test_mode``, ``scan_en`` and
``scan_clk`` must be held low.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The lanes' M6 straps
are their supply pins, and the top adds M7, M8 and M9 over the whole block.

.. csv-table::
   :header: "layer", "level", "width (um)", "pitch (um)", "role"

   "M1, M2", "both", "0.018", "0.54", "rails on the cell rows"
   "M5", "both", "0.12", "5.4", "straps"
   "M6", "both", "0.288", "5.4", "straps, the lanes' supply pins"
   "M7", "top", "0.544", "10.8", "lands on the lanes' M6 pins"
   "M8", "top", "1.6", "25.0", "mesh"
   "M9", "top", "1.6", "25.0", "mesh and feed points"

The M9 straps of ``VDD`` lie at x = 8.68 + 25k um and end at y = 209.5 um,
those of ``VSS`` at x = 6.08 + 25k um and end at y = 206.9 um. The IR check
feeds the grid at bump sites on every second strap of each net, ``VDD`` at
x = 8.68 + 50i and ``VSS`` at x = 31.08 + 50i, in rows at y = 15, 65, 115,
165 and 200 um. The last ``VSS`` column sits on the last strap at
x = 456.08 um, because 481.08 um would lie outside the die.

.. csv-table::
   :header: "part of the path", "limit", "measured"

   "a lane, from its M6 pins", "1.0%", "0.36% (R09)"
   "the top, from the bumps to the lanes' pins", "1.5%", "not judged (R10)"
   "bump to a lane cell, in all", "2.5%", ""

The SRAM power is not measured. Each of the 14 macros counts as 2.5 mW in
the limits, 35 mW in all. In the workload window of R10 the block drew
183.1 mW, of which 173.7 mW in macros (the lanes and the SRAMs).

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
   "present build", "108.5", "12.5", "11.50%", "15%"

The first figure was taken on the databases of R08, before the clock
balance of R09. The second comes from ``make idle-power`` on the present
build, with every cell pin annotated. Neither run was on the databases of
R10.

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
(``make flat-timing``) both pass on the databases of R09.

.. csv-table::
   :header: "check", "the top's sign-off on the views", "flat across both levels"

   "setup, SS", "+30.2 ps (R10)", "+21.3 ps (R09)"
   "hold, FF", "+13.9 ps (R10)", "+10.8 ps (R09)"

The top's sign-off times only its own paths, and a path into a lane only up
to the lane pin, against the view's arc. The flat run times every path
whole, with the port budgets counted from the mean arrival over both
levels. The records show that before the balance of R09 the worst flat
paths were sample paths from the south pins into the lanes' capture
registers, which neither level times whole. They do not name the paths
behind the +21.3 and +10.8 ps figures, so the difference is not explained
by the records.

In the present build the worst flat setup path is again a sample path
(``sample_data[630]`` into lane 4, +13.9 ps at SS), and the worst flat hold
in ``func`` is at a scan input inside lane 6 (+10.8 ps at FF). In ``shift``
the present build misses hold at one endpoint, ``scan_en`` into a flop of
``u_accum7``, by 68.3 ps at SS and 42.7 ps at FF. R09's flat run did not
show this, and it is not yet traced.

Hand-off views
==============

The list of views handed to the chip team is given by ``make handoff``.

.. csv-table::
   :header: "view", "file", "level", "corner"

   "to be filled from the release run", "", "", ""

Not signed off
==============

These items stand in the sign-off's pending list at the time of writing,
and the release run will update this section.

.. csv-table::
   :header: "level", "check", "state"

   "lane", "netlist simulation", "``test=limits`` fails on both netlists from some starts. The phase counter was not loaded by the first joint reset when its two registers powered up at one."
   "lane", "electrical", "18 pins of the ``scan_en`` tree have a slew of up to 380.4 ps against 320 ps."
   "lane", "record", "Not recorded until a whole run passes its function checks."
   "top", "netlist simulation", "``test=limits`` fails from some starts, with the same cause."
   "top", "levels", "Waits for the lane's whole run to pass."
   "top", "placement", "The sign-off's own check stops on the top's fence over a gap in the rows. ``make placement-legal`` finds both levels legal."
   "top", "IR drop", "Not judged in R10, because the feed points missed the M9 straps. They now sit on the straps and wait for a rerun."
   "top", "record", "Not recorded until a whole run passes its function checks."
