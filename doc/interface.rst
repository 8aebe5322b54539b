==================================
Vetiver-TST: ports and registers
==================================

This is what the block shows at its ports and registers, at both levels. The
behaviour behind it is in the plan (doc/spec.rst). Times are in ``clk_core``
cycles unless a clock is named. Every bus is little-endian, bit 0 the least
significant, and signed fields are two's complement.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - north centre
     - 1.48 GHz clock from the chip PLL
   * - ``scan_clk``
     - in
     - 1
     -
     - north centre
     - scan shift clock, 200 MHz, used only with ``test_mode`` at 1
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - datapath reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - asynchronous
     - west
     - register port reset, active low
   * - ``sample_data``
     - in
     - 1024
     - ``clk_core``
     - south
     - lane i takes bits 128i+127 to 128i, sixteen 8-bit samples
   * - ``sample_valid``
     - in
     - 8
     - ``clk_core``
     - south
     - bit i qualifies lane i's word, and the four bits of a carrier must be
       equal
   * - ``tapset_taps``
     - out
     - 512
     - ``clk_quarter``
     - north
     - lane i's eight taps in bits 64i+63 to 64i, tap 0 lowest
   * - ``tapset_delay``
     - out
     - 64
     - ``clk_quarter``
     - north
     - lane i's integer delay in bits 8i+7 to 8i
   * - ``tapset_valid``
     - out
     - 8
     - ``clk_quarter``
     - north
     - one ``clk_quarter`` cycle when lane i's taps and delay change
   * - ``s_axi_*``
     - both
     -
     - ``clk_half``
     - west
     - AXI4-Lite slave, below
   * - ``test_mode``
     - in
     - 1
     - static
     - east
     - 1 selects ``scan_clk`` and holds every clock gate open
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - east
     - 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 32
     - ``scan_clk``
     - east
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     - ``scan_clk``
     - east
     - chain outputs, 0 until the chains are stitched
   * - ``divider_phase``
     - out
     - 2
     - ``clk_core``
     - east
     - the phase counter (doc/spec.rst, Clock generation)

Inputs on ``clk_core``, ``clk_half`` and ``clk_quarter`` are sampled at that
clock's rising edge, and outputs change just after it. A neighbour finds the
``clk_half`` and ``clk_quarter`` edges from ``divider_phase``.

AXI4-Lite slave
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``,
       ``s_axi_rready``
     - in
     - 1
   * - ``s_axi_wdata``
     - in
     - 32
   * - ``s_axi_wstrb``
     - in
     - 4
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``,
       ``s_axi_rvalid``
     - out
     - 1
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
   * - ``s_axi_rdata``
     - out
     - 32

The port serves one transfer at a time. A write needs its address and its data,
which may come in either order or together. When a read and a write are both
held as the port starts its next transfer, the write starts first, so a read of
the same address returns the written value. A read that is held when a write
starts goes next. After the port takes a read's address, at most one write
therefore starts before the read, and at most two write responses (the write
under way and one more) come between the read's address handshake and its
data. Addresses are byte addresses of 32-bit
words; the low two bits are ignored. Responses are OKAY (0) or SLVERR (2).
A write to a register honours ``s_axi_wstrb`` byte by byte. A write to a
tap-set word needs all four strobes, or it is answered SLVERR and has no effect.
Reads of unmapped addresses return 0 with SLVERR, and writes to them or to
read-only locations have no effect and are answered SLVERR.

Registers
=========

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x0000
     - ``ID``
     - RO
     - 31:0
     - 0x56540001
     - block identity and version
   * - 0x0004
     - ``LANE_RUN``
     - RW
     - 7:0
     - 0
     - bit i runs lane i
   * - 0x0008
     - ``LANE_STATUS``
     - RO
     - 7:0, 15:8, 23:16
     - 0xFF, 0, 0
     - idle, tone present, locked; one bit a lane
   * - 0x000C
     - ``BLOCK_PERIOD``
     - RW
     - 15:0
     - 200
     - ``clk_half`` cycles between capture pulses; values below 16 are stored
       as 16
   * - 0x0010
     - ``LOOP_GAIN``
     - RW
     - 3:0, 11:8
     - 4, 10
     - ``kp_shift``, ``ki_shift``
   * - 0x0014
     - ``TONE_THRESHOLD``
     - RW
     - 15:0
     - 16
     - presence threshold (doc/spec.rst, CORDIC)
   * - 0x0018
     - ``LOCK_THRESHOLD``
     - RW
     - 19:0
     - 3072
     - largest error of a locked lane
   * - 0x001C
     - ``BANK_BLOCKS``
     - RW
     - 7:0
     - 16
     - blocks per accumulator bank, 1 to 255; 0 is stored as 1
   * - 0x0020
     - ``RELOAD_DEPTH``
     - RW
     - 5:0
     - 0
     - how many saved states back a reload goes
   * - 0x0100 + 16i
     - ``LANE_TONE``
     - RO
     - 15:0, 16, 31:24
     - 0
     - lane i's last tone phase, its presence, and its count of tone results
       modulo 256
   * - 0x0104 + 16i
     - ``LANE_INTERP``
     - RO
     - 15:0, 16
     - 0
     - lane i's interpolator phase and lock flag
   * - 0x0108 + 16i
     - ``LANE_BANK``
     - RO
     - 0, 15:8, 31:24
     - 0
     - lane i's frozen bank, its count of bank swaps modulo 256, and the blocks
       in its active bank
   * - 0x010C + 16i
     - ``LANE_STATES``
     - RO
     - 6:0
     - 0
     - lane i's count of saved states, 0 to 64

