Lancers-OC interface
====================

Lancers-OC takes load data from the memory system, merges it into its staging buffer, writes whole half-rows into
a register file of four banks and collects source operands for the execution units. This document specifies what
you see at the ports and in the registers, fully enough to verify the block from them. Cycle numbers count rising
edges of ``clk``. A signal "in cycle N" is the value that the receiving register samples at the end of cycle N.

Terms
-----

=============== ====================================================================================================
Term            Meaning
=============== ====================================================================================================
warp            0 to 15, 32 lanes of 32 bits
register        0 to 31 within a warp
half            0 for lanes 0 to 15, 1 for lanes 16 to 31
half-row        16 lanes of one register of one warp, 512 bits, with lane ``i`` of the half in bits ``32*i+31:32*i``
quad            four registers ``4q`` to ``4q+3`` of one warp
load            a 128-bit vector load that writes one quad, identified by its tag (0 to 7)
half-row index  ``{offset[1:0], half}`` of a load, where the load writes register ``base + offset``
bank            ``(register + warp) mod 4``
row             ``{warp[3:0], register[4:2], half}`` within a bank, 0 to 255
lane pair       lanes ``2k`` and ``2k+1`` of a half-row, protected by one (72,64) SEC-DED code word
=============== ====================================================================================================

Ports
-----

