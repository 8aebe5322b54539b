=====================================================================
R17: register port, a read held behind writes and the datapath reset
=====================================================================

Two faults of the top's register port were found by working cases through
the RTL of R16. Both are mended in one RTL change, and the top is laid out
again from RTL with the R16 flow. The lane's RTL and flow are unchanged,
and its sign-off figures repeat R13's.

Faults
======

A read whose address the port held started only in a cycle with no complete
write held (``read_start = ~busy & ar_full & ~(aw_full & w_full)``). The
write holding registers refill while a transfer runs, so a master that keeps
two writes outstanding held every read back without bound. The new
``registers`` cases offer a read of ``ID`` with the first write of such a
stream of ``TONE_THRESHOLD`` writes, and 1 to 20 cycles into it. On the R16
RTL the run fails:

.. code-block:: text

   ERROR at 2205.112 ns: read of ID offered in cycle 0 of a write stream has
   no data after 200 clk_half cycles, 40 write responses since its address
   was taken

``rst_half_n`` asserts between ``clk_half`` edges, and the tap-set lookups'
firmware issue read it as data (``fw_issue = fw_req & rst_half_n & ...``), so
the SRAM's enable and write enable fell at the instant that ``rst_n`` fell.
The register file read the same net in its refusals, its waiting branch and
its requests, in registers that only ``s_axi_aresetn`` clears. Each SRAM
model now asserts that every pin changes only just after a rising edge of its
clock, and the ``resets`` runs end with ``rst_n`` alone asserted in each
``clk_core`` cycle of a tap-set write and of a read of each memory window. On
the R16 RTL both ``resets`` runs fail:

.. code-block:: text

   %Error: fakeram_256x64.v:41: Assertion failed in
   skew_tracker_tb.dut.u_tapset_ram2.u_macro: an input changed at
   11907.112 ns, away from the rising edge of clk at 11906.726 ns

The message has since been reworded from "input" to "pin" (see below).

Fixes
=====

- A one-bit turn flag in the register port lets a read that was held when a
  write started go next. A read and a write held at the same decision still
  go write first. At most one write now starts after the port takes a read's
  address, and the new cases read at most two write responses between a
  read's address handshake and its data.
- A level synchronizer (two flops without an asynchronous pin) brings
  ``rst_n`` into ``clk_half`` as ``datapath_live``. The register file's
  decisions and requests and each lookup's firmware issue and acknowledge read
  only that register, so a tap-set write, its acknowledge and the answer
  change at the same edge.
- The clock generator's registers that no reset clears read the resets
  through level synchronizers of ``top_clk_core`` as well: the phase
  counter's joint reset (from ``rst_n`` and ``s_axi_aresetn``) and the lane
  gates' reset request. The gates now open two ``clk_core`` cycles later in
  a reset and close two cycles later after it.
- The eight level-synchronizer flops stay off the scan chains, like the
  eight flops of the four reset synchronizers, so that no chain ends on a
  first stage (``floorplan_post.tcl`` puts them back to plain flops after the
  scan swap, and stops unless it finds exactly eight).
- Flat timing names the three first stages that ``rst_n`` and
  ``s_axi_aresetn`` reach among its explained unconstrained endpoints. They
  are bounded by the reset ports' max delay.

On the mended RTL every bench run passes (16 of 16, design 14 of 14).

The sign-off bench allows at most twelve runs and no reach into the design,
so the first form of the pin check, bound into the models from the bench,
could not run there. The new cases therefore end the existing ``registers``
and ``resets`` runs and also stand alone as ``+test=read_stream`` and
``+test=sram_edges``, and the pin check lives in the SRAM models.

The first whole sign-off run of this change (on ``aa8327f``) failed the
top's mutant step before any mutant ran: the stub that the step writes for
each macro model kept the text after the word "input" inside the
assertion's message, and the stub could not be read. With the messages
saying "pin", the top's design, bench and mutant checks pass. That run was
stopped during the top's DRC, and the whole run below was started again from
a clean checkout.

Layout
======

The top was laid out again from RTL with the R16 flow and settings.
``make trace-buffers`` on the routed top counts these added cells against the
synthesized netlist. The classes sum to the growth of 6,080 placed cells,
the spares included.

