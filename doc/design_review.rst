=============
Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
round of cases came later from a reading of the plan alone. Every finding below
was checked against the plan, and the plan (doc/spec.rst) now carries the fix.
No requirement was eased. The last column names the bench run (a ``+test=``
entry of the top-level testbench) or the script that covers the case.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Four lane phases of +32,000, +32,700, -32,700 and -32,000 average to 0,
       so two lanes get errors of about half a turn with the wrong sign.
     - high
     - Differences are taken against a present reference lane and wrapped
       before they are summed.
     - ``test=loop``, case ``wrap``, errors and phases against the scoreboard
   * - DR-2
     - A truncated mean and shifted gains leave a bias in the sum of a
       carrier's errors, which the loop integrates twice, so the common delay
       drifts.
     - high
     - Errors are 12/n times (n d_i - S), which sum to exactly zero; the loop
       keeps full precision and truncates only ``interp_phase``.
     - ``test=loop``, case ``aligned``, sum of a carrier's interpolator phases
       held constant
   * - DR-3
     - Resetting the phase counter with ``rst_n`` stops or doubles the
       register port's clock.
     - high
     - The counter is loaded only at a joint reset and otherwise counts.
     - ``test=resets``, ``divider_phase`` checked through each reset alone
   * - DR-4
     - A lane stopped mid-block leaves ``bin_valid`` high, and the top adds the
       same bin on every cycle; strobes into a stopped lane are lost.
     - high
     - Stop only at a block boundary by request and idle flag; the top holds
       strobes for a stopped lane.
     - ``test=stop``
   * - DR-5
     - Registers on the root net are 255 to 480 ps away from the lanes' flops,
       beyond the 120 ps cross-clock bound.
     - high
     - No register on the root net; the counter and every gate enable are
       launched from balanced registers.
     - ``make clock-report`` on the routed levels, cross-clock pairs at
       most 18 ps against 120 ps (R09)
   * - DR-6
     - The post-pass was counted at two bins a cycle, but the accumulator SRAM
       takes one read-modify-write a cycle.
     - medium
     - The schedule counts one bin a cycle, and ``BUTTERFLIES`` is chosen among
       values that meet 200 cycles.
     - ``test=workload``, ``FIGURE block_half_cycles``
   * - DR-7
     - Raw power and tone products overflow a 64-bit word within a few blocks.
     - medium
     - A fixed shift of 13 bits before accumulation, saturating fields, and
       banks of at most 16 blocks.
     - ``test=spectrum``, case ``fullscale`` over 16 blocks
   * - DR-8
     - A dropout before any locked state reloads a word that was never written.
     - medium
     - A count of saved states per lane, cleared by reset; no reload at zero.
     - ``test=dropout``
   * - DR-9
     - The clock generator was placed both at the die centre and in the band.
     - low
     - It sits in the band on the centre line under the clock pins.
     - floorplan check script in CI
   * - DR-10
     - With the pin as reference, the sample inputs' hold check would need
       about 29,000 hold buffers.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers.
     - ``make flat-timing``, hold at the fast corner +10.8 ps in ``func``
       and ``shift`` with 1,320 hold buffers on the sample nets (R09). In
       R12 the worst flat hold across a lane pin is a sample path, +19.3 ps
       at FF.

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A lane restarted alone ends its blocks half a block after its
       carrier-mates, so the combiner either waits too long, updates loops
       several times a block, or sends errors that do not sum to zero.
     - high
     - A common capture pulse from the top's block timer starts every running
       lane; the combiner takes the lanes whose phases arrive together.
     - ``test=stop``, restart of one lane alone, its ``tapset_valid`` aligned
       with its carrier-mates'
   * - R2-2
     - Holding the counter at its open value through a joint reset runs the
       divided clocks at the ``clk_core`` rate, and domains can leave reset on
       such an edge.
     - high
     - The counter counts through the reset and is loaded with 0 once, as the
       joint reset ends, so no divided period is ever shortened (changed in
       R11 from a load of 3 at the start, which could shorten one).
     - ``test=resets``, the load asserted at its cycle and every
       ``clk_half`` and ``clk_quarter`` interval asserted at least its period
   * - R2-3
     - A lane whose tone has dropped out still contributes its last phase, and
       pulls the three healthy lanes towards it when the carrier's timing
       moves.
     - high
     - Only lanes whose tone is present take part, with the error scaled for
       their number; an absent lane gets no error.
     - ``test=dropout``, healthy lanes' errors with one lane silent
   * - R2-4
     - An error only two bits wider than the phase overflows during
       acquisition, so the errors stop summing to zero.
     - high
     - ``error_phase`` is 20 bits, four more than the phase, which holds the
       largest error of 7.5 turns.
     - ``test=loop``, case ``spread``

Third round
===========

