Lancers-OC plan
===============

Lancers-OC is the load-return writer, register file and operand collector of one GPU processing block. It is built
in ASAP7 for 1.1 GHz at the SS corner (0.63 V, 100 C). The register file holds 16 warps of 32 registers of 32 lanes
(64 KiB) as 1,024 half-rows of 16 lanes, spread over four banks of 256 rows. Load data arrives as 512-bit beats,
is merged in a staging buffer and written to the banks by whole half-rows. Two collector units read the source
operands of an instruction from the banks and dispatch 1,536 bits per half-warp to the execution units.

What you see at the ports and in the registers is specified in the Lancers-OC interface, which wins where the two
documents differ. Sizes marked as estimates rest on typical cell areas, and are replaced by measured figures when
the outline is fixed at RTL freeze.

Levels
------

The block is a top level with logic of its own, four copies of a hardened bank partition and one hardened
collector partition. The top instantiates every partition with no parameter override.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - Planned cells
   * - Top
     - ``lancers_oc``
     - 1
     - load-return input, staging buffer of eight ``fakeregfile_64x64``, completion tracker, writer, issue
       interface, AHB-Lite slave and control registers, reset synchronizers, monitor interface
     - 13,000 of its own
   * - Bank partition
     - ``rf_bank``
     - ``u_bank0`` to ``u_bank3``
     - 256 rows of 16 lanes in nine ``fakeram_256x64``, write queue, SEC-DED, read-modify-write, error counters
     - 18,000 each
   * - Collector partition
     - ``operand_collector``
     - ``u_collector``
     - ``NUM_CU`` collector units of three 512-bit operand slots, one read arbiter per bank, crossbar, dispatch
       multiplexer
     - 24,000
   * - Monitor
     - ``droop_thermal_monitor``
     - ``u_monitor``
     - the power team's droop and thermal monitor, a black box of 16 x 12 um
     - none

``NUM_CU`` is a localparam of ``operand_collector`` and is 2. It sets the size of the block, and 1 is also accepted.
The whole block is planned at about 109,000 cells and 44 SRAMs.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - Core
     - ``clk``
     - 0.909 ns (1.1 GHz)
     - everything but the AHB-Lite slave
   * - Fabric
     - ``hclk``
     - 2.0 ns (500 MHz), asynchronous to ``clk``
     - AHB-Lite slave and its side of the handshake

Every level is timed in three modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0.909 ns
     - 2.0 ns
     - 0
     - 0
     - operation
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1
     - scan shift at 100 MHz
   * - ``capture``
     - 10 ns
     - 10 ns
     - 1
     - 0
     - stuck-at capture

Uncertainty is 30 ps for setup and 8 ps for hold in every mode. Derates are 5% early and late on cells and nets.
The SRAMs have only a typical timing view, so they carry 10% instead. Setup must hold at the SS corner with
maximum RC, and hold at both SS and FF.

The two clocks meet only at the four-phase handshake of the control registers and at the reset crossings. Each
crossing bit passes a two-flop synchronizer wrapper, and the handshake holds the data that crosses with it stable.
The constraints bound every crossing, and the asynchronous reset inputs, by ``set_max_delay`` of at most 0.9 ns
with no hold check.

Resets
------

The ports' view of both resets, with their minimum length of 16 ``hclk`` cycles (32 ns), is given in the Resets
section of the Lancers-OC interface. They are built as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized into
     - Clears
   * - ``rst_n``
     - ``clk``, then two more flops
     - the top's core logic and the ``rst_n`` port of each partition
   * - ``rst_n``
     - ``hclk``, then two more flops
     - the fabric side of the handshake
   * - ``hresetn``
     - ``hclk``, then two more flops
     - the AHB-Lite slave and the fabric side of the handshake
   * - ``hresetn``
     - ``clk``, then two more flops
     - the core side of the handshake

Only the reset synchronizers' flops are reset asynchronously. Every other register has a synchronous reset or
none, because ASAP7 has no scan flop with an asynchronous reset. Each synchronizer output passes two further flops
before it drives a synchronous reset, so that both the assertion and the release of a reset reach the logic on
timed paths. A partition therefore sees ``rst_n`` as an ordinary synchronous input. In ``test_mode`` the
synchronizers are bypassed, and the tester drives the resets from the ports.

Data flow
---------

The issue scheduler allocates a load on the ``ld_`` port with its tag, warp, base register and lane mask. The
load's data arrives on the ``lr_`` port, one register offset of one half-warp per beat, so a load has eight
half-rows indexed ``{offset, half}``. Each beat is one masked write into the staging buffer at address
``{tag, half_row}``. The completion tracker compares the lanes that have arrived with the lanes the load expects.
When a half-row is complete, the writer reads it from staging and sends it over the shared write bus to bank
``(register + warp) mod 4``, row ``{warp, register[4:2], half}``, with the load's lane mask for that half.

A bank queues the write and stores it in a cycle that no read claims. It sends a commit notice to the tracker,
which counts eight commits per load and then releases the tag on the ``sb_`` port.

An instruction enters on the ``op_`` port and is assigned to a collector unit. The unit requests its used sources
from the banks, half 0 first. Each bank's arbiter grants one read per cycle, and the bank returns the corrected row
two cycles after the command reaches it. The crossbar moves each row into its operand slot, and the unit dispatches
the half-warp on the ``dsp_`` port. The read-granted report on ``op_read_`` tells the scheduler when a source
register may be overwritten.

Pipelines
---------

Each hop between a partition and its neighbour is one cycle, register to register, with no pipeline station in the
channel. In the tables below a cycle is the one in which the work is done. The register named is loaded at the end
of that cycle.

Read path
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Work
     - Register loaded
   * - G
     - collector
     - arbiter grants the read
     - command register
   * - G+1
     - hop, bank
     - command reaches the bank, address multiplexer
     - SRAM address
   * - G+2
     - bank
     - SRAM data (218 ps typical), SEC-DED correction
     - bank output register
   * - G+3
     - hop
     - row crosses to the collector
     - collector input register
   * - G+4
     - collector
     - crossbar, and the dispatch multiplexer when D is G+5
     - slot register, and the dispatch register when D is G+5
   * - G+5
     - collector, top
     - dispatch register drives the south pins when D is G+5, and otherwise the slot feeds the dispatch
       multiplexer
     - dispatch register when D is G+6

