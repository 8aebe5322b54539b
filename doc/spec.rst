==========================================
Vetiver-TST receive skew tracker: the plan
==========================================

Vetiver-TST measures the timing skew between the eight tributaries of a
dual-carrier coherent receiver and steers one fractional-delay interpolator for
each tributary. A tributary is the in-phase or quadrature rail of one
polarization of one carrier. Each lane takes a block of 128 samples from its
tributary, computes the block's real spectrum, forms the power of every bin and
the Godard clock-tone product, and takes the phase of the summed tone with a
CORDIC. The top subtracts each carrier's mean tone phase from the phases of its
four lanes, so only the skew between tributaries remains. Each lane's
second-order loop turns its error into a 16-bit interpolator phase, which the
top looks up in a tap-set table and drives north to the main datapath.
Firmware reads accumulated spectra and loads the tap-set tables over AXI4-Lite.

Ports and registers are in the interface description (doc/interface.rst). This
document states the behaviour, the arithmetic and the physical plan.

Levels
======

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own logic cells as placed (R17)
     - spare cells
     - synthesized
   * - partition
     - ``skew_lane``
     - ``u_lane0`` to ``u_lane7``
     - 33,616 (R13)
     - none
     - 30,846
   * - top
     - ``skew_tracker``
     - one
     - 28,943, plus 14 SRAMs
     - 423
     - 23,286

Lanes 0 to 3 serve carrier A (X-I, X-Q, Y-I, Y-Q), lanes 4 to 7 carrier B in
the same order. ``skew_lane`` is hardened once and placed eight times. Its
parameter ``BUTTERFLIES`` (1 to 4) sets the number of butterfly units.

The sizes are those of the routed databases of runs R13 (lane) and R17
(top). We count standard cells without tap, filler and decap cells, and
spare cells apart from logic. The whole block holds 8 x 33,616 + 28,943 =
297,871 logic cells and 423 spare cells as placed. The first estimate was
about 268,000 (30,000 a lane and 28,000 at the top), so the block came out
29,871 cells (11%) larger.

The top grows by 5,657 logic cells, or 24%, from synthesis to the routed
database in R17, against 9% for the lane. The table below gives the classes
of R13 and R16. ``make trace-buffers`` counts the added
cells on the routed database by instance name and master against the
synthesized netlist, and fails unless the classes add up to the growth
exactly. Release 1.1 (R13) grew by 14,595 cells, and the trace of R16
gives the cause of each class and the fix that moved it.

.. list-table::
   :header-rows: 1

   * - class
     - instance names
     - R13
     - R16
     - where added in R16
   * - hold buffers
     - ``hold*``
     - 4,883
     - 707
     - 60 after the clock tree, 546 after global routing, 101 in the ECO
   * - buffers for slew, load and wire length
     - ``load_slew*``, ``max_length*``
     - 4,327
     - 992
     - 987 in placement
   * - setup rebuffering
     - ``rebuffer*``
     - 2,754
     - 1,521
     - 1,498 by setup repair after the clock tree
   * - port buffers
     - ``input*``, ``output*``, ``port_buffer*``
     - 1,744
     - 1,793
     - placement, one for each port
   * - tie cells
     - ``TIEHI``, ``TIELO`` masters
     - 558
     - 46
     - floorplan, one for each 16 write-mask bits of an SRAM
   * - clock tree buffers behind the top's own gates
     - ``clkbuf_*`` (numbered)
     - 249
     - 297
     - clock tree
   * - root trunk
     - ``clock_root``, ``clock_trunk_*``, ``clock_site_*``
     - 19
     - 19
     - clock tree
   * - lockup latch branches
     - ``*_latches``
     - 16
     - 16
     - clock tree
   * - SRAM clock buffers
     - ``clkbuf_u_*_u_macro_*``
     - 14
     - 14
     - clock tree
   * - clock pads
     - ``clock_pad*``
     - 108
     - 115
     - clock tree balance
   * - scan lockup latches
     - ``scan_lockup_*``
     - 62
     - 60
     - placement, at lane segments and clock changes
   * - logic rebuilt by setup repair
     - ``remap*``
     - -107
     - -87
     - after the clock tree, 419 cells in place of 506 synthesized ones
   * - synthesized buffers taken out
     -
     - -32
     - -32
     - after global placement, the scan outputs' buffers
   * - growth of logic
     -
     - 14,595
     - 5,461
     -
   * - spare cells
     - ``spare_*``
     - 0
     - 423
     - after global placement, 47 clusters