Every signal is synchronous to ``clk`` except the AHB-Lite group (``hclk``) and the resets. Payload outputs are
zero in every cycle in which their valid signal is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     - fabric clock, 500 MHz, asynchronous to ``clk``. ``hclk`` may stop between transfers, outside a reset.
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1
     - 0 in operation, 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 77 each
     - scan chains (12 per bank, 18 in the collector, 11 in the top's own logic)
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 1, 1
     - load allocation handshake
   * - ``ld_tag``
     - in
     - 3
     - tag of the new load
   * - ``ld_warp``
     - in
     - 4
     - warp
   * - ``ld_register``
     - in
     - 5
     - base register, a multiple of 4
   * - ``ld_mask``
     - in
     - 32
     - active lanes of the warp, bit ``l`` for lane ``l``
   * - ``lr_valid``, ``lr_ready``
     - in, out
     - 1, 1
     - load return beat handshake
   * - ``lr_tag``
     - in
     - 3
     - tag of the load that the beat belongs to
   * - ``lr_half_row``
     - in
     - 3
     - half-row index ``{offset, half}``
   * - ``lr_mask``
     - in
     - 16
     - lanes of the half-row that the beat carries
   * - ``lr_data``
     - in
     - 512
     - lane ``i`` in bits ``32*i+31:32*i``
   * - ``sb_valid``
     - out
     - 1
     - scoreboard release, one cycle per load
   * - ``sb_tag``, ``sb_warp``, ``sb_register``
     - out
     - 3, 4, 5
     - the released load's tag, warp and base register
   * - ``op_valid``, ``op_ready``
     - in, out
     - 1, 1
     - operand request handshake
   * - ``op_warp``
     - in
     - 4
     - warp of the instruction
   * - ``op_source0``, ``op_source1``, ``op_source2``
     - in
     - 5 each
     - source registers
   * - ``op_use``
     - in
     - 3
     - bit ``s`` set when source ``s`` is read
   * - ``op_id``
     - in
     - 6
     - instruction tag, returned with the read-granted report and the dispatch
   * - ``op_read_valid``
     - out
     - 2
     - read-granted report, one bit per collector unit
   * - ``op_read_id``
     - out
     - 12
     - ``op_id`` of the reported instruction, 6 bits per unit (unit ``u`` in bits ``6u+5:6u``)
   * - ``op_read_half``
     - out
     - 2
     - half-warp of the report, one bit per unit
   * - ``dsp_valid``
     - out
     - 1
     - a half-warp is dispatched
   * - ``dsp_id``, ``dsp_half``
     - out
     - 6, 1
     - its instruction tag and half
   * - ``dsp_data``
     - out
     - 1536
     - operand slot ``s`` in bits ``512*s+511:512*s``, zero for an unused source
   * - ``alarm``
     - out
     - 1
     - droop or thermal alarm to the clock-stretch controller
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - as named
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - as named
     - AHB-Lite slave outputs

Load allocation
---------------

A load is allocated in a cycle with ``ld_valid`` and ``ld_ready`` both high. ``ld_ready`` comes from a register. It
is low while the core is in reset and until every bank has finished its initialization, and high otherwise.

The scheduler must obey these rules. The block does not check them, except where an error bit is named. For these
rules, a read-granted report or a release counts from the cycle after the one that shows it.

- It allocates only a tag that is free. A tag is free after reset and after its release on ``sb_valid``. An
  allocation of a tag that is in use, including one offered in the cycle that shows the tag's release, is ignored
  and sets ``ERROR_STATUS.TAG_IN_USE``.
- It allocates no load to a quad that a pending load will write (write after write). Two loads to one register with
  divergent lane masks are therefore never pending together.
- It allocates no load whose quad holds a source register of an instruction that has not yet had both of its
  read-granted reports (write after read).
- It requests no operand of a register that a pending load will write (read after write).

A half-row whose expected lanes are all zero (``ld_mask`` bits of its half are all zero) is complete and committed at
allocation. A load whose mask is all zero is released without any beat.

Load return
-----------

A beat is accepted in a cycle with ``lr_valid`` and ``lr_ready`` both high. ``lr_ready`` comes straight from a
register. It is low while the core is in reset and high otherwise, so every beat offered outside reset is accepted.
A beat may be offered from the cycle after its load's allocation was accepted, and no later than the cycle that
shows the load's release on ``sb_valid``. A beat offered in the allocation's own cycle counts as a beat for a tag
that is not allocated. A beat offered after the release cycle cannot be told apart from a beat of the tag's next
load, so the memory system must not send one.

A beat writes the lanes of ``lr_mask`` of half-row ``lr_half_row`` of load ``lr_tag`` into the staging buffer. Beats
of one half-row may come in any order and in any number, and each may carry any subset of the half-row's expected
lanes. The half-row is complete when every expected lane has arrived. These cases have a fixed outcome:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - beat for a tag that is not allocated
     - dropped, and ``ERROR_STATUS.BEAT_UNALLOCATED`` is set
   * - lane that the load does not expect
     - that lane is dropped and the others are written, and ``ERROR_STATUS.LANE_UNEXPECTED`` is set
   * - lane that has already arrived
     - that lane keeps its first value and the others are written, and ``ERROR_STATUS.LANE_REPEATED`` is set
   * - beat for a complete half-row
     - dropped, and ``ERROR_STATUS.LANE_REPEATED`` is set
   * - two beats to one half-row in consecutive cycles
     - both are merged, and the second sees the lanes of the first as arrived

Write to the banks and release
------------------------------

Each complete half-row is written to its bank once, with the load's active lanes of that half as the lane mask.
Lanes that are inactive keep their old values. The order in which complete half-rows are written is free. Every bank
commits at most one half-row per cycle, and up to four banks can commit in one cycle. When the eighth half-row of a
load has committed, the load is released on the ``sb_`` port with its tag, warp and base register. Releases leave one
per cycle, and loads that complete in one cycle are released in the order of their tags, lowest first. A tag is
released exactly once per allocation.

Without contention, a load is released at most 12 cycles after its last beat is accepted. Contention is another
load that completes in the same cycle or writes the same bank at the same time, or a write that waits for reads.
The two half-rows of each register share a bank, and a load's own half-rows stay within the bound.

Operand requests and dispatch
-----------------------------

An instruction is accepted in a cycle with ``op_valid`` and ``op_ready`` both high. ``op_ready`` comes from a
register. It is low while the core is in reset and until the banks are initialized. The collector has two units.
Accepted instructions wait in order in three places ahead of the units, and ``op_ready`` is low, apart from reset
and initialization, only while all three are taken. Each instruction leaves them for the lowest-numbered unit with
room, and each unit holds one instruction in service and one waiting. The unit reads the used sources of half 0,
then those of half 1, and dispatches each half-warp on the ``dsp_`` port. Each used source is read on its own, also
when two sources name one register.

A read is granted in the cycle in which the collector's arbiter for that bank chooses it. Each bank's arbiter grants
one read per cycle. The turn passes to the other unit after each cycle in which both units want the bank and it is
not held. Unit 0 has the first turn after reset. An arbiter grants nothing in a cycle that its bank holds for a
write. A unit can be granted reads in all four banks in one cycle.

When the last read of a half-warp is granted in cycle G, the unit's ``op_read_valid`` bit is high in cycle G+2, with
the instruction's ``op_id`` and the half. Both half-warps of an instruction are reported, so two reports per
instruction, and the two units can report in one cycle. A half-warp with no used source is reported as if its
reads were granted in the cycle the unit starts it.

The unit dispatches the half-warp in cycle D, the first cycle at or after G+5 in which the dispatch bus belongs to
it and that follows its previous dispatch. The bus belongs to unit 0 in even cycles and unit 1 in odd cycles of the
collector's phase counter, which is 0 in the cycle before ``lr_ready`` first reads high after a reset. So D is G+5
or G+6, and the read latency, from grant to operand at the port, is at most 6 cycles. The next half-warp's reads are
granted no earlier than D-4. Dispatches of one unit keep the order of its half-warps (half 0 before half 1,
instructions in accepted order).

Banks
-----

Each bank holds 256 rows of 16 lanes in eight data SRAMs and one check SRAM. A read returns the row corrected lane
pair by lane pair. A write whose lane mask is all ones writes the whole row. Any other write is a read-modify-write:
the row is read and corrected, the new lanes are merged into the lane pairs that the write touches, their check
bytes are computed again, and those pairs are written back. A lane pair that the write does not touch is left as it was stored: its data SRAM is not written and its check byte
is written back exactly as it was read, so an error in it stays and is counted when the row is next read. A lane pair that is
partly written and whose old word is uncorrectable is written with its new check byte XORed with ``8'b0000_0011``,
so that it still reads as a double error.

The code word of lane pair ``k`` is 72 bits: bits 31:0 are lane ``2k``, bits 63:32 lane ``2k+1`` and bits 71:64 the
check byte, a (72,64) Hsiao SEC-DED code. A single error in a code word is corrected. A word with a double error is
delivered without correction.

After the core reset is released, each bank writes zeros with valid check bytes to all 256 rows, one row per cycle.
Initialization takes 256 cycles, and ``ld_ready`` and ``op_ready`` rise at most 270 cycles after ``rst_n``
rises. Every register of every warp reads zero after initialization.

Errors are counted per bank in two 16-bit counters that saturate at all ones: the single-error counter adds the
number of lane pairs with a corrected error, and the double-error counter the number of lane pairs with an
uncorrectable error. A collector read counts all eight lane pairs of its row. A read-modify-write counts the lane
pairs that it merges (partly written pairs).

Error injection: while ``ECC_INJECT.ARM`` is set, the next write to bank ``ECC_INJECT.BANK`` whose lane mask is all
ones stores lane pair ``ECC_INJECT.PAIR`` with code bit ``ECC_INJECT.BIT0`` inverted, and also bit ``ECC_INJECT.BIT1``
when ``ECC_INJECT.DOUBLE`` is set. ``ARM`` then clears itself. Partial writes leave the injection armed. When
``ECC_INJECT`` is written again while the bank stores the previous arming, that bank write takes either the new
fields, and ``ARM`` then reads 0, or the old fields, and the new arming stays set for the next all-ones write. The
initialization writes never take an injection. A ``BIT0`` or ``BIT1`` above 71 inverts nothing, and ``BIT1`` equal
to ``BIT0`` inverts that bit once.

Alarm
-----

The droop and thermal monitor raises its alarm output register when a reading exceeds its threshold. The alarm
reaches the ``alarm`` port through two registers, so ``alarm`` follows the monitor's alarm register by 2 cycles.
``ERROR_STATUS.ALARM`` is set in the same cycle as ``alarm``.

Control registers
-----------------

The AHB-Lite slave runs on ``hclk``. It takes 32-bit single transfers (``hsize`` = 2, word aligned) and answers any
other size, and any address outside the map, with the two-cycle ERROR response. Each beat of a burst is answered as
a single transfer. Registers in the core domain are reached through a four-phase request and acknowledge handshake
between the clocks, so an access to them takes wait states. An access to a core-domain register around a core reset
gets the two-cycle ERROR response, as the Resets section states. Writes to read-only
registers are ignored with an OKAY response. Bits that the table does not name read as zero, and writes to them are
ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x4C4F4301
   * - 0x004
     - ``STATUS``
     - fabric
     - RO
     - bit 0 core out of reset, as seen through the synchronizer
   * - 0x008
     - ``CONTROL``
     - core
     - RW
     - bits 3:0 ``WRITE_AGE`` (reset 8): cycles a queued bank write may wait before the bank holds a cycle for it
   * - 0x00C
     - ``ECC_INJECT``
     - core
     - RW
     - bit 0 ``ARM``, bits 3:2 ``BANK``, bits 6:4 ``PAIR``, bits 14:8 ``BIT0``, bits 22:16 ``BIT1``, bit 24 ``DOUBLE``
       (reset 0). When ``ARM`` clears itself, the other fields keep their values.
   * - 0x010 to 0x01C
     - ``ECC_COUNT0`` to ``ECC_COUNT3``
     - core
     - RO, write clears
     - bits 15:0 single errors, bits 31:16 double errors of bank 0 to 3
   * - 0x020
     - ``ERROR_STATUS``
     - core
     - RW1C
     - sticky bits: 3:0 single error in bank 0 to 3, 7:4 double error in bank 0 to 3, 8 ``ALARM``, 9 ``BEAT_UNALLOCATED``,
       10 ``LANE_UNEXPECTED``, 11 ``LANE_REPEATED``, 12 ``TAG_IN_USE``
   * - 0x024
     - ``MONITOR``
     - core
     - RO
     - bits 7:0 droop reading, bits 15:8 temperature reading, as last sampled
   * - 0x028
     - ``MONITOR_LIMIT``
     - core
     - RW
     - bits 7:0 droop threshold (reset 0xC0), bits 15:8 temperature threshold (reset 0xC0), bit 16 monitor enable
       (reset 1)

Resets
------

Both resets are asserted asynchronously and released through synchronizers at the top. Each reset is also
synchronized into the other clock domain, so the four-phase handshake between the domains is cleared on both sides
when either domain resets. Every synchronizer output passes two more flops before it drives synchronous resets, so
that both edges of each reset are timed.

- ``rst_n`` alone clears the core domain: staging state, tracker, writer, partitions, collector units and the
  core-domain registers. Loads in flight and instructions in the collector are lost, and no release or dispatch is
  made for them. Every tag is free after the reset. An AHB access to a core-domain register that is waiting on the
  handshake is answered with ERROR.
- ``hresetn`` alone clears the AHB slave and its side of the handshake. The core domain keeps its registers and
  traffic. A core-domain access that was in progress completes in the core domain or not at all, and no later access
  sees its acknowledge.
- While a domain is in reset, none of its ports accepts a transfer: ``lr_ready``, ``ld_ready`` and ``op_ready`` are
  low during a core reset, and ``hreadyout`` is high with OKAY during a fabric reset.

Each reset must be held low for at least 16 cycles of ``hclk`` (32 ns). That covers the two-flop synchronizer and
the two further flops in its own domain, and the same four flops in the other domain. The ready outputs
``lr_ready``, ``ld_ready`` and ``op_ready`` fall three ``clk`` edges after ``rst_n`` falls, because the core reset
reaches them through the synchronizer and its two further flops.

The AHB-Lite slave sees ``hresetn`` only through its synchronizer, so its own reset starts at the second ``hclk``
edge after ``hresetn`` falls. A transfer in progress is cut off at the third edge, and every edge from the fourth
on sees ``hreadyout`` high with OKAY and carries out no transfer. After ``hresetn`` rises, count as the first edge
the first ``hclk`` edge at which ``hresetn`` is high with the synchronizer's setup time. The address phase at the fourth edge is the first one carried out. It gets one wait
state, so a fabric-domain register answers at the sixth edge and a core-domain register at the tenth or eleventh.
Address phases at the first three edges get OKAY with no wait state and are not carried out. A core-domain access
gets ERROR until ``STATUS`` bit 0 reads 1.

In ``test_mode`` the synchronizers are bypassed and the ports drive the resets directly. The AHB-Lite slave then
drops the address phase at the first ``hclk`` edge after ``hresetn`` rises with OKAY and no wait state, and carries
out the one at the second with one wait state, so a fabric-domain register answers at the fourth edge and,
with both clocks at 10 ns as in ``shift`` and ``capture``, a core-domain register at the tenth.