The read-granted report is in the collector's register in G+1 and in the top's register in G+2, where it is
seen on ``op_read_valid``. A unit dispatches in cycle D, the first cycle at or after G+5 in which the dispatch bus
belongs to it. The bus alternates between the units, so D is G+5 or G+6 and the read latency is at most 6 cycles.
The collector's dispatch register is loaded at the end of D-1 and drives the south pins in D. When D is G+5, the
operand reaches the register from the crossbar in the cycle in which it enters its slot.
The next half-warp's reads are granted no earlier than D-4, so no operand reaches a slot before the slot's
previous half-warp has left.

Write path
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Work
   * - L
     - north pins
     - last beat of the load accepted into the input register
   * - L+1
     - top
     - staging write and tracker update, the half-row is complete
   * - L+2
     - top
     - writer picks the half-row and addresses staging
   * - L+3
     - top
     - staging data into the write-bus register
   * - L+4
     - hop, bank
     - write-bus beat enters the bank's write queue
   * - L+5
     - bank
     - arbitration and encoding
   * - L+6
     - bank
     - SRAM write (commit)
   * - L+7
     - hop, top
     - ``commit_valid`` into the tracker's commit register
   * - L+8
     - top
     - commit counted, release queue, ``sb_`` register
   * - L+9
     - west pins
     - ``sb_valid``

A read-modify-write reads the row at L+6, holds the bank's reads for L+8 and writes then, so the release is seen at
L+11. Both are within the bound of 12 cycles. The bound, and what counts as contention, are given in the Write to
the banks and release section of the Lancers-OC interface.

Alarm path
~~~~~~~~~~

The monitor's alarm register is seen in cycle A. A top register beside the monitor loads it at the end of A, and an
output register near the east edge at the end of A+1. The ``alarm`` pin follows in A+2, two cycles of the three
allowed.

Throughput
~~~~~~~~~~

One beat per cycle is 512 bits at 1.1 GHz, 563 Gb/s. With full lane masks every beat completes at most one
half-row, so the banks take at most one write per cycle. Two units that each dispatch a half-warp every fourth
cycle, with three sources each, need 1.5 reads per cycle. The four banks then serve 2.5 accesses per cycle and
are busy 62% of the time over random registers. A unit that loses a bank retries in the next cycle. A unit that
dispatches every fourth cycle has four cycles, D-4 to D-1, in which to be granted the next half-warp's reads.

Inactive lanes cost bank cycles as follows.

.. list-table::
   :header-rows: 1

   * - Half-row's expected lanes
     - Bank cycles
     - Release
   * - all 16
     - 1 write
     - L+9
   * - some
     - 1 read and 1 held write (read-modify-write)
     - L+11
   * - none
     - 0, committed at allocation
     - no beat needed

With a share ``p`` of partly active half-rows the banks are busy ``(2.5 + p) / 4`` of the time, 69% at
``p`` = 0.25 and 88% at ``p`` = 1 (estimates for random registers). Partial beats, several per half-row, cost
staging writes but no bank cycle. The workload run must sustain 563 Gb/s and a dispatch interval of 4 with full
masks. The partial run (``p`` = 0.25) aims at the same rates and reports them under names of its own.

Partition ports
---------------

Every partition port is synchronous to ``clk``. ``rst_n`` at a partition is the top's synchronized core reset,
active low and synchronous. Every partition output comes from a register.

Bank partition
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock and synchronized core reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - scan chains. The RTL ties ``scan_out`` to zero, and scan insertion stitches the chains.
   * - ``wr_valid``
     - in
     - 1
     - write-bus beat for this bank, from the top's write-bus register
   * - ``wr_row``
     - in
     - 8
     - row ``{warp, register[4:2], half}``
   * - ``wr_mask``
     - in
     - 16
     - lanes to write
   * - ``wr_tag``
     - in
     - 3
     - load tag, returned with the commit
   * - ``wr_data``
     - in
     - 512
     - lane ``i`` in bits ``32*i+31:32*i``
   * - ``wr_credit``
     - out
     - 1
     - one-cycle pulse when a write-queue entry is freed. The top holds 4 credits per bank after reset.
   * - ``commit_valid``
     - out
     - 1
     - one-cycle pulse in the cycle after the SRAM write of a half-row
   * - ``commit_tag``
     - out
     - 3
     - tag of that write, zero while ``commit_valid`` is low
   * - ``rd_valid``
     - in
     - 1
     - read command from the collector's command register. For a command seen in cycle t the SRAM captures the
       address at the end of t.
   * - ``rd_row``
     - in
     - 8
     - row to read
   * - ``rd_data``
     - out
     - 512
     - corrected row from the bank output register, seen in t+2 for a command seen in t. Its value in other
       cycles is undefined, and the collector does not use it.
   * - ``rd_hold``
     - out
     - 1
     - high in cycle t when the collector must grant no read for this bank in t, so that no command is seen at
       the bank in t+1 and the bank may write its SRAMs then
   * - ``ready``
     - out
     - 1
     - low from reset until the zero initialization of all 256 rows is done
   * - ``inject_arm``
     - in
     - 1
     - level from the top, inject into the next full-mask write of this bank
   * - ``inject_pair``
     - in
     - 3
     - lane pair
   * - ``inject_bit0``, ``inject_bit1``
     - in
     - 7 each
     - code bit positions 0 to 71
   * - ``inject_double``
     - in
     - 1
     - also invert ``inject_bit1``
   * - ``inject_renew``
     - in
     - 1
     - one-cycle pulse in the cycle after an ``ECC_INJECT`` write. The bank may inject again while ``inject_arm``
       stays high.
   * - ``inject_done``
     - out
     - 1
     - one-cycle pulse when the injection was stored. The top then clears ``ECC_INJECT.ARM``, unless the register
       was written in either of the two cycles before, when the done belongs to the earlier arming.
   * - ``count_clear``
     - in
     - 1
     - one-cycle pulse that clears both counters
   * - ``single_count``, ``double_count``
     - out
     - 16 each
     - saturating error counters
   * - ``single_hit``, ``double_hit``
     - out
     - 1 each
     - one-cycle pulse for every access that finds a single or a double error, in the cycle in which the counter
       would count it. The top sets ``ERROR_STATUS`` from these, so a clear or a saturated count loses no error.
   * - ``write_age``
     - in
     - 4
     - ``CONTROL.WRITE_AGE``

Reads always take the SRAMs in the cycle their command arrives. Writes wait in a queue of four entries and take
cycles with no command. A full-mask write takes one SRAM cycle. A partial write reads the row in a free cycle s,
raises ``rd_hold`` in s+1 and writes in s+2, a cycle that no read can claim. A queue head that has waited
``write_age`` cycles also forces a free cycle by ``rd_hold``. Without contention a beat seen at the bank in cycle
t is written at the end of t+2 and its ``commit_valid`` is seen in t+3, or two cycles later for a read-modify-write.