In R13 the repair after global routing cured 3,678 nets into or over the
lanes and SRAMs against crosstalk, which no limit asks for, and hold repair
padded ends that already met its 10 ps margin. The R16 flow turns the cure
off, pads only ends that miss a margin of 2 ps (the estimate's measured
error), clocks each SRAM with the registers that write it, places without
timing-driven rebuffering and shares the SRAM mask ties. The record of R16
gives the trace of each class.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ps)
     - setup / hold uncertainty (ps)
     - used for
   * - ``clk_core``
     - port ``clk_core``
     - 675.7
     - 20 / 10
     - sample capture, clock generator
   * - ``clk_half``
     - root gates, divide by 2
     - 1351.4
     - 40.5 / 10
     - transform, post-pass, CORDIC, accumulators, tap-set SRAMs, register port
   * - ``clk_quarter``
     - root gates, divide by 4
     - 2702.8
     - 81 / 10
     - loop filters, combiner, state recovery, tap-set output
   * - ``scan_clk``
     - port ``scan_clk``
     - 5000
     - 150 / 10
     - scan shift only

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and only ``scan_clk`` is defined.

Clock generation
----------------

The root net is ``clk_core`` after the test multiplexer, which selects
``scan_clk`` while ``test_mode`` is 1. The root drives identical integrated
clock gates for all three clocks. No register sits on the root net.

A two-bit phase counter ``phase`` counts 0, 1, 2, 3 on every ``clk_core`` edge.
It is clocked by the top's own ``clk_core`` gate, which never closes. The gate
enables are registered copies of the counter's decode, so every gate sees its
enable change just after a ``clk_core`` edge and about one period before the
edge that it lets through.

- A ``clk_half`` gate passes the ``clk_core`` edges that end a cycle in which
  ``phase`` is 1 or 3.
- A ``clk_quarter`` gate passes the ``clk_core`` edges that end a cycle in which
  ``phase`` is 3.
- A ``clk_core`` gate passes every edge.

Every rising edge of ``clk_quarter`` is therefore also a rising edge of
``clk_half`` and ``clk_core``. The divided clocks are pulses one ``clk_core``
half-period wide, and every register uses the rising edge only. The output
``divider_phase`` carries ``phase`` from a register clocked by the top's
``clk_core`` gate, so a neighbour can tell which ``clk_core`` edges are
``clk_half`` and ``clk_quarter`` edges: after an edge at which
``divider_phase`` becomes 0, the next ``clk_core`` edge is not a divided edge,
and so on as in the table.

.. list-table::
   :header-rows: 1

   * - ``divider_phase`` after a ``clk_core`` edge
     - the next ``clk_core`` edge is also an edge of
   * - 0
     - nothing else
   * - 1
     - ``clk_half``
   * - 2
     - nothing else
   * - 3
     - ``clk_half`` and ``clk_quarter``

The counter counts through every reset. It is loaded with 0 once, in the
first ``clk_core`` cycle after a joint reset ends, that is, after a cycle in
which both ``rst_n`` and ``s_axi_aresetn`` were seen asserted and the next in
which they are not. A load either repeats 0 or skips ahead to it, so the next
divided edge comes up to three ``clk_core`` periods late and no divided
period is ever shortened. ``divider_phase`` still tells the next edge by the
table above. Neither reset alone touches the counter, so the register port
keeps its clock through a datapath reset. When both resets are released
together, the load takes effect at the fourth ``clk_core`` edge after the
release: two synchronizer stages, the register that sees the joint reset, and
the counter. Until the first such load the counter's phase relative to the
resets is unknown.

The load is taken at the end of the joint reset rather than at its start,
because every register may start at any value. At power-up the start of a
reset that is already asserted cannot be told from one that has run for some
time, but its end always can.