These faults were found in the register port after release 1.1, from cases
worked through the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - A read of ``ID`` taken while the master keeps up to two writes of
       ``TONE_THRESHOLD`` outstanding is never answered: a read started only
       in a cycle with no complete write held, and the holding registers
       refill during each transfer.
     - high
     - A read that is held when a write starts goes next, so at most one
       write starts after the port takes a read's address.
     - ``test=registers``, which ends with reads of ``ID`` offered with the
       first write and 1 to 20 cycles into such streams: at most two write
       responses between a read's address and its data
   * - R3-2
     - ``rst_n`` falling inside the ``clk_half`` cycle in which a lookup
       writes a tap-set entry drops the SRAM's enable and write enable at once,
       through ``rst_half_n`` in the lookup's firmware issue. In silicon the
       entry can then hold neither word, or be written while the answer is
       SLVERR, and the register file, which read ``rst_half_n`` in several
       registers, can leave an access without a response.
     - high
     - ``rst_n`` reaches the register file and the lookups' firmware side only
       as one register of ``clk_half`` (a level synchronizer). Every other
       register that no reset clears reads the resets through a level
       synchronizer too.
     - ``test=resets``, which ends with ``rst_n`` alone asserted in each
       ``clk_core`` cycle of a tap-set write and of a read of each memory
       window; the SRAM models assert in every run that each input changes
       only just after an edge of its clock

Weaknesses found by verification
================================

These came from the mutant runs and from tracing the stop protocol in
simulation. None changes a specified output, and each stays listed.

- The combiner's hold of an error for a stopped lane is never used. A lane's
  last tone reaches ``state_idle`` at the earliest 1.5 ``clk_quarter`` cycles
  later, the top's gate window closes one edge after that, and the error
  reaches the lane at exactly its last edge. A probe over 600 random stop and
  restart sequences saw 14,003 skipped lane edges and no held error. The hold
  stays as protection should that timing change, and no test can reach it.
- Four lane mutants survive the bench and change no specified output: the
  negative clamp of a bin's tone product cannot be reached with 8-bit samples
  (at most 16,384 after the block shift, against -32,768); a stray write in
  the bin-32 tone step lands on a register after its last read in the block;
  ``bin_power`` between valids is not specified and the top samples it only
  with ``bin_valid``; and ``tone_hit`` stuck at one has no effect because
  the schedule always issues tone and square products together.
- Three mutants of the top's run with the lanes inside also survive and
  change no output of the block.

  - ``arm_seen`` in a lane's capture unit without its reset. The register only
    masks ``arm_request``, which the lane's ``clk_half`` reset clears. Every
    reset lasts at least 32 ``clk_core`` cycles with the lane's gates open, so
    ``arm_seen`` copies that 0 long before the reset ends. A probe saw it at 0
    at all 880 releases of the lane's ``clk_core`` and ``clk_half`` resets in
    the ``limits`` and ``resets`` runs from eight random starts.
  - The negative limit of an accumulator's tone_re field. A bin's tone_re is
    the power of the even samples' spectrum less that of the odd samples', so
    with 8-bit samples it is at least -8,192 after the shift (reached at bin 0
    with every odd sample at -128). A bank of 255 blocks then sums to at least
    -2,088,960, short of the limit of -2,097,152, and the positive limit is out
    of reach in the same way. The plan's bound of 32,767 a tone field is loose
    for tone_re. The tone_im field can still saturate (up to 16,256 a block at
    bin 32).
  - ``last_bin`` true on every valid bin. At ``BUTTERFLIES`` = 3 the 64 bins
    leave on consecutive cycles, so the tone sum strobe repeats on each bin.
    Every strobe restarts the CORDIC, and the last one loads the full sum in
    the same cycle as before. ``state_idle`` is unchanged because
    ``bin_valid`` and ``engine_busy`` cover the block over the same cycles.
    The lane's outputs in all twelve runs matched the unmutated lane's
    cycle for cycle. The argument rests on consecutive bins, which the lane
    has at ``BUTTERFLIES`` = 3 as built.
- A mutant that clears a tap-set lookup's ``fw_pending`` while the datapath
  is live survives the top's run. The register only keeps a firmware read
  from being issued again in the next free slot. Without it the SRAM reads the
  same entry twice, ``fw_rdata`` takes the same word a cycle later, and the
  second acknowledge comes after the register file has answered, when it
  waits for no unit. A write is acknowledged at the edge that writes it, so
  it is never issued twice. As far as we traced it, no output of the block
  changes, so we found no test at the ports that can catch it.
- The sign-off's bench and its mutant runs build the lane with
  ``BUTTERFLIES`` = 3 only, so the schedules for 1, 2 and 4 units are run by
  ``make lane-spectrum`` alone. That check runs one lane on isolated blocks
  captured from their first sample, with no loop errors, stops or resets,
  and the top is not run with 1, 2 or 4 units. A probe on the R17 RTL made
  1,300 one-line faults in those three schedules (each case label moved to
  the next cycle, and the last field of each entry, unit 0's B operand,
  raised by one modulo 64) and ran the check on each. It failed 1,143 of them. The
  other 157 left every port of the lane the same in every ``clk_half``
  cycle of the 64 blocks, and we found no input that can show them:

  - 138 change the B operand of a unit whose mode reads only its A operand
    and writes no B result (idle, ``SPLIT_SELF``, ``SPLIT_ZERO``,
    ``TONE_SELF`` and ``SQUARE_A``).
  - 19 move the last entry of an FFT or split pass into that pass's drain
    cycles. Its results are written a cycle later, still before the next
    pass reads them.
