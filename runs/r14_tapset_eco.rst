=======================================================
R14: tap-set write ECO on the signed-off top
=======================================================

The first change after sign-off. The design review listed a weakness of
release 1.0: a tap-set write that reached ``tapset_lookup`` just before
``rst_n`` asserted could be written to the SRAM and still be answered
SLVERR. Firmware reads SLVERR as "not written", so its picture of the tap
table could go wrong. The change is made as an ECO. The frozen RTL, bench and
layout scripts stay as they are, ``make`` still rebuilds the signed-off top,
and the ECO is a patch in ``eco/`` with a layout stage on the routed top and
a sign-off configuration of its own (``signoff/skew_tracker_eco.toml``).

Failing run on the released RTL
===============================

The bench patch (``eco/bench.patch``) requires the old word after every
write answered SLVERR, however late the answer came, the new word after
every OKAY, and either word but never a mix after a write that the port's
own reset dropped. Each reset, alone and together, is still applied in each
``clk_core`` cycle of the handover (0 to 19). On the released RTL the reset
test fails with ``rst_n`` alone in cycles 7 to 12 on every seed tried (1 to
12, through the sign-off command's bench check), and never with
``s_axi_aresetn``. ``make eco-released-bench`` repeats it with seed 1 in the
simulator and requires the failure:

.. code-block:: text

   ERROR at 12086.880 ns: reset (rst_n 1, s_axi_aresetn 0) in cycle 7 of a tap-set write:
     write answered SLVERR after its address was taken but entry 187 holds
     0x329e9018_f325cab6, old 0xdb299950e87e4770, written 0x329e9018f325cab6
   BENCH FAIL: 9 errors

Cycles 7 to 12 are the three ``clk_half`` cycles from the request reaching
the lookup to the response. The lookup wrote the SRAM at the edge after it
issued the write, even in the cycle in which ``rst_n`` asserted, and
acknowledged it one cycle later. The register file answered every access
that was waiting at the reset with SLVERR.

Patch
=====

``eco/rtl.patch`` changes two files of the top:

- ``tapset_lookup.v`` issues no firmware access while ``rst_half_n`` is low,
  and acknowledges a write at the edge that writes it (reads keep their
  timing).
- ``register_file.v`` answers a write that its unit acknowledged OKAY, also
  when the datapath reset came at the same edge.

A tap-set write is now answered one ``clk_half`` cycle sooner. The
interface description gives the outcome of each step of an access at each
reset. On the patched copy the sign-off command's bench passes 16 of 16
runs, and a separate run of the reset test passed with seeds 1 to 12. The
ECO's whole run below gives 99.48% of lines covered, and 93.3% of all
mutants (bar 85%) and 95.0% of the control mutants (bar 70%) caught. Its
three survivors (13, 23 and 91) lie in lane capture, accumulator
saturation and post-pass logic outside the ECO, and got no new test here.

Layout stage
============

``eco/tapset_eco.tcl`` works on the routed top (``build/skew_tracker/final.odb``)
and writes the fill result of the flow variant ``tapset_eco``, which the
flow then finishes (``make final-eco``). The design has no spare cells, so
the change cannot be metal-only.

1. The patched RTL is synthesized as the top was (23,845 cells).
   ``eco/extract_cones.tcl`` writes the fan-in cones of the 13 changed
   endpoints (``response_error``, four ``fw_ack`` and the enable and write
   enable of four SRAMs, ``eco/endpoints.tcl``) down to registers, macros,
   lanes and ports: 97 cells.
2. Every net of the same endpoints' old cones in the routed top, and every
   patched net, gets a signature of 8,192 random patterns on the leaves. A
   patched net whose signature an old net shares is taken from the routed
   top, so only 33 of the 97 cells are built. Equivalence of the final
   netlist with the patched RTL proves each choice.
3. Each endpoint keeps the buffers that serve it alone (hold buffers in
   front of an SRAM pin), and the new cone drives the first of them. Old
   cells left without a load are removed, back to the registers.
4. New cells start at their endpoint, move to the mean of their pins, and
   are legalized with every other cell locked. Nets whose pins changed lose
   their wires and are routed again incrementally, then fill and the
   finish stage give the database, GDS, DEF, netlist and SPEF.

The stage takes 79 s with 8 threads (``make final-eco``, 51 s of it the
edit, place and route session).

The first version carried the whole cones (97 cells added, 23 removed). The
router then moved the wires of 151 neighbouring nets while clearing its
violations, and the sign-off command counted 367 nets rerouted against the
goal of 324, which had been set from the two netlists' cone sizes before
that run. Taking equal nets from the routed top cut the new cells to 33 and
the rerouted nets to 258. The goals were not changed.

.. list-table::
   :header-rows: 1

   * - figure
     - goal (set from the synthesized cones)
     - ECO
   * - cells added
     - at most 97
     - 33
   * - cells removed
     - at most 91
     - 20
   * - nets rerouted (sign-off's count)
     - at most 324
     - 258
   * - cells resized or moved
     -
     - 0

Before and after
================

Slack of the whole top at sign-off, in ps. Before is the R13 top's recorded
run, after is the ECO's run in this record.

.. list-table::
   :header-rows: 1

   * - figure
     - R13 top
     - ECO
   * - setup, ``func``, SS
     - +26.1
     - +26.1
   * - setup, ``shift``, SS
     - +377.4
     - +377.4
   * - hold, ``func``, FF
     - +11.0
     - +11.0
   * - hold, ``shift``, FF
     - +11.0
     - +11.0
   * - static IR drop, top (VDD)
     - 0.78%
     - 0.78%
   * - idle power (``make idle-power``)
     - 12.540 of 108.723 mW, 11.53%
     - 12.539 of 108.727 mW, 11.53%
   * - cell area (um2)
     - 5,030.7
     - 5,031.9

The changed endpoints keep wide margins: on extracted wires their worst
hold slack is 41.8 ps at FF and their worst setup slack 383.7 ps at SS.

The R13 record gave the idle power as 12.71 of 108.92 mW (11.67%). That run
measured a netlist that a later step of the same ``make signoff`` replaced:
the top's synthesis stamp names the lane's timing view only if the view
exists as make starts, so the hand-off step synthesized and built the top
again while the power run was already simulating the first build. On the
signed-off R13 database the figure is 12.540 of 108.723 mW (11.53%).
``make signoff`` now builds in two passes before any step starts.

Own checks on the ECO
=====================

Run on the ECO's database and patched sources (``make eco-checks``): four-state
pass, scan shift through all 32 top chains, SLVT 7.49% of the whole block,
placement legal (38,008 top cells), 351 feed points on the grid, loop
latency 4 ``clk_quarter`` cycles, clock report pass, flat timing pass (setup
+4.6 ps at SS on ``divider_phase[1]``, hold +10.2 ps at FF), equivalence of
the netlist with the patched RTL (``make equivalence-eco``) proved.

Sign-off
========

``signoff run signoff/skew_tracker_eco.toml -j 4 --record`` on the
working build, in 6,140 s, after the lane's own run on the same GDS
(``levels`` needs it). ``runs/signoff.csv`` holds the ECO's recorded
figures.

.. code-block:: text

   SIGNOFF PASS skew_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS skew_tracker-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen table passed with the 20 removed cells listed and nothing else
changed (ports, pins, pin order, outline, placement, clock tree). Equivalence
of the final netlist with the resynthesized patched RTL (``equiv``) and with
the patched RTL (``rtl``) passed, as did gate simulation of the patched bench
(24 runs), DRC and LVS.

CI
==

``scripts/ci.sh`` now runs four groups side by side: the top's function
run, the ECO's function run, the flow with the checks on its results, and
the short steps with the lane's function run and the early runs. The ECO
adds its patch, the reset test on the released RTL, its bench, coverage and
mutants, its layout stage, its equivalence and an early run. ``.ci/run`` on
``6783ee6`` in a fresh clone, with an empty ``HOME`` and an empty build
folder, passed 26 steps with none open or failed in 1,312 s, under the
30-minute aim (the last such run, in series, took about 57 minutes). The
longest steps were the ECO's function run (1,037 s, nearly all mutants), the
top's (808 s), the flow (624 s) and the lane's function run (427 s).

Not run
=======

- The whole ``make signoff`` from a clean checkout, and the release runs of
  the lane, the top and the ECO (release 1.1), did not fit in this session.
  The ECO's run above is in the working build, beside the lane's own run on
  the same GDS.
- A race found by reading the patch is not simulated: ``rst_n`` asserts the
  synchronizers' outputs asynchronously, so a reset inside the setup window
  of a ``clk_half`` edge can reach an SRAM enable and ``fw_ack`` on
  different sides of that edge. The design review lists it.