There are nine gate sites: one above each lane, holding that lane's three gates,
and one for the top's own logic. A lane's gates are open while the lane runs,
while it has not yet reported idle, and while its domain is in reset (seen
through a level synchronizer, from two ``clk_core`` cycles after the reset
asserts to two cycles after the last domain is released). A gate
enable can stop a clock but never moves its phase, so a lane restarts in phase.

Resets
------

``rst_n`` resets the datapath: the lanes, the accumulators, the combiners, the
tap-set lookups, state recovery and the block timer. ``s_axi_aresetn`` resets
the register port and the register file. Both are asynchronous inputs. Each
passes through a two-stage synchronizer in every domain that it resets, with
asynchronous assertion and synchronous release. Every other register resets
synchronously. A register that no reset clears never reads a reset
synchronizer's output, whose assertion comes between edges. It reads the
reset through a level synchronizer of its own clock (two flops without an
asynchronous pin) instead. The register file and the tap-set lookups' firmware
side read ``rst_n`` as one such register on ``clk_half``, and the phase counter
and the lane gates read the resets through such registers on ``clk_core``. So
every SRAM pin and every such register changes only just after an edge of its
own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves alone
   * - ``rst_n`` alone
     - 32 ``clk_core`` cycles
     - every datapath register, the saved-state counts, the accumulator bank
       state, every lane's loop state and ``interp_phase`` (to 0)
     - the register file, the register port, the phase counter, SRAM contents
   * - ``s_axi_aresetn`` alone
     - 32 ``clk_core`` cycles
     - the register port and every register of the register file, so every
       lane's run bit clears and the lanes stop at their next block boundary
     - the datapath state, the phase counter, SRAM contents
   * - both
     - 32 ``clk_core`` cycles
     - all of the above, and the phase counter is loaded once as the joint
       reset ends
     -