- The ``spectrum`` run skipped a lane whose bank swapped during its reads and
  never bounded the swap count from above, so a bank that swapped after every
  block went unchecked. ``LANE_BANK`` was checked after ``rst_n`` only at
  power-up, and no case put a tone product into bin 63. The run now compares
  every lane's block count with lane 0's, reads ``LANE_BANK`` after a datapath
  reset that meets a block in every active bank, and ends with the ``edges``
  case, whose tone comes from bins 1 and 63. These checks catch mutants 25,
  106 and 108 of the R13 top's run, which the old run missed.
- The bench starts from a two-state state (zeros, all ones or random). From
  an all-unknown start, the four-state simulator fails the register port's
  ready check in the first three ``clk_half`` edges after the first reset.
  As we read it, the phase counter stays unknown until its load as the joint
  reset ends, so the root gates pass every ``clk_core`` pulse as an unknown
  edge, and the port's reset synchronizer counts those as edges and releases
  early. The counter in silicon runs through the reset from its power-up
  state. The four-state check (``make four-state``) covers the unknown start
  and checks only that no control output is unknown.
- ``state_idle`` ignoring ``interp_valid`` needs ``interp_valid`` at an edge
  that the lane passes with ``cfg_run`` low, which a run bit written over
  the register port cannot produce.
- The phase counter was loaded at the start of a joint reset, which a
  register saw as ``joint_reset`` rising past ``joint_reset_seen``. When both
  registers powered up at one, the first joint reset never loaded it, and the
  ``limits`` run failed from two of the four netlist starts. The load at the
  start also shortened a divided period whenever the counter was not at 2,
  which the bench hid behind a window around each joint reset. Fixed after
  RTL freeze, with the failing run as the reason (R11): the counter now runs
  through the reset and is loaded with 0 as the joint reset ends, which no
  start state can miss and which never shortens a period. The bench runs
  ``limits`` on RTL from a random start and from all ones, and asserts the
  load and every divided interval.
- Each level counts its port budgets from its own registers' mean clock
  arrival, and the chip counts them from the whole block's, which the lanes
  set. The top's ``clk_half`` registers arrive about 31 ps after the lanes'
  at FF, and in R11 the register port's inputs missed hold by 2.4 ps in flat
  timing while the top's own sign-off passed them by 30.5 ps. Since R12 the
  top's ECO pads those inputs as if their budget began 35 ps earlier, a
  figure measured on R11 that a later layout could outgrow. Flat timing is
  the check.
- The hand-off SPEF comes from the layout tool's own extraction, which
  leaves the sign-off's via resistances out. Read with it, the top's setup
  is 2.6 to 13.2 ps below the sign-off's (R13, 3.2 to 9.8 ps in R12).
- Timed with the kit's own sequential libraries, the hand-off SDC leaves the
  registers behind a clock gate held open untimed, every register in
  ``shift``. The sign-off and our hand-off check read copies of the
  libraries in which the gate's fall arc has no condition.
- The mean-arrival procedure counts the SRAMs' clock pins as registers in
  the layout tool, so the top's ``shift`` hand-off SDC takes
  ``u_state_ram0.u_macro/clk`` as a port reference. It agrees with the
  sign-off within 0.64 ps.
- The kit's layer values for the flow's parasitic estimate differ from
  extraction by up to 36% (M2 resistance, M3 capacitance, R12). Since R13
  the top reads corrected values for M2 to M5 and M7 at every stage, and the
  global route estimate still promised up to 6.0 ps of hold that the routed
  top lacks. The lane keeps the kit's values.
- Closed in R16. Flat timing met ``divider_phase[1]`` by only 4.8 ps at SS
  in R13 (the top's own timing by 56.5 ps), because the repair after global
  routing had put two buffers of its crosstalk cure (60.8 and 47.6 ps) and a
  rebuffer on the output's wire to the east edge, and the flat port
  reference is a lane register that shares less of the launch clock path.
  The R16 flow leaves the cure off, so the port buffer drives that wire
  alone. Flat timing now meets ``divider_phase[1]`` by 154.1 ps and
  ``divider_phase[0]`` by 65.0 ps, and the worst flat setup slack at SS is
  34.4 ps in ``func``. ``make flat-timing`` fails below 10 ps at SS.
- Closed in release 1.1 by the tap-set write ECO (record R14), and part of
  the RTL and bench since R16. In
  release 1.0 a tap-set write taken just before ``rst_n`` asserted could be
  answered with SLVERR and still land, and the bench accepted the old or the
  new word. The ECO's bench (``test=resets``, in each ``clk_core`` cycle of
  the handover) now requires the old word after every SLVERR and the new one
  after every OKAY. On the released RTL it fails with ``rst_n`` alone in
  cycles 7 to 12 of the handover on every seed tried, and on the patched RTL
  it passes. The interface description gives the outcome of every access
  step at each reset.