.. list-table::
   :header-rows: 1

   * - class
     - R16
     - R17
   * - hold buffers
     - 707
     - 795
   * - slew, load and length buffers
     - 992
     - 1,009
   * - setup rebuffering
     - 1,521
     - 1,598
   * - port buffers
     - 1,793
     - 1,792
   * - tie cells
     - 46
     - 43
   * - clock tree buffers, trunk, latch branches, SRAM clock buffers and pads
     - 461
     - 426
   * - scan lockup latches
     - 60
     - 60
   * - rebuilt logic and removed buffers
     - -119
     - -66
   * - growth of logic
     - 5,461
     - 5,657
   * - spare cells
     - 423
     - 423

The synthesized top has 23,286 cells (23,845 in R16) and the routed top
28,943 logic cells and 423 spares (29,306 and 423 in R16).

Sign-off
========

``make -k -j3 signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout
of ``7757162`` with an empty build folder, started at 03:31 and ended at
05:20 (UTC). Every step exited 0:

.. code-block:: text

   SIGNOFF PASS skew_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS skew_tracker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   clock-report: 0, flat-timing: 0, placement-legal: 0, feed-points: 0,
   checks-function: 0, handoff: 0, pin-table: 0, idle-power: 0,
   loop-latency: 0, skew_lane: 0, skew_tracker: 0, handoff-check: 0

The clean checkout stood outside the project's folder, so ``lock`` had
nothing to compare with. ``signoff lock`` in the project's folder passed
(323 locked files equal, no pending row outside the locked list).
``runs/signoff.csv`` holds the rows that this run recorded. The final
netlists of both levels equal those of the working build byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - R16
     - R17
   * - synthesized cells at the top
     - 23,845
     - 23,286
   * - placed cells at the top
     - 29,306 and 423 spares
     - 28,943 and 423 spares
   * - cell area at the top (um2, spares included)
     - 4,331.8
     - 4,307.6
   * - top's standard-cell power, sign-off workload window (mW)
     - 8.687
     - 8.680
   * - whole block's standard-cell power at full load, typical (mW)
     - 108.580
     - 108.564
   * - idle power
     - 12.555 mW, 11.56%
     - 12.532 mW, 11.54%
   * - top sign-off setup, SS, ``func`` / ``shift`` (ps)
     - +37.8 / +448.5
     - +58.3 / +398.6
   * - top sign-off hold, FF, both modes (ps)
     - +2.2
     - +1.6
   * - flat setup, SS, ``func`` / ``shift`` (ps)
     - +34.4 / +444.5
     - +34.4 / +400.9
   * - flat hold, FF, both modes (ps)
     - +3.2
     - +3.4
   * - skew across the block, SS, core / half / quarter (ps)
     - 23.1 / 64.0 / 56.4
     - 13.1 / 82.7 / 52.1
   * - insertion, SS, core / half / quarter (ps)
     - 515.3 / 554.3 / 542.9
     - 505.9 / 573.8 / 536.7
   * - static IR drop at the top, VDD
     - 0.86%
     - 0.87%
   * - wire length at the top (um)
     - 490,298
     - 496,050
   * - coverage at the top, lines / branches
     - 99.5 / 98.4%
     - 99.5 / 98.4%
   * - mutants at the top, all / control
     - 93.3 / 95%
     - 93.3 / 90%
   * - hand-off SDC against sign-off, worst of 12 figures
     - 0.38 ps
     - 0.36 ps

Hold at the fast corner keeps only 1.6 ps at the top (3.4 ps flat). The
flow pads only the estimate's measured error beyond the 10 ps hold
uncertainty, as in R16, and the top was not tuned further. The
``clk_half`` skew across the block rose to 82.7 ps at SS, within the
120 ps limit, between the top's own ``clk_half`` registers and the lanes'.
On this top the global route estimate that repair uses promised more hold
than extraction by up to 12.3 ps on 95% of the 200 worst hold endpoints at
FF, and by 12.7 ps at worst (1.2 and 5.8 ps in R16), almost all of it in the
launch and capture clock arrivals (``make trace-buffers``, estimate report).
Sign-off hold stays positive, and the cause was not traced further.

The top's mutant run drew survivor 100, a lookup's ``fw_pending`` cleared
while the datapath is live. As traced, it only repeats a firmware read of
the same word and changes no output. The design review lists it.

CI
==

``.ci/run`` ran on ``7757162`` in a fresh clone with an empty home and
build folder (``env HOME= bash -c .ci/run``), beside the top's sign-off run
above. All 20 steps passed, in about 20 minutes (04:48 to 05:08 UTC); the
longest was the top's function group (1,226 s). The machine's used memory
peaked at 40.8 of 47 GB with both runs, sampled every 10 s, and nothing was
killed. CI's processes ran with the highest OOM score, so that a shortage
would have stopped CI first.