Bits outside the listed fields read 0, and writes to them are ignored. The
``LANE_*`` registers and ``LANE_STATUS`` bits 15:8 and 23:16 belong to the
datapath: they reset with ``rst_n``, and an access to them that executes
while the register file sees ``rst_n`` (Accesses at a reset) is answered
SLVERR. ``LANE_STATUS`` bits 7:0 read 1 for a lane that is idle, one
``clk_half`` cycle after the lane reports it. The clamps of ``BLOCK_PERIOD``
and ``BANK_BLOCKS`` act on the field after the byte strobes are applied.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` stay low while
``s_axi_aresetn`` is asserted and rise at the third ``clk_half`` edge after
its release.

Memory windows
==============

.. list-table::
   :header-rows: 1

   * - addresses
     - access
     - word at
     - meaning
   * - 0x1000 to 0x1FFF
     - RO
     - 0x1000 + 0x200 * lane + 8 * bin + 4 * half
     - frozen accumulator bank of the lane
   * - 0x2000 to 0x3FFF
     - RW
     - 0x2000 + 0x800 * k + 8 * entry + 4 * half
     - tap set ``entry`` of lanes 2k and 2k+1
   * - 0x4000 to 0x4FFF
     - RO
     - 0x4000 + 0x800 * c + 0x200 * (lane mod 4) + 8 * slot + 4 * half
     - saved state ``slot`` of a lane of carrier c

``half`` 0 is bits 31:0 of the 64-bit word and ``half`` 1 bits 63:32. A tap-set
write of half 0 is held in the port; the write of half 1 then writes the whole
word. A write of half 1 without a preceding half 0 since the last word write
uses the held value as it stands (0 after reset).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - accumulator SRAM read port
     - accumulator read and firmware read
     - the accumulator wins; the firmware read waits, at most 64 ``clk_half``
       cycles, and returns the bank frozen when it is served
   * - accumulator bank
     - firmware read and bank swap
     - the order is free; ``LANE_BANK`` read before and after tells whether a
       swap came between
   * - tap-set SRAM
     - lookup of lane 2k, lookup of lane 2k+1, firmware read or write
     - each lane reads in its own ``clk_half`` slot; firmware takes a slot
       whose lane has no lookup pending, waiting at most two ``clk_half``
       cycles
   * - tap-set word
     - firmware write and a lookup of the same entry
     - the order is free; the lookup returns the old or the new word, never
       a mix
   * - state SRAM
     - reload read, save write, firmware read
     - reload, then saves lowest lane first, then firmware
   * - register
     - write and read held at the same start of a transfer, or a read held
       behind a stream of writes
     - the write first; a read that is held when a write starts goes next, so
       at most one write starts after the port takes a read's address
   * - lane error or state load
     - a strobe for a stopped lane
     - held by the top and delivered in the first ``clk_quarter`` cycle after
       the lane's clocks start again

Accesses at a reset
===================

An access passes through four steps. It is held in the port from its address
handshake, and for a write its data handshake, until the port starts it. It
then executes in the register file, where a register is read or written and a
memory access is refused or sent to its unit. A memory access then waits for the
unit to acknowledge it. Last, its response is pending in the port until the
master takes it.

A reset can meet an access in any of these steps, and the outcome follows
three rules:

- a write answered OKAY has landed
- a write answered SLVERR has had no effect
- a read answered SLVERR returns 0

The register file and the tap-set lookups' firmware side see ``rst_n`` only
through a two-stage synchronizer on ``clk_half``, as one register, so a
lookup's SRAM write, its acknowledge and the answer all change at the same
edge. That register falls at the second ``clk_half`` edge after ``rst_n``
asserts and rises at the second ``clk_half`` edge after it is released, or one
edge later where ``rst_n`` changes within a flop's setup window. An access
whose address is taken after ``rst_n`` asserts executes at the third
``clk_half`` edge or later, so it sees the reset unless it executes after the
synchronized release. A datapath access below is
one to a ``LANE_*`` register, to ``LANE_STATUS`` or to a memory window. The
other registers do not see ``rst_n``.

.. list-table::
   :header-rows: 1

   * - step
     - ``rst_n`` alone
     - ``s_axi_aresetn`` alone
     - both
   * - held in the port
     - The access stays in the port and is judged when it executes.
     - Dropped with no effect.
     - Dropped with no effect.
   * - executing
     - A datapath access is answered SLVERR and never reaches its unit. Other
       registers are served as usual.
     - A register write is lost, because the register file takes its reset
       values. A tap-set write of half 1 is sent to its lookup at the reset
       edge if no other firmware request is out, and then lands. Any other
       access is dropped. A held half 0 is cleared to 0.
     - Dropped with no effect, apart from the cleared half 0.
   * - waiting for the unit
     - A tap-set write that its lookup acknowledged before the reset was written
       at that edge, and is answered OKAY. Every other access is answered
       SLVERR. The lookup issues no firmware SRAM access while the synchronized
       reset is asserted, so a write among these has not reached the SRAM.
     - The request stays with the unit until it is acknowledged, so a tap-set
       write lands. No response is given.
     - No response is given. A tap-set write has landed if its lookup wrote it
       before the reset, and otherwise never will.
   * - response pending
     - The response stands, because ``rst_n`` clears neither the port nor the
       SRAMs.
     - The response is withdrawn. A tap-set write has landed exactly when the
       response was OKAY.
     - As for ``s_axi_aresetn`` alone.

Where no response is given, firmware cannot tell whether a tap-set write
landed, and should read the entry back or write it again. The entry then holds
the old word or the new one. It never holds a mix of the two, because the
lookup writes the whole 64-bit word at one edge from request fields that were
loaded together. Note that the cleared half 0 is also what a later write of
half 1 alone will use (Memory windows).

Lane ports
==========

Every lane port except the samples is on the lane's north edge. The clock pins
sit at the middle of that edge. Fields are as in the plan.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``, ``clk_half``, ``clk_quarter``
     - in
     - 1
     -
     - the lane's three gated clocks
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     - in
     - 1
     - own clock
     - synchronous reset of each domain, active low
   * - ``sample_data``
     - in
     - 128
     - ``clk_core``
     - sixteen samples (south edge)
   * - ``sample_valid``
     - in
     - 1
     - ``clk_core``
     - qualifies ``sample_data`` (south edge)
   * - ``cfg_run``
     - in
     - 1
     - ``clk_half``
     - the lane runs
   * - ``cfg_capture``
     - in
     - 1
     - ``clk_half``
     - one-cycle capture pulse of the block timer
   * - ``cfg_tone_threshold``
     - in
     - 16
     - ``clk_half``
     - presence threshold
   * - ``cfg_kp_shift``, ``cfg_ki_shift``
     - in
     - 4
     - ``clk_quarter``
     - loop gains
   * - ``cfg_lock_threshold``
     - in
     - 20
     - ``clk_quarter``
     - largest error of a locked lane
   * - ``bin_valid``
     - out
     - 1
     - ``clk_half``
     - a bin this cycle
   * - ``bin_index``
     - out
     - 6
     - ``clk_half``
     - bin number, 0 to 63 in order
   * - ``bin_power``
     - out
     - 16
     - ``clk_half``
     - unsigned
   * - ``bin_tone_re``, ``bin_tone_im``
     - out
     - 16
     - ``clk_half``
     - signed
   * - ``tone_valid``
     - out
     - 1
     - ``clk_quarter``
     - one cycle a block
   * - ``tone_phase``
     - out
     - 16
     - ``clk_quarter``
     - 65,536 to a turn
   * - ``tone_present``
     - out
     - 1
     - ``clk_quarter``
     - the tone passed the threshold
   * - ``error_valid``
     - in
     - 1
     - ``clk_quarter``
     - one cycle
   * - ``error_phase``
     - in
     - 20
     - ``clk_quarter``
     - signed, 12 times the phase difference from the carrier mean
   * - ``interp_valid``
     - out
     - 1
     - ``clk_quarter``
     - one cycle after each loop update or state load
   * - ``interp_phase``
     - out
     - 16
     - ``clk_quarter``
     - integer delay in 15:8, tap-set entry in 7:0
   * - ``state_saved``
     - out
     - 64
     - ``clk_quarter``
     - {I, P} after the last update
   * - ``state_locked``
     - out
     - 1
     - ``clk_quarter``
     - with ``interp_valid``: the update was an error update and locked;
       0 after a load
   * - ``state_load``
     - in
     - 1
     - ``clk_quarter``
     - one cycle: load ``state_load_value``
   * - ``state_load_value``
     - in
     - 64
     - ``clk_quarter``
     - {I, P} to load
   * - ``state_idle``
     - out
     - 1
     - ``clk_half``
     - stopped at a block boundary, every valid low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static, ``scan_clk``
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - ``scan_clk``
     - the lane's four chains, outputs 0 until stitched

The valid outputs are 0 while their domain is in reset. ``state_idle`` is 1 in
reset.