After reset the bank writes zeros with all-zero check bytes, which are a valid code word, to rows 0 to 255, one
per cycle. ``rd_hold`` stays high and ``ready`` low until the last row is written. The collector grants no read to
a bank whose hold is high.

SRAMs 0 to 7 hold lane pairs 0 to 7, lane ``2k`` in bits 31:0 and lane ``2k+1`` in bits 63:32. SRAM 8 holds the
eight check bytes, the byte of pair ``k`` in bits ``8k+7:8k``. The ``fakeram_256x64`` has one port and no write
mask, which is why a partial write needs its read. Assertions check that the SRAM wrapper never sees a read and a
write in one cycle, and that no two writes to one row are in flight.

Collector partition
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as for the bank
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18 each
     - scan chains, as for the bank
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - instruction from the top's issue interface. ``req_ready`` is high while a unit can take one more
       instruction.
   * - ``req_warp``
     - in
     - 4
     - warp
   * - ``req_source0``, ``req_source1``, ``req_source2``
     - in
     - 5 each
     - source registers
   * - ``req_use``
     - in
     - 3
     - bit ``s`` set when source ``s`` is read
   * - ``req_id``
     - in
     - 6
     - instruction tag
   * - ``read_valid``
     - out
     - ``NUM_CU``
     - high in G+1 when unit ``u``'s last read of a half-warp was granted in G. The top adds one register, so the
       port sees it in G+2.
   * - ``read_id``
     - out
     - ``6*NUM_CU``
     - instruction tag of the report, unit ``u`` in bits ``6u+5:6u``
   * - ``read_half``
     - out
     - ``NUM_CU``
     - half-warp of the report
   * - ``rd_valid``
     - out
     - 4
     - read command for bank ``b`` in bit ``b``, from the command register loaded at the end of the grant cycle
   * - ``rd_row``
     - out
     - 32
     - row for bank ``b`` in bits ``8b+7:8b``
   * - ``rd_data``
     - in
     - 2048
     - row from bank ``b`` in bits ``512b+511:512b``, captured into the input register at the end of G+3
   * - ``rd_hold``
     - in
     - 4
     - hold from bank ``b`` in bit ``b``
   * - ``dsp_valid``, ``dsp_id``, ``dsp_half``, ``dsp_data``
     - out
     - 1, 6, 1, 1536
     - dispatch, straight to the top's south pins and zero when ``dsp_valid`` is low

Each bank's arbiter uses ``rd_hold`` directly, so the bank's hold register, the hop and the arbiter fit in one cycle
before the command register. The dispatch outputs come from the dispatch register. At the end of D-1 it loads the
half-warp of the unit that owns the bus in D, each used operand from its slot, or from the crossbar when the operand
enters its slot in that cycle, and zeros for the unused ones. ``dsp_valid``, ``dsp_id`` and ``dsp_half`` are loaded
in every cycle and reset, so that a half-warp is shown once and ``dsp_valid`` is low in and after reset. The 1,536
data flops are clock-gated, by one gate for each lane pair of the three slots, whose pins stand together. They load
before each dispatch, and load zeros in reset and in the cycle after a dispatch that no other follows, so that
``dsp_data`` is zero whenever ``dsp_valid`` is low. The dispatch bus belongs to unit 0 in even and to unit 1 in odd
cycles of a phase bit that is 0 in the first cycle after reset. Each unit keeps one instruction in service and one
waiting. An assertion in the unit checks that the next half-warp's reads are granted no earlier than D-4, and one in
the dispatch multiplexer that ``dsp_valid`` is low in the cycle after a reset.

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - Load-return input
     - registers each beat. ``lr_ready`` comes from a register and is low only in reset. A complete half-row takes
       no more beats until its tag is released, so staging is never written and read at one address in one cycle.
   * - Staging buffer
     - eight ``fakeregfile_64x64`` (one write and one read port, bit write mask, both clocks on ``clk``). The
       address is ``{tag, half_row}``, SRAM ``k`` holds lanes ``2k`` and ``2k+1``, and a beat is one masked write
       to all eight.
   * - Completion tracker
     - keeps the arrived and expected lanes of the 64 half-rows. It takes up to four commit notices per cycle,
       one per bank, counts commits per tag and queues a tag for release after its eighth. Releases leave one per
       cycle, and a tag's state is cleared at its release.
   * - Writer
     - picks complete half-rows, reads them from staging and drives the write-bus register. It holds 4 credits
       per bank and sends nothing to a bank without one.
   * - Issue interface
     - registers operand requests from the west pins, forwards them to the collector and registers the
       read-granted reports on their way to the west pins
   * - Control registers
     - AHB-Lite slave on ``hclk``, registers in the core domain behind the four-phase handshake, and the reset
       synchronizers
   * - Monitor interface
     - drives the monitor's enable and limits from ``MONITOR_LIMIT``, samples its readings into ``MONITOR`` and
       carries its alarm to the east pin

The monitor's views are written from these figures: a LEF, Liberty for the slow, typical and fast corners, and a
behavioural model.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Timing
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``enable``, ``droop_limit``, ``temp_limit``
     - in
     - 1, 8, 8
     - 90 ps setup, 20 ps hold
   * - ``alarm``, ``droop``, ``temp``
     - out
     - 1, 8, 8
     - registered, 140 ps clock to output
   * - ``VDD``, ``VSS``
     - supply
     -
     - on M8

The monitor's signal pins are on its west side on M4. Its alarm register is high when it is enabled and a reading exceeds its
limit, and its readings are registered every cycle. The model takes the readings from the testbench's package
``monitor_stimulus``.

Port budgets
------------

The top's budgets are the specification's and count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Input delay
     - Output delay
   * - ``lr_`` (load return, far neighbour)
     - north
     - 500 ps
     - 500 ps
   * - ``ld_``, ``op_`` (allocation, requests and reports)
     - west
     - 350 ps
     - 410 ps
   * - ``sb_`` (scoreboard release)
     - west
     - 
     - 410 ps
   * - ``dsp_`` (dispatch, adjacent)
     - south
     - 
     - 320 ps
   * - ``alarm`` (clock-stretch controller)
     - east
     - 
     - 450 ps
   * - AHB-Lite, on ``hclk``
     - west
     - 1.0 ns
     - 1.0 ns
   * - every port in ``shift`` and ``capture``
     - 
     - 3.0 ns
     - 3.0 ns

Inputs are driven by ``BUFx4_ASAP7_75t_R``, outputs drive 5 fF, and minimum delays are 0.