The 32 cycles cover the assertion reaching every domain through its
synchronizer, at least two edges of ``clk_quarter`` with the reset active, and
the deepest pipeline (the combiner, four ``clk_quarter`` stages). An access
to a datapath resource (accumulator, tap-set and state SRAMs, the lane status
registers) that executes while the register file sees ``rst_n``, from the
second ``clk_half`` edge after it asserts to the second after its release
(interface description, Accesses at a reset), is answered SLVERR and has no
effect. While ``s_axi_aresetn`` is asserted, and until the third ``clk_half`` edge
after its release, the register port holds ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` low.

Lane
====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - capture
     - ``lane_capture``
     - ``clk_core``
     - takes 128 samples in 8 cycles into a buffer and hands the block to
       ``clk_half``
   * - transform
     - ``lane_transform``
     - ``clk_half``
     - in-place 128-point real FFT in flops on ``BUTTERFLIES`` shared
       ``lane_butterfly`` units
   * - post-pass
     - ``lane_postpass``
     - ``clk_half``
     - each bin's power and tone product, one bin a cycle, and the tone sum
   * - CORDIC
     - ``lane_cordic``
     - ``clk_half``
     - phase and presence of the summed tone
   * - loop filter
     - ``lane_loop_filter``
     - ``clk_quarter``
     - second-order loop, interpolator phase, lock flag, state save and load

Block alignment
---------------

The top's block timer pulses ``cfg_capture`` for one ``clk_half`` cycle every
``BLOCK_PERIOD`` cycles (reset value 200), to all eight lanes at once. The
first pulse comes ``BLOCK_PERIOD`` cycles after the datapath reset is released
in ``clk_half``, and a period written below the timer's current count ends the
round at once. A lane that runs and whose capture buffer is empty arms on that
pulse. Lanes of a carrier that start on the same pulse see the same
``sample_valid`` and finish on the same cycle. They deliver their tone phases
together, and the combiner issues one set of errors per pulse. A lane whose
capture buffer still holds a block, or is still filling, when the pulse comes
skips that pulse.

Capture
-------

A sample word is 16 signed 8-bit samples (two's complement). Sample ``j`` of a
word is ``sample_data[8j+7:8j]``, and ``j`` = 0 is the earliest. Once armed,
the capture unit starts at the first ``clk_core`` cycle in which
``sample_valid`` is 1, and takes that word and the next seven words for which
``sample_valid`` is 1. The block is x[0] to x[127] in arrival order. Words with
``sample_valid`` at 0 are skipped. Samples that arrive while the unit is not
armed are not captured. An armed lane can take the word sampled at the second
``clk_core`` edge after the ``clk_half`` edge that takes ``cfg_capture``, and
no earlier word.

The full buffer is handed to ``clk_half``. The transform loads it in one cycle
as soon as it is idle, and the buffer is then free.

Transform
---------

The 128-point real spectrum is computed as a 64-point complex FFT of
z[n] = x[2n] + j x[2n+1] followed by a split pass. Every datum is a pair of
16-bit signed integers. The 64 data registers ``d[0]`` to ``d[63]`` are loaded
in bit-reversed order, ``d[rev6(n)] = z[n]``, with the samples sign-extended.

FFT stages. Stage s, for s = 0 to 5, has span h = 2^s and 32 butterflies. A
butterfly takes the registers a and b = a + h, where bit s of a is 0, with the
twiddle W = W64^(e), e = (a mod h) * 32 / h, and W64^e = cos(2 pi e / 64) -
j sin(2 pi e / 64). Twiddles are 16-bit signed with 14 fraction bits::

   Wr = round(16384 * cos(2 pi e / 64))
   Wi = round(-16384 * sin(2 pi e / 64))
   tr = (Br*Wr - Bi*Wi + 8192) >>> 14
   ti = (Br*Wi + Bi*Wr + 8192) >>> 14
   A' = (Ar + tr, Ai + ti)
   B' = (Ar - tr, Ai - ti)

Products and sums are exact before the shift, and ``>>>`` is an arithmetic
shift (floor). ``round`` rounds half away from zero. Results are kept in 16
bits. For 8-bit inputs the magnitude after six stages is at most
64 * 128 * sqrt(2) = 11,585, so no stage overflows. After stage 5, ``d[k]`` holds
Z[k] in natural order.

Split pass. For k = 0 to 32, with m = (64 - k) mod 64, A = d[k] and C = d[m]::

   Er = Ar + Cr      Ei = Ai - Ci
   Or = Ar - Cr      Oi = Ai + Ci
   Sc = round(16384 * cos(2 pi k / 128))
   Ss = round(16384 * sin(2 pi k / 128))
   P  = (Oi*Sc - Or*Ss + 8192) >>> 14
   Q  = (Or*Sc + Oi*Ss + 8192) >>> 14
   Xr[k]    = (Er + P) >>> 1      Xi[k]    = (Ei - Q) >>> 1
   Xr[64-k] = (Er - P) >>> 1      Xi[64-k] = (-Ei - Q) >>> 1

E and O fit in 16 bits (each is at most 2 * 11,585 in magnitude). The results
are written back in place: X[k] to ``d[k]`` and X[64-k] to ``d[m]``. For k = 0
both results are real, and ``d[0]`` takes (X[0], X[64]), the real part of X[0]
in its real half and the real part of X[64] in its imaginary half. For k = 32
the two results are the same bin and either write gives the same value.

Post-pass
---------

For each bin m = 0 to 63, one bin a ``clk_half`` cycle in order, with
A = X[m] and B = X[64 - m] (for m = 0, A = (d[0].re, 0) and B = (d[0].im, 0))::

   power   = Ar*Ar + Ai*Ai                (unsigned, exact)
   tone_re = Ar*Br - Ai*Bi                (signed, exact)
   tone_im = Ar*Bi + Ai*Br
   bin_power   = min(power >> 13, 65535)
   bin_tone_re = clamp(tone_re >>> 13, -32768, 32767)
   bin_tone_im = clamp(tone_im >>> 13, -32768, 32767)

B is X[64 - m], the bin one symbol rate (64 bins, at two samples a symbol)
above m folded by the symmetry of a real spectrum, so the tone product
X[m] conj(X[m + 64]) equals X[m] X[64 - m]. Each bin leaves the lane on the
``bin_`` port in the cycle after it is formed. The tone sum is the exact sum of
tone_re and tone_im over the 64 bins, in 40-bit signed registers.

In exact arithmetic a rotation of the block by an even number of samples
leaves every power and every tone product unchanged, because the product of
X[m] and X[64-m] turns by 64 times the rotation. The transform's rounding
breaks this by a few LSB in a bin and up to about 100 LSB in the tone phase,
so for a block that repeats every 128 samples the reference model gives the
results for each of the eight words on which a capture can start.

CORDIC
------

The CORDIC takes the tone sum (x0, y0) = (sum of tone_re, sum of tone_im) in
40-bit signed arithmetic, one iteration a ``clk_half`` cycle::

   if x0 < 0 and y0 >= 0:  (x, y, ph) = (y0, -x0, 16384)
   if x0 < 0 and y0 < 0:   (x, y, ph) = (-y0, x0, -16384)
   otherwise:              (x, y, ph) = (x0, y0, 0)
   for i = 0 to 15:
       if y >= 0: (x, y, ph) = (x + (y >>> i), y - (x >>> i), ph + T[i])
       else:      (x, y, ph) = (x - (y >>> i), y + (x >>> i), ph - T[i])
   tone_phase = ph mod 65536

T[i] = round(65536 * atan(2^-i) / (2 pi)), so T[0] = 8192. A phase of 65,536
is one turn. The tone is present when ``max(|x0|, |y0|) >>> 18`` is at least
``cfg_tone_threshold``. A tone sum of zero gives the phase 0x4706, the sum of
the table. Phase and presence go to ``clk_quarter`` and leave on
the ``tone_`` port with a one-cycle ``tone_valid``.

Loop filter
-----------

The loop keeps an integral I (32-bit signed, 16 fraction bits, saturating) and a
phase P (32-bit, 16 fraction bits, wrapping). On ``error_valid`` with error e
(20-bit signed)::

   I' = sat32(I + (e << (16 - ki_shift)))
   P' = (P + (e << (16 - kp_shift)) + I') mod 2^32
   interp_phase = P'[31:16]

with ``kp_shift`` and ``ki_shift`` from ``cfg_loop_gain`` (0 to 15). Only
``interp_phase`` is truncated. ``interp_valid`` pulses in the cycle that
``interp_phase`` takes the new value. With the same gains in every lane and
errors that sum to zero, the sum of a carrier's I is constant and its sum of P
changes only by that sum, so the carrier's common delay cannot drift.

The lane is locked after an update in which the tone was present and
``|e| <= cfg_lock_threshold``. With every update the lane drives
``state_saved = {I', P'}`` and ``state_locked``. On ``state_load`` it sets
{I, P} to ``state_load_value`` and pulses ``interp_valid``; a load that comes
in the same cycle as an error wins, and the error is dropped. Reset clears I
and P. The gains and the lock threshold are registered in the lane, so a
change written to ``LOOP_GAIN`` or ``LOCK_THRESHOLD`` applies from the second
``clk_quarter`` edge after it leaves the register file.

Stop and restart
----------------

A lane stops only at a block boundary. When ``cfg_run`` falls, the lane arms no
more captures, finishes the block in progress through ``tone_valid``, then
holds every valid output low and raises ``state_idle``. The top closes the
lane's three gates after it sees ``state_idle`` with the run bit clear. It
opens them again when the run bit is set, before the lane sees ``cfg_run``
rise, and the lane leaves idle in the first ``clk_half`` cycle in which it
sees ``cfg_run`` at 1. An armed capture is never cancelled, so a lane that
is stopped while armed goes idle only after its next eight valid words. The top holds an error or a
state load for a stopped lane and delivers it in the first ``clk_quarter``
cycle after the lane's gates open again.

A strobe can still reach a lane in the last ``clk_quarter`` cycle before its
gates close, so the lane's ``interp_valid`` may stay high while it is stopped.
The top therefore takes a lane's ``tone_valid`` and ``interp_valid`` only at an
edge that follows one that the lane's gates passed.

Lane schedule
-------------

A butterfly unit starts one butterfly (or one split pair) a cycle. Its pipeline
has L stages from operand read to write-back. Each pass waits for the previous
one to drain, since its operands may be the previous pass's last results.

.. list-table::
   :header-rows: 1

   * - step
     - ``clk_half`` cycles
   * - hand-off from capture
     - 4
   * - six FFT stages
     - 6 * (ceil(32 / B) + L)
   * - split pass
     - ceil(33 / B) + L
   * - post-pass
     - 64 + L (128 + L at B = 1, two cycles a bin)
   * - CORDIC and hand-off to ``clk_quarter``
     - 20, overlapped with the next block

The butterfly pipeline has L = 4 registered stages (operand multiplexer,
multiply, add and round, butterfly sum), and ``d`` is written on the following
edge. The engine is busy for the first four rows of the table, and the next
block loads in the first idle cycle. A block that waits in the buffer takes
no hand-off, so blocks run back to back every 386, 210, 174 or 154
``clk_half`` cycles at ``BUTTERFLIES`` = 1 to 4. The busy times below are
those of an isolated block. They were measured in simulation of
``lane_transform`` at each value, and agree with the table.

.. list-table::
   :header-rows: 1

   * - ``BUTTERFLIES``
     - busy with hand-off (``clk_half`` cycles)
     - meets the 200-cycle block period
   * - 1
     - 389
     - no, skips every other capture pulse
   * - 2
     - 213
     - no, skips a pulse whenever a block still waits in the buffer (about one
       in 21 at 200)
   * - 3
     - 177
     - yes
   * - 4
     - 157
     - yes

From the ``clk_half`` edge that takes ``cfg_capture`` to the ``clk_quarter``
edge that takes ``tone_valid`` the lane needs 198 ``clk_half`` cycles at
``BUTTERFLIES`` = 3, so the tone of one block is out just before the next
pulse, and the CORDIC of one block overlaps the transform of the next.

Top
===

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - clock generator
     - ``clock_generator``
     - root
     - test multiplexer, phase counter, root gates, reset synchronizers,
       ``divider_phase``
   * - register port
     - ``axi_register_port``, ``register_file``
     - ``clk_half``
     - AXI4-Lite slave, configuration and status
   * - accumulators
     - ``spectrum_accumulator`` (8)
     - ``clk_half``
     - read-modify-write of each lane's bins into its two-port SRAM
   * - tap-set lookup
     - ``tapset_lookup`` (4)
     - ``clk_half``, output on ``clk_quarter``
     - tap sets for lanes 2k and 2k+1 on alternate ``clk_half`` cycles
   * - combiner
     - ``combiner`` (2)
     - ``clk_quarter``
     - one set of errors per block for the four lanes of a carrier
   * - state recovery
     - ``state_recovery`` (2)
     - ``clk_quarter``
     - last 64 locked states of each lane, reload on tone dropout

Combiner
--------

The combiner of carrier c serves lanes 4c to 4c+3. It takes each lane's
``tone_phase`` and ``tone_present`` on ``tone_valid``. A round takes the lanes of the carrier
whose ``tone_valid`` comes in the same cycle. Lanes of a carrier that
captured on the same pulse deliver together. The lanes that take part are
those of the round whose tone is present, n of them. Let p_r be the phase
of the lowest-numbered present lane. With wrap() the 16-bit signed difference::

   d_i = wrap(p_i - p_r)                    for every present lane
   S   = sum of d_j over the present lanes  (18-bit signed)
   e_i = (12 / n) * (n * d_i - S)           (20-bit signed)

12 / n is 3, 4, 6 or 12 for n = 4, 3, 2, 1, so e_i is 12 times the lane's
difference from the present lanes' mean, exactly, and the errors sum to zero.
The largest error is 7.5 turns, at n = 4 for a lane other than the reference
(3 * (3 * 0.5 + 2 * 0.5)), which 20 bits (plus or minus 8 turns) hold.
The combiner sends ``error_valid`` with e_i to each present lane, and nothing
to an absent or stopped lane. With n = 1 the one present lane gets e = 0.

The coupled-loop latency, from the cycle in which a lane's ``tone_valid`` is 1
to the cycle in which its ``interp_valid`` is 1, counts the lane's tone
register, the top's input register, the difference register, the error
register and the lane's loop register: 4 ``clk_quarter`` cycles, against a
limit of 7. An assertion in ``skew_tracker`` checks the limit for every lane
and block.

Accumulators
------------

Lane i's accumulator owns SRAM ``u_accum_ram<i>``. Word {bank, bin} holds the
sums of bin ``bin`` in bank ``bank``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 63:44
     - power
     - 20-bit unsigned, saturating
   * - 43:22
     - tone_re
     - 22-bit signed, saturating
   * - 21:0
     - tone_im
     - 22-bit signed, saturating

Each bin of a block is read, added and written back over three ``clk_half``
cycles, one bin a cycle in a pipeline. A bin of the first block of a bank is
written without reading. After reset bank 1 is filled and bank 0 reads as
frozen. The bank state changes with the write of bin 63 of a block. After
``BANK_BLOCKS`` blocks (1 to 255) the bank is frozen, the other bank becomes
active, and ``LANE_BANK`` records the frozen bank and counts the swap. A bank
also swaps at the end of its next block when ``BANK_BLOCKS`` is written at or
below the number of blocks that it already holds.

With 8-bit samples a bin's power is at most 32,768 after its shift and a tone
field at most 32,767 in magnitude, so a bank of up to 31 blocks never
saturates. The power field holds 1,048,575, one less than 32 blocks of
full-scale power. Longer banks can saturate, and a saturated field stays at
its limit until the bank is cleared.

Firmware reads words of the frozen bank. The accumulator's read wins, and a
firmware read waits for a cycle in which the accumulator does not read, at most
64 cycles. A read that straddles a swap returns the word of the bank that was
frozen when the read was served. Firmware detects a swap by reading
``LANE_BANK`` before and after.

Tap-set lookup
--------------

Lookup k serves lanes 2k and 2k+1 from SRAM ``u_tapset_ram<k>``, 256 words of
eight 8-bit taps, tap 0 in bits 7:0. On ``interp_valid`` from a lane the lookup
reads the word at ``interp_phase[7:0]`` in that lane's slot: lane 2k in the
``clk_half`` cycle that starts with a ``clk_quarter`` edge, lane 2k+1 in the
other. At the next ``clk_quarter`` edge after the data returns it drives
``tapset_taps`` with the word, ``tapset_delay`` with ``interp_phase[15:8]`` and
a one-cycle ``tapset_valid``. Taps and delay hold until the next lookup.

``tapset_valid`` comes 2 ``clk_quarter`` cycles after ``interp_valid`` for
lane 2k and 3 for lane 2k+1, whose word waits in a holding register for one
slot.

A firmware write takes a slot whose lane has no lookup pending. Lookups win, and
a write waits at most two ``clk_half`` cycles.

State recovery
--------------

State recovery c serves lanes 4c to 4c+3 from SRAM ``u_state_ram<c>``. Word
{lane mod 4, slot} holds a saved state {I, P}. Each lane has a write pointer and
a count of saved states, both cleared by ``rst_n``; the count saturates at 64.

- Save: on ``interp_valid`` from an error update with ``state_locked`` set, the
  lane's ``state_saved`` is written at its write pointer, which then advances.
  Saves of lanes that update in the same cycle are queued and written one a
  cycle, lowest lane first.
- Reload: on ``tone_valid`` with the tone absent after a block in which it was
  present, if the count is not zero, the word at pointer - 1 - min(depth,
  count - 1) (mod 64) is read and sent with ``state_load``. Depth is
  ``RELOAD_DEPTH``. With a count of zero nothing is sent and the loop holds.
- Priority on the SRAM: reload reads, then saves, then firmware reads.

Memories
========

.. list-table::
   :header-rows: 1

   * - instances
     - wrapper
     - macro
     - size (um)
     - clock
   * - ``u_accum_ram0`` to ``7``
     - ``sram_2p_128x64``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - ``clk_half``
   * - ``u_tapset_ram0`` to ``3``
     - ``sram_1p_256x64``
     - fakeram_256x64
     - 16.72 x 42.0
     - ``clk_half``
   * - ``u_state_ram0`` to ``1``
     - ``sram_1p_256x64``
     - fakeram_256x64
     - 16.72 x 42.0
     - ``clk_quarter``

The kit's SRAM views are typical only, so timing and power that rest on them
are estimates. Our own behavioural models of the two macros stand in for
simulation.

Test
====

Full scan uses muxed-D scan flops, with the synchronizer flops left off the
chains. Each lane has four chains, and top chain k
runs through chain k mod 4 of lane k / 4 and then through a share of the top's
flops: 32 chains of at most 1,500 flops. Lockup latches join segments on
different clocks. The scan ports stand in the RTL, with the outputs tied low
until the chains are stitched. In ``shift`` every clock gate's test enable is
held by ``test_mode``.

Physical plan
=============

The samples enter from the south and the taps leave to the north, so the lanes
stand in one row along the south edge and the top's logic and SRAMs fill a
band along the north edge.

- Lanes about 48 x 150 um at 68% starting utilization, in index order from
  west to east, with 10 um channels between them and between the row and the
  band.
- A strip of top rows about 4 um tall along the south edge holds the sample
  inputs' buffers.
- The band, about 55 um tall, holds above each lane its accumulator SRAM and
  logic, a tap-set SRAM above each lane-pair boundary, a state SRAM and
  combiner above the centre of each carrier, the clock generator above the
  boundary of lanes 3 and 4 under the clock pins, and the register port at the
  west end.
- SRAM pins are on the left edge on M4, so each SRAM is mirrored (MY) where that
  faces its logic. No macro is turned by 90 degrees.
- Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

The outline follows from the first synthesis (run R01 in ``runs/``):

- The lane synthesized to 30,663 cells and 4,300 um2 of cell area. At 68%
  starting utilization that is 6,324 um2 of core, which we shape 3.1 times
  as tall as wide (45.2 x 140.0 um), so eight lanes and their channels fill
  the south row. With a 1.08 um core margin the lane is 47.3 x 142.2 um.
- Lane pitch: 47.3 um plus a 10 um channel, rounded up to 0.432 um (eight
  placement sites and nine M5 tracks, so every lane copy lands on the top's
  tracks), gives 57.456 um and channels of 10.1 um. With a 10.368 um margin at
  each end the die is 2 x 10.368 + 7 x 57.456 + 47.327 = 470.3 um wide.
- Height: the 4.32 um south strip, the 142.2 um lane, a 20 um gap under the
  band and the 60 um band give 226.5 um on the 0.27 um row grid.

The die is therefore 470.3 x 226.5 um, 2.08 times as wide as tall. The gap
under the band is wider than the plan's first 10 um because the top's
signals along the row can use only that gap and M7 above the lanes (run R02).


Power grid
----------

- Lanes: rails on M1 and M2, straps on M5 (0.12 um at 5.4 um) and M6
  (0.288 um at 5.4 um). The M6 straps are the lane's supply pins.
- Top: the same rails and M5 and M6 straps in its own rows, M7 straps
  (0.544 um at 5.4 um) over the whole block that land on the lanes' M6 pins,
  and a mesh of M8 and M9 straps 2 um wide at a 6 um pitch. The kit gives M8
  and M9 the sheet resistance of M7, so the mesh takes the widest straps the
  layers allow, at the 1 um spacing that such straps need.
- Each SRAM has M5 (0.504 um at 1.44 um) and M6 (0.544 um at 1.536 um) straps
  of its own over its M4 supply pins, joined to the M7 straps. An SRAM draws
  several mA, which the band's 0.12 um M5 straps could not carry within the
  top's share of the drop (run R11).
- Feed points are bump sites on every fourth M9 strap of each net, 24 um
  apart, ``VDD`` at x = 5.08 + 24i um and ``VSS`` at x = 14.08 + 24i um, in
  rows at y = 12.5 + 25j um.
- The static IR drop of 2.5% per rail is shared as 1.0% inside a lane and
  1.5% from the bumps to the lanes' pins, with 2.5 mW for each SRAM. The
  sign-off adds those 2.5 mW to the power that each SRAM's own Liberty view
  gives for the workload, 3.6 to 6.6 mW an SRAM in all, so the drop is judged
  with more SRAM current than the specification assumes.


Lane port budgets
=================

A lane's north ports connect to registers of the top one channel away. Each
such path gets half its clock's period on each side of the lane pin, less the
uncertainty on the side that captures. A lane's sample inputs see the top's
300 ps input budget plus at most 100 ps for the south strip's buffer and the
wire to the lane pin, so the lane times them with 400 ps of input delay against
``clk_core``. The exact figures are in the lane's constraints and signoff
configuration.
