===============================================================
R08: top port buffers, SRAM clock pins, hold and the ECO stage
===============================================================

Run R06 left four misses at the top. We ran the placement, electrical,
clocks and slack groups of the sign-off on each new top, with 8 cores.

Port buffers. The flow does buffer all 48 AXI inputs, but timing-driven
global placement then takes 63 of those buffers out again as inner buffers,
and hold repair puts back only 15. A hook after global placement now finds
every switching port without a buffer (clocks, ports held by case analysis
and unread inputs aside), inserts one beside its pin and holds it. The ECO
stage checks again at the end and stops if any port is unbuffered. On the
R06 database the check reports the same 48 ports as the sign-off.

Clock slew. Every pin over the limit sat on one of eight leaf nets that also
carried an accumulator SRAM's two 25 fF clock pins, the worst a BUFx4 with
nine flops. Each SRAM now has its own BUFx12, fed from the input of its
nearest leaf buffer, so it stays level with its registers.

Hold. Detailed routing took up to 14 ps of hold from paths that the flow had
padded to 10 ps, so the top now pads hold to 20 ps. A scripted ECO stage on
the finished top reads extracted wires at both corners, runs
``repair_timing`` (hold margin 5 ps), locks every untouched cell around
``detailed_placement``, takes the wires off only the nets it touched and
routes them again incrementally. In this run it moved fast-corner hold from
+4.8 to +9.4 ps with 201 buffers, rerouted 457 nets, and left no router
violation.

Placement. ``check_placement`` in the sign-off stops with
``vector::_M_range_check: __n (which is 618) >= this->size() (which is 291)``.
The index comes from its fence-region check, which takes a row index as y
over the row height (618, inside the clock generator's fence) and looks it up
in the table of row edges, which has 291 entries because the rows over the
lanes are removed. Eight rows with a gap and one inverter in a fence give the
same error (32 >= 10); without the gap or without the fence it passes, and
giving the lane's master a site changes nothing. The layout tool's own
``check_placement`` finds the top legal. We list the item as a fault of the
command.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, top's registers)
     - R06
     - R08
   * - ports without a buffer
     - 48
     - 0
   * - clock slew at TT
     - 126.3 ps, 255 of 5,924 pins over
     - 33.3 ps, 0 of 5,929
   * - hold at FF
     - -3.0 ps
     - +12.7 ps
   * - setup at SS
     - +49.2 ps
     - +41.0 ps
   * - clock skew
     - 75.2 ps
     - 49.4 ps
   * - mean latency at SS
     - 383.8 ps
     - 408.6 ps
   * - port skew
     - 38.6 ps
     - 14.6 ps

Cost: the 20 ps margin raised the hold buffers from 4,432 to 6,095 after the
tree and from 660 to 2,148 after global route. A smaller margin was not
tried. The whole top, from synthesis to the GDS of the ECO result, takes
about two minutes on 8 threads.