A partition's budgets follow from the one-cycle hop. Of the 909 ps, the driving partition has 250 ps from its clock
to its pin and the channel 150 ps. The write bus reaches all four banks, so its channel has 200 ps. The receiver has
the rest, less 30 ps of uncertainty, which is 479 ps (429 ps after the write bus). A partition input therefore has
400 ps of input delay (450 ps on the write bus). A partition output has 659 ps of output delay, which is the
channel's 150 ps, the receiver's 479 ps and the receiver's 30 ps of uncertainty. Both partitions' constraints
subtract the 30 ps of uncertainty, so the pair of budgets leaves 30 ps for the flat timing.

The collector's dispatch outputs leave its dispatch register and have no register at the top. The top's output
delay of 320 ps and 30 ps of uncertainty leave 559 ps from the clock to the south pins. The collector takes 250 ps
of them from its clock to its own pins, and the top's wire over bank 3 has the other 309 ps. The collector's output
delay is therefore 629 ps, which is the top's wire and the top's output delay together. The split was 150 ps and
409 ps at first. On the routed top the bus took at most 224 ps from the collector's pins to the south pins, 185 ps
inside its 409 ps, while the collector's own 150 ps was 41 ps short on its south-edge outputs after three ECO
rounds (runs lancers_oc-14, operand_collector-16 and operand_collector-17), so the split moved 100 ps to the
collector. The top's sign-off and the flat timing still time the whole path from the dispatch register to the
south pins.

The collector's ``rst_n`` comes straight from the top's reset register through buffers, with no partition's clock
to output and no channel in between, so the top has 300 ps of the cycle for it and the collector the rest. The top
reaches the pin 294 ps after the registers' mean clock arrival at SS after its ECO (run lancers_oc-15), and the
collector's far dispatch pairs need the rest.

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Input delay
     - Output delay
   * - ``rf_bank``
     - ``wr_valid``, ``wr_row``, ``wr_mask``, ``wr_tag``, ``wr_data``
     - 450 ps
     - 
   * - ``rf_bank``
     - ``rd_valid``, ``rd_row``, ``rst_n``, ``inject_*``, ``count_clear``, ``write_age``
     - 400 ps
     - 
   * - ``rf_bank``
     - every output
     - 
     - 659 ps
   * - ``operand_collector``
     - ``req_*``, ``rd_data``, ``rd_hold``
     - 400 ps
     - 
   * - ``operand_collector``
     - ``rst_n``
     - 300 ps
     - 
   * - ``operand_collector``
     - ``req_ready``, ``read_*``, ``rd_valid``, ``rd_row``
     - 
     - 659 ps
   * - ``operand_collector``
     - ``dsp_*``
     - 
     - 629 ps
   * - both
     - every port in ``shift`` and ``capture``
     - 3.0 ns
     - 3.0 ns

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case analysis, and the scan ports take the budgets of
the hop (400 ps in, 659 ps out). Drivers and loads are as for the top.

Minimum input delays
~~~~~~~~~~~~~~~~~~~~

Both partitions take one rule for their minimum input delays, in every mode. New data reaches a partition pin no
earlier than its driver's clock arrival plus the driver's clock to output, while the partition counts its input
delays from the mean clock arrival at its own registers. The minimum input delay is therefore the driver's smallest
clock to output at FF, reduced by the 5% early derate, less the time by which the driver's clock may lead the
partition's mean arrival. The wire between them is taken as zero.

Every partition input except ``test_mode``, ``scan_en`` and ``scan_in`` is driven by a scan flop of the top or of the
other partition, in every mode. That includes ``rst_n``, which comes from the top's reset flops after the
synchronizers and their test-mode bypass. The fastest scan flop at FF is ``SDFHx1_ASAP7_75t_SL``, with 22.9 ps from
``CLK`` to ``QN`` at the smallest slew and load of its table, and 21.8 ps after the derate. The top's tree must clock
each flop that drives a partition input at most 10 ps ahead of the mean arrival at that partition's registers, at FF,
which ``scripts/hop_skew.sh`` measures on the flat layout. The tester drives ``test_mode``, ``scan_en`` and
``scan_in`` from the top's pins with a minimum delay of 0 from the top's mean arrival, so for them only the skew
remains. The same script names any other partition input that no register drives, and finds none on lancers_oc-8.

.. list-table::
   :header-rows: 1

   * - Partition inputs
     - Driver
     - Minimum input delay
   * - every input but ``test_mode``, ``scan_en`` and ``scan_in``
     - scan flop, 21.8 ps at FF after the derate
     - 21.8 - 10 ps, rounded down to 11 ps
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - tester, 0 ps at the top's pins
     - 0 - 10 ps = -10 ps

In every mode, each partition therefore has a minimum input delay of 11 ps on every input but ``test_mode``,
``scan_en`` and ``scan_in``, and of -10 ps on those three. The rule replaces the collector's 15 ps and the bank's
0 ps. On the routed databases of runs rf_bank-13 and operand_collector-12, with their sign-off parasitics, hold
under the rule is as follows, the same in every mode.

.. list-table::
   :header-rows: 1

   * - Partition
     - Worst hold at FF
     - Worst path from an input at FF
     - Worst hold at SS
     - At FF before the rule
   * - ``rf_bank``
     - +1.6 ps
     - ``scan_in[6]`` to the ``SI`` pin of ``u_double_counter.count[14]``, no input endpoint short of hold
     - +19.9 ps
     - +1.9 ps
   * - ``operand_collector``
     - -2.5 ps
     - ``rd_data[33]`` to ``g_bank[0].u_port.operand[33]``, 3 of 2,396 input endpoints short of hold
     - 0.0 ps
     - +1.5 ps

The bank's register inputs gain 11 ps of hold and its scan inputs lose 10 ps, and it needs no repair. The collector's
read data lose 4 ps, so the collector must repair hold on those three endpoints by 2.5 ps. The figures come from
``HOP_BUILD=<build folder> scripts/hop_hold.sh``, with ``HOP_CORNER=SS`` for the slow corner, which times each
partition alone in OpenROAD in each mode.

The routed top of lancers_oc-8 does not keep the 10 ps yet. At FF a flop that drives a partition input leads the
mean of that partition's registers by up to the following, measured flat with ``SKEW_BUILD=<build folder>
scripts/hop_skew.sh``.

.. list-table::
   :header-rows: 1

   * - Partition
     - Largest lead
     - Driver and input
   * - ``u_bank0``
     - 78.8 ps
     - ``u_writer.wr_data[149]`` to ``wr_data[149]``
   * - ``u_bank1``
     - 67.9 ps
     - ``u_control_registers.inject_bit0[1]`` to ``inject_bit0[1]``
   * - ``u_bank2``
     - 90.1 ps
     - ``u_writer.wr_data[149]`` to ``wr_data[149]``
   * - ``u_bank3``
     - 142.1 ps
     - ``u_control_registers.count_clear[3]`` to ``count_clear``
   * - ``u_collector``
     - 56.0 ps
     - ``u_reset_control.core_reset_n`` to ``rst_n``

The top's tree must therefore be balanced toward the partitions' registers. Each picosecond of skew beyond 10 ps
costs every partition input a picosecond of hold. With 45 ps, for example, the rule would give -24 ps and -45 ps, and
the worst hold at FF would be -33.4 ps in the bank (69 of 757 input endpoints short) and -37.5 ps in the collector
(1,923 of 2,396).

Timing exceptions
-----------------

The partitions' constraints hold no multicycle or false path. Their only exceptions are the case analysis of
``test_mode`` and ``scan_en``. The top's multicycle and false paths are listed below. Sign-off counts 28 exceptions at
the top: ten path exceptions in ``func``, six each in ``shift`` and ``capture``, and six case analyses. Its figure
``multicycles`` (21) is the sum of the distinct multipliers, 11 and 10, and not a count. Sign-off reads four
``set_multicycle_path`` commands, all in ``func``, and the flow reads two more, which only
``FLOW_TEST_CONTROLS_FREE`` sets.

.. list-table::
   :header-rows: 1

   * - Exception
     - Paths and clocks
     - Reason
     - Proof or check, and result
   * - ``func``: ``set_multicycle_path -setup 11`` and ``-hold 10`` from ``scan_in[*]``
     - ``scan_in`` to the first flop of each of the top's chains, and through the band to the partitions' ``scan_in``
       pins, inside ``clk`` (inside ``hclk`` for bit 74)
     - With ``test_mode`` and ``scan_en`` at 0 no register takes ``scan_in``, so these paths are false in operation.
       The tester changes ``scan_in`` only in ``shift``, which times the same paths against its 10 ns clock.
     - Formal proof at every level, below. It passes on the routed netlists of rf_bank-13, operand_collector-12
       and lancers_oc-8. Without the multicycle the paths would also meet ``func`` setup at SS, by 23.9 ps at worst
       on lancers_oc-8.
   * - ``func``: ``set_multicycle_path -setup 11`` and ``-hold 10`` to ``scan_out[*]``
     - the last flop of each chain to ``scan_out``, inside ``clk`` (``hclk`` for bit 74)
     - Only the tester samples ``scan_out``, with ``scan_en`` at 1 on its 10 ns strobe, and ``shift`` times the same
       paths with 3.0 ns of output delay.
     - No proof in the design, because the receiver is outside it. Without the multicycle, 2 of the 75 paths miss
       ``func`` setup at SS by 11.5 ps at worst on lancers_oc-8.
   * - ``func`` in the collector: ``set_multicycle_path -setup 11`` and ``-hold 10`` to ``scan_out[*]``
     - the last flop of each of the collector's 18 chains to its ``scan_out`` pins, inside ``clk``
     - At the top each of these pins reaches only one of the top's ``scan_out`` ports, through buffers, and only the
       tester samples those, as in the row above.
     - ``make own-scan-out`` checks on the routed top that each pin reaches ``scan_out`` ports through buffers and
       inverters alone; it passes on lancers_oc-14 and fails on a copy with a register's input on one such net.
       Without the multicycle, 2 of the 18 paths miss ``func`` setup at SS by 28.9 ps at worst on
       operand_collector-17 with its budgets of run 18.
   * - ``func`` with ``FLOW_TEST_CONTROLS_FREE`` set, in the flow only: ``set_multicycle_path -setup 11`` and
       ``-hold 10`` from ``test_mode`` and ``scan_en``, and ``set_false_path -setup`` from them to ``hclk``
     - the test controls to every scan enable, clock gate and reset bypass, inside ``clk``, and to the ``hclk``
       registers, where the 900 ps crossing bound would otherwise take precedence over the multicycle
     - Both are held at 0 in operation. The tester changes them only between shift and capture, with the clocks
       at 10 ns.
     - Reason only. Sign-off never reads these lines, since every one of its modes holds both controls by case
       analysis (at 0 in ``func``, at their test values in ``shift`` and ``capture``), so no timed mode has a
       transition of either port. Hold stays checked in the flow, so that its repair covers these pins.
   * - every mode: ``set_max_delay 900 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n`` and
       ``hresetn``
     - the reset ports to the reset synchronizers, and in the test modes through their bypass, from no clock
     - The resets are asynchronous inputs, asserted at any time and released through two-flop synchronizers. In the
       test modes the tester changes them while the clocks stand still.
     - Reason: asynchronous input. The 900 ps bound is checked by sign-off.
   * - every mode: ``set_max_delay 900 -ignore_clock_latency`` and ``set_false_path -hold`` between ``clk`` and
       ``hclk``, both ways
     - the four-phase handshake of the control registers and the reset crossings, between the two clocks
     - Every path ends at a two-flop synchronizer, or at a register that the handshake holds stable until its
       synchronized request or acknowledge arrives.
     - Reason: synchronizer and handshake. Sign-off's crossing check finds each synchronizer.

The scan input proof runs with ``formal/scan_ports/proof.sh LEVEL`` (``PROOF_ODB`` names the database) for
``rf_bank``, ``operand_collector`` and ``lancers_oc``. It writes the level's routed netlist, models the standard cells
from their Liberty functions and holds ``test_mode`` and ``scan_en`` at 0. Each SRAM, the monitor, each clock gate
and, at the top, each partition becomes a stub that registers its inputs, except a partition's ``scan_in``, and
drives its outputs from free registers. Every register is then cut into a free present state and a next state.
Yosys builds two copies, one with ``scan_in`` free and one with ``scan_in`` at 0, and a SAT proof shows that no next
state, no output and no stub input differs between them, for every state and input. At the top, a second SAT proof
shows that each partition sees ``test_mode`` and ``scan_en`` at 0. The partitions' proofs then cover their own
registers, so together they cover every register of the design. The proof fails as it must on
``tests/cases/scan_proof_bad_rf_bank.tcl``, a bank whose one scan flop has its scan enable on ``scan_in[0]``.

The slack of the scan ports without their multicycles comes from ``SCAN_BUILD=<build folder> openroad -exit
scripts/scan_port_timing.tcl``, which times the routed top in ``func`` at SS with sign-off's parasitics and the
partitions' slow views.

Scan
----

Every flop is on a scan chain of at most 400 flops, except the first stage of each synchronizer and the two flops of
each reset synchronizer, which ASAP7 cannot build as scan flops. Each chain holds flops of one clock. The partitions
declare their scan ports in their RTL, so that their abstracts and their RTL have the same ports. Scan insertion
replaces the flops by scan flops and stitches the chains. The SRAMs and the monitor are not scanned.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Top port bits
     - Scan flops
     - Room at 400 per chain
   * - ``u_bank0`` to ``u_bank3``
     - 12 each
     - ``12b+11`` to ``12b`` for bank ``b``
     - 3,797 each
     - 4,800
   * - ``u_collector``
     - 18
     - 63 to 48, then 75 and 76
     - 7,083
     - 7,200
   * - top's own logic
     - 11, bit 74 for the ``hclk`` flops
     - 74 to 64
     - 3,603 ``clk`` and 91 ``hclk``
     - 4,000 ``clk`` on bits 64 to 73, 400 ``hclk``

The 77 chains are the top's ``scan_in`` and ``scan_out`` ports. The collector's last two chains hold its dispatch
register's share and take the bits after the top's own, so that those keep bits 64 to 74. The flop counts are
traced by the netlist step of the scan-shift check on the placed databases of the RTL with the bank's error-hit
ports (commit d255abc).

Floorplan
---------

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size from its LEF
     - Signal pins
     - Count
   * - ``fakeram_256x64``
     - 16.72 x 42.00 um (702 um²)
     - 139, west edge, M4
     - 9 per bank, 36
   * - ``fakeregfile_64x64``
     - 8.36 x 28.00 um (234 um²)
     - 208, west edge, M4
     - 8 at the top
   * - ``droop_thermal_monitor``
     - 16.00 x 12.00 um
     - 35, west edge, M4
     - 1

The SRAMs block M1 to M4 over their whole area and have their supply pins as M4 stripes.

Cell area is estimated from the cell count. An ASAP7 design averages 0.08 to 0.1 um² per cell, and the scan flop
(``SDFHx1``, 0.36 um²) is a large share of these partitions, so 0.10 to 0.14 um² per cell is used here (an
estimate).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cell area (estimate)
     - Macro area
     - Utilization target
     - Outline
   * - ``rf_bank``
     - 18,000 (20,309 routed)
     - 2,836 um² placed, 3,228 um² routed
     - 6,320 um²
     - 53% (54.75% routed)
     - 191.052 x 94.77 um
   * - ``operand_collector``
     - 24,000 (30,605 placed)
     - 5,177 um² placed
     - 0
     - 52% (51.93% placed)
     - 175.77 x 59.94 um
   * - ``lancers_oc`` own
     - 13,000 (20,515 placed)
     - 2,944 um² placed
     - 1,873 um²
     - none
     - die 413.80 x 272.70 um

The figures in brackets are measured, on runs rf_bank-13, operand_collector-14 and lancers_oc-7. The top holds
more cells than planned because it registers the write bus twice and buffers the buses between the partitions. The
collector holds more because of its dispatch register, 1,536 scan flops with a multiplexer in front of each bit
that takes the operand from its slot or from the crossbar.

Utilization is the area of standard cells, taps and macros over the core area, fill and decap excluded, and it
must lie within 2 points of the target on the final layout.

Bank
~~~~

The nine SRAMs stand in one row along the bank's outer edge, each with a pin channel of 4.2 um on its west side,
because all their signal pins are on that edge. They are mirrored (MX), so that their clock, enable and address
pins lie next to the logic strip. Across the row no wire can run below M5, so every wire along the bank runs in
the logic strip, which faces the band. The bank is 191.052 x 94.77 um, with its core 1.08 um inside the die so
that rails and straps end short of the pins.

The bank's 1,153 signal pins are on the band-facing edge on M5, at a two-track pitch (96 nm), in two windows. The
read window holds ``rd_valid``, ``rd_hold``, ``rd_row[0..7]`` and ``rd_data[0..511]`` in that order and ends
1 um from the bank's east edge, the corner nearest the die's centre in every orientation. The read data therefore
runs up to 185 um inside the bank, from SRAM 0 to the window, within the bank's 659 ps output budget. The write and
control window holds the other 631 pins, lane pairs 0 to 7 in SRAM order and then the controls, clock, reset and
scan pins, and starts 1 um from the bank's west edge (1.0 to 61.5 um). That is the bank's outer half in every
orientation, so no write pin stands over the collector: banks 0 and 2 have their write pins at x 21.0 to 81.5 um
on the die, and banks 1 and 3 at x 352.1 to 412.6 um. The write data enter at the end away from the read window.
Each lane pair's input and queue registers are placed near its SRAM, so the wire to the far SRAMs is paid
between the pins and the input registers, within the 450 ps input budget. The supply pins are the M5 straps.
The abstract allows flipping in X and Y, because the four copies are placed in four orientations.

Collector
~~~~~~~~~

The collector is 175.77 x 59.94 um. Its edges are assigned by bus so that each bank's read window drops almost
straight onto its own pins, and the dispatch bus leaves towards the south pins. Its width is set by its cells at
the utilization target, and leaves the dispatch bus the south edge east of the read windows and the whole east
edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Buses
     - Layers
   * - north
     - read buses of bank 0 (from the west corner, in the bank's order) and bank 1 (mirrored, so in reverse order)
     - M5
   * - south
     - read buses of bank 2 and bank 3 (in reverse order), then 763 dispatch pins at a two-track pitch to the
       east corner
     - M5
   * - east
     - the other 781 dispatch pins, spread over the whole edge
     - M4, M6
   * - west
     - issue interface, clock, reset and scan, at the north end clear of the monitor
     - M4

The banks' read data enter at the west part and the dispatch bus leaves at the east part, so about 1,540 wires
cross the collector from west to east inside it. The dispatch register stands at the dispatch pins, so these wires
end at its inputs and have the whole cycle. The supply pins are the M6 straps.

Die
~~~

The die is 413.80 x 272.70 um, a ratio of 1.52, fixed at RTL freeze from the measured partitions. Two banks side by
side make 2 x 191.052 um with an 11.5 um channel between them. A strip of 20 um of the top's own area lies west of
banks 0 and 2. The monitor and the collector are tied to 35% of the width, so the strip moves the banks' read
windows 13 um further east than the collector, and bank 0's and bank 2's read pins stand 8 um short of the
collector's instead of 21. The height is two banks, the collector's band and two 11.5 um channels.

::

                          north: lr_* over bank 0
         0  20                     211   223                       414
     273 +--+-----------------------+-----+-------------------------+
         |  | u_bank0 (R0) SRAM row |     | u_bank1 (MY)   SRAM row |
         |  |    write pins  read   |     |  read  write pins       |
     178 +--+---------------+-+-+---+-----+-----------------+-------+
         | staging SRAMs,   |M| | u_collector (R0)          | alarm,|
  west   | tracker, writer, |O| | N banks 0, 1  S banks 2, 3| dispatch  east: alarm
         | issue, AHB       |N| | E and S dispatch          | bus   |
     106 +--+---------------+-+-+---+-----+-----------------+-------+
         |  |    write pins  read   |     |  read  write pins       |
         |  | u_bank2 (MX) SRAM row |     | u_bank3 (R180) SRAM row |
       0 +--+-----------------------+-----+-------------------------+
                                   south: dsp_* under the collector's east part and the band east of it

The 11.5 um channels are not drawn.

.. list-table::
   :header-rows: 1

   * - Object
     - Lower-left corner (um)
     - Size (um)
     - Orientation
   * - ``u_bank2``
     - 20.016, 0
     - 191.052 x 94.77
     - MX
   * - ``u_bank3``
     - 222.588, 0
     - 191.052 x 94.77
     - R180
   * - ``u_monitor``
     - 144.828, 122.736
     - 16 x 12
     - R0
   * - ``u_collector``
     - 166.848, 106.368
     - 175.77 x 59.94
     - R0
   * - ``u_bank0``
     - 20.016, 177.93
     - 191.052 x 94.77
     - R0
   * - ``u_bank1``
     - 222.588, 177.93
     - 191.052 x 94.77
     - MY

The monitor's lower-left corner is at 35% of the width and 45% of the height. It has a halo of 4 um in which no cell
is placed, and no signal wire runs on M1 to M5 over the monitor or its halo except the wires to its pins. The
collector stands 2 um east of the halo, as far west as the monitor allows.

The top's own logic fills the band west of the monitor (the staging SRAMs along its north edge near the drop of the
load-return bus, then the tracker and writer, with the issue and AHB interfaces at the west edge), the west strip
and the band east of the collector. The top places no cell over a partition, so its repeaters stand in the band,
the strip and the channels. Its signals cross the banks on M6 and M7 and the collector on M7.

.. list-table::
   :header-rows: 1

   * - Bus
     - Route
   * - write bus
     - registered twice, once for each column of banks. Bank 2 is flipped in y from bank 0 and bank 3 from bank 1,
       so each bit's two write pins in a column stand at the same x. The west copy for banks 0 and 2 stands in the
       channels under its pins, alternate bits north and south, and its branches run straight up and down. The east
       copy for banks 1 and 3 is spread over the band east of the collector in the order of its pins, and only its
       512 data inputs cross the collector's columns, over the banks on M6 or along the channels. A copy per row of
       banks instead ran every bit the length of the channels, because bank 1 is flipped in x from bank 0.
   * - read buses
     - straight from each bank's read window through the channel onto the collector's north or south edge, with
       jogs of up to 8 um along the channel
   * - dispatch
     - from the collector's south edge straight down over bank 3 on M7, and from its east edge east into the band
       and then down, to the south pins in the same order

Top pins
~~~~~~~~

Pins on M4 and M5 stand only where the band or a channel meets the die edge. Over a partition the top's pins use
M7.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Placement
   * - north
     - ``lr_``
     - 536
     - over bank 0 above the staging SRAMs, M7
   * - west
     - ``ld_``, ``op_``, ``sb_``, AHB-Lite, clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 358
     - at the band, M4 and M6
   * - south
     - ``dsp_``
     - 1,544
     - spread evenly over the free M7 tracks from just west of the collector's first south dispatch pin to 1 um
       short of the die's south-east corner, in the order in which the bus leaves the collector
   * - east
     - ``alarm``
     - 1
     - at the band

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Rails
     - Straps
     - Supply pins
   * - ``rf_bank``
     - M1, M2
     - M5, strapped down to the SRAMs' M4 stripes
     - M5 straps
   * - ``operand_collector``
     - M1, M2
     - M5, M6
     - M6 straps
   * - ``lancers_oc``
     - M1, M2 in the band and channels
     - M6 and M7 over its own cells, and an M8/M9 mesh over the whole die that joins the partitions' pins by via
       stacks
     - M9 straps

The monitor's supply pins are on M8 and join the mesh directly. The mesh has one pitch over the whole die, 21.6 um on M8 and 8.0 um on M9, and over the banks its M8 rows stand on via stacks to their M5 straps. The banks draw about twice the collector's power per area, so the top's drop is judged over them first.

The static drop of 2.5% per rail is shared out as 1.0% inside each partition and 1.5% at the top, 7.0 mV and
10.5 mV of the typical corner's 0.70 V. The drop is judged at the typical corner, with each ``fakeram_256x64``
at 4 mW (36 mW per bank), each ``fakeregfile_64x64`` at 2 mW and the monitor at 1 mW. At the top each hardened
partition draws its current at its supply pins at the power of its own run, which is the sign-off default for a
hardened block, and the top's power total must include it. The monitor's supply pins must see at most 1.5%, read
from the top's voltage report.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Checked by
   * - ``clk``, ``hclk``
     - 0.909 ns and 2.0 ns in ``func``, 10 ns in ``shift`` and ``capture``
     - sign-off, every level
   * - Uncertainty and derates
     - 30 ps setup, 8 ps hold, 5% early and late
     - sign-off, every level
   * - Top port budgets
     - as in `Port budgets`_
     - sign-off, top
   * - Partition port budgets
     - as in `Port budgets`_
     - sign-off, each partition
   * - Crossings and asynchronous inputs
     - ``set_max_delay`` of at most 0.9 ns
     - sign-off, top
   * - Flat timing
     - setup and hold slack not negative, both levels flat with extracted parasitics, every mode
     - own script
   * - Utilization
     - bank 53%, collector 52%, within 2 points
     - own script
   * - Routing layers
     - bank M1 to M5, collector M1 to M6, top M1 to M7 with M8 and M9 for power
     - sign-off, every level
   * - Channels
     - 12 um at most
     - own script
   * - Static drop
     - 1.0% per partition, 1.5% at the top, 1.5% at the monitor's pins
     - sign-off, and own script for the monitor
   * - SLVT share
     - at most 25% of the cells at every level
     - own script
   * - Fixed latencies
     - read 6, release 12 and alarm 3 cycles at most, without contention
     - testbench figures, sign-off goals
   * - Throughput
     - 563 Gb/s of beats with a dispatch every 4 cycles per unit
     - testbench figures, sign-off goals

Cells are RVT, and the timing repair may use LVT and SLVT cells where a path needs them. The share counts the
cells whose names end in ``_SL`` among the standard cells of each level's final netlist, fill, tap and decap
cells excluded.

Verification
------------

The specification and a transaction-level reference model in SystemVerilog come before the RTL. The self-checking
testbench is written from the specification, at the top, and tests the partitions where they stand. It checks
every release and every dispatch against the model, and that every accepted half-warp is dispatched exactly once. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and all
runs together take less than 40 seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Figures
   * - ``+test=workload``
     - sustained traffic over random registers with full masks, a beat offered in every cycle and both units
       requesting a half-warp every fourth cycle. Every load is released exactly once. It gives the activity
       for power.
     - ``return_gbps``, ``dispatch_interval_cycles``
   * - ``+test=partial``
     - the same with partial beats and a quarter of the half-rows partly active, so that read-modify-writes meet
       reads. The first partial writes after reset go to rows never written.
     - ``partial_return_gbps``, ``partial_dispatch_interval_cycles``
   * - ``+test=latency``
     - contention-free reads of both units in both dispatch phases, back-to-back half-warps at the D-4 limit,
       full and partial writes, a load whose four banks commit in one cycle, and the alarm. A partial load
       (lane mask 0x7FFF7FFF) with beats {3,0}, {2,1}, {3,1} in consecutive cycles, and its mirror, makes a
       register's two half-rows reach one bank back to back, so the second read-modify-write waits for the first.
     - ``read_latency_cycles``, ``release_latency_cycles``, ``alarm_latency_cycles``
   * - ``+test=dispatch``
     - bursts of both units whose dispatches meet in consecutive cycles and then idle, a back-to-back train, and a
       core reset in each of eight cycles around a dispatch. No half-warp from before a reset may appear after it,
       and ``dsp_valid`` stays low from the reset until new work dispatches.
     -
   * - ``+test=ecc``
     - single and double injections in every pair and in check bits, partial writes before the full one, a
       partial write over a double error, counter clear and saturation
     -
   * - ``+test=core_reset``
     - core reset alone in mid-traffic at the minimum length, from a random state, with an access in the first
       cycle after it. Ready within 270 cycles, and reads of rows never written return zeros and count no
       error. Then two loads that complete in one cycle, a zero-mask load and a load with one half active, with
       ``rst_n`` falling in each cycle from six before the second release to the release itself: one of these
       resets reaches the tracker while the second load waits for its release, and no release of a load that a
       reset cuts off may appear after it.
     -
   * - ``+test=fabric_reset``
     - fabric reset alone in mid-traffic, in each cycle of a transfer between the clocks
     -
   * - ``+test=both_resets``
     - both resets together, and each in each cycle of a transfer between the clocks
     -
   * - ``+test=registers``
     - every register and field, other sizes and addresses outside the map, wait states and ERROR responses
     -
   * - ``+test=hazards``
     - the scheduler's rules at their limits, a load allocated in the cycle after a read-granted report, divergent
       loads to one quad, both units reporting in one cycle, and each error case of the load return
     -
   * - ``+test=protocol``
     - each counterexample of the protocol models as a directed case
     -

A figure is printed as ``FIGURE NAME VALUE`` and becomes ``bench_NAME``. Sign-off takes it from the workload run,
or else from the first run that prints it, so the latency figures are printed by the latency run alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Bound
   * - ``return_gbps``
     - accepted beats times 512 bits over the measured time in ns, after initialization
     - at least 563
   * - ``dispatch_interval_cycles``
     - mean cycles between a unit's successive dispatches, the larger of the two units
     - at most 4
   * - ``read_latency_cycles``
     - largest D - G, with G the cycle of ``op_read_valid`` less 2 and D the cycle of ``dsp_valid`` for that
       ``op_id`` and half
     - at most 6
   * - ``release_latency_cycles``
     - largest count of cycles from the acceptance of a load's last beat to its ``sb_valid``
     - at most 12
   * - ``alarm_latency_cycles``
     - cycles from the monitor's alarm register rising, one edge after the testbench raises a reading above its
       limit, to ``alarm`` at the port
     - at most 3

Protocol models
~~~~~~~~~~~~~~~

The load-return protocol is model-checked in Murphi before the tracker and writer RTL. ``make model`` runs the
models with Rumur outside CI. The message model covers allocation, partial and repeated beats, completion,
commits, release, tag reuse and the read-granted rule, at the smallest size at which requests collide (two tags,
two quads, two banks, two lanes). A message that a state does not expect is an error. The pipeline model follows
the tracker, writer, bank queue, commit and release queue cycle by cycle, with only the stalls that this plan
states (credits, holds and the release queue). Both check tag ownership, data, order and deadlock. The models
found that a beat coming after its load's release cannot be told apart from the tag's next load, and that a
released tag must stay in use through the cycle after ``sb_valid`` shows it. Both rules are in the Lancers-OC
interface. The protocol models document gives the state counts, what the models leave out and the directed
testbench cases that came from them.

Coverage, mutants and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants are run from the first landing whose testbench passes, and coverage from RTL freeze on. Each level is
signed off by the ``signoff`` command with its own configuration, the partitions first and then the top. The
project's own scripts cover what the command does not measure.

.. list-table::
   :header-rows: 1

   * - Script
     - Passes when
   * - Flat timing
     - both levels' final netlists and parasitics, timed flat in every mode and corner, have no negative slack
   * - Utilization
     - each partition lies within 2 points of its target on the final layout
   * - SLVT share
     - each level has at most 25% SLVT cells
   * - Channel widths
     - no channel between partitions is wider than 12 um
   * - Monitor keep-out and pin drop
     - no cell in the halo, no signal wire on M1 to M5 over the monitor or its halo but those to its pins, at
       most 1.5% drop at its supply pins, and the top's power total includes the partitions'
   * - Scan shift
     - a pattern shifted through every chain of each final netlist at 100 MHz comes out unchanged
   * - Four-state reset
     - an Icarus simulation of the top shows no unknown control output (``ld_ready``, ``lr_ready``,
       ``op_ready``, ``op_read_valid``, ``sb_valid``, ``dsp_valid``, ``alarm``, ``hreadyout``, ``hresp``) after
       reset
   * - Floorplan and scan targets
     - in CI, the placed design keeps the utilization, keep-outs, pin sides, macro orientations, chain lengths and
       routing layers of this plan
