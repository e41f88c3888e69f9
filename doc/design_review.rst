Lancers-OC design review
========================

The plan of Lancers-OC was reviewed against its requirements before design work began, by working concrete cases
through it. Rows 1 to 15 are the review's findings, and rows 16 to 19 are cases found later on the plan, and rows 20 to 25 were found by the testbench and the protocol models. Rows 26 to 30 review the replanned
floorplan with its corner read windows and two write-bus copies, rows 31 to 39 the replan that followed the first
full pass (runs rf_bank-13, operand_collector-12 and lancers_oc-8), and rows 40 to 43 what the routes of the
replanned design found (runs operand_collector-15, rf_bank-15 and lancers_oc-11). Rows 64 and 65 come from the
flat timing and the area of the signed-off levels (runs lancers_oc-19 and operand_collector-19). Every fix is part of the current plan and the
Lancers-OC interface, except where the row says open. A test named ``+test=NAME`` is a run of the top-level
testbench, and a flow run is named by its level and stage.

.. list-table::
   :header-rows: 1
   :widths: 3 40 7 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With grants decided in the bank, request and grant take a round trip of at least 3 cycles. A half-warp
       with two sources in one bank, or the first read of the next half-warp, waits for it, and dispatch intervals
       of 3, 6 and 9 cycles average about 5.1 instead of 4, about 0.79 of the required rate.
     - serious
     - Grants are decided in the collector, one arbiter per bank. Reads always take the SRAMs when they arrive,
       and a bank reserves a cycle for a write by ``rd_hold``.
     - ``+test=workload``, dispatch interval at most 4 at 563 Gb/s
   * - 2
     - Six registers from grant to slot fill the 6-cycle bound, and the alternating dispatch bus adds one, so a
       read granted in cycle 11 dispatches in cycle 18, 7 cycles later.
     - serious
     - SEC-DED correction shares the SRAM data cycle. The slot drives the port from G+5, so dispatch is at G+6
       at the latest.
     - ``+test=latency``, read latency at most 6, and ``rf_bank`` sign-off timing of the SRAM to output register
       path
   * - 3
     - The next half-warp's reads, requested from D-6 to an idle bank, load a slot one cycle before its old
       half-warp is dispatched, so ``dsp_data`` carries a wrong operand under the old ``dsp_id``.
     - serious
     - The next half-warp's reads are granted no earlier than D-4, checked by an assertion in the collector unit.
     - ``+test=latency`` at the D-4 limit with data checked against the model, and the assertion in every run
   * - 4
     - A partial write next to a lane with a double error merges the corrupt lane, writes a valid check byte, and
       later reads return wrong data with no error.
     - serious
     - A partly written pair whose old word is uncorrectable is written with its check byte XORed with
       ``8'b0000_0011``, so that it still reads as a double error.
     - ``+test=ecc``
   * - 5
     - A core reset during an AHB access never acknowledges, so ``hreadyout`` stays low through the reset. A
       fabric reset alone leaves the handshake out of step, giving a phantom write or a stale OKAY.
     - serious
     - Each reset is synchronized into the other domain and clears both ends of the four-phase handshake. A
       core-domain access while the core is in reset gets ERROR. The minimum reset length covers the round trip.
     - ``+test=core_reset``, ``+test=fabric_reset``, ``+test=both_resets``
   * - 6
     - A read-modify-write's write, two SRAM cycles after its read, meets a read that the arbiter granted for the
       same cycle on the single-port ``fakeram_256x64``.
     - serious
     - The bank reserves the write's cycle by ``rd_hold``. An assertion in the SRAM wrapper checks that no read
       and write share a cycle.
     - ``+test=partial`` and the assertion
   * - 7
     - Commits of plain writes and read-modify-writes meet in one cycle. With one commit path a tag stops at seven
       commits and is never released, and two tags that complete together meet at one release port.
     - serious
     - Each bank has its own commit notice, the tracker counts up to four per cycle, and a release queue sends one
       release per cycle. A release that waits counts as contention.
     - ``+test=workload``, every load released once, and ``+test=latency`` with four banks committing in one
       cycle
   * - 8
     - Two pending loads to one quad, for example with divergent lane masks, commit out of order or reread stale
       lanes in a read-modify-write, and lanes are lost.
     - serious
     - The interface forbids allocating a load to a quad that a pending load will write. The bank asserts that no
       two writes to one row are in flight.
     - ``+test=hazards`` with divergent loads, and the assertion
   * - 9
     - The read-granted report names the unit and half but not the instruction, so the scheduler can clear a
       write-after-read hazard for the wrong instruction.
     - serious
     - The report carries the instruction's ``op_id`` on ``op_read_id``.
     - ``+test=hazards``, a load allocated to a source quad in the cycle after the report
   * - 10
     - ``lr_ready`` depends on the offered tag and half-row, a path from a 500 ps input to a 500 ps output with
       909 - 30 - 500 - 500 = -121 ps.
     - serious
     - ``lr_ready`` comes from a register and is low only in reset.
     - ``lancers_oc`` sign-off timing of the ``lr_`` ports
   * - 11
     - Nine 16.72 x 42 um SRAMs need 150.5 um in a row before pin channels, against a 150 x 72 um bank, and the
       logic would sit at 66%.
     - serious
     - Utilization counts the macros. The bank is 180 x 90 um with one SRAM row on its outer edge, and the die
       about 366 x 241 um.
     - ``rf_bank`` floorplan and placement, utilization script at 53% within 2 points
   * - 12
     - The SRAMs block M1 to M4, so every wire along the bank runs in the logic strip. With the pins at one end
       the cut carries about 1,100 wires, all of the derated tracks.
     - serious
     - A logic strip of about 45 um with the pins centred on the band-facing edge. The strip's height comes from
       a global route of the bank alone.
     - ``rf_bank`` global route with no overflow, and its run record
   * - 13
     - Banks 0 and 2 need about 1,080 pins on a 45 um west edge of the collector that holds 820 at a two-track
       pitch, and the channels were left at exactly 12 um.
     - serious
     - Collector pins are assigned by edge (north banks 0 and 1, west bank 2, east bank 3, south dispatch on
       148 um), the collector is about 150 x 49 um, and the channels are 6 um.
     - ``operand_collector`` pin placement and global route, and the channel-width script on the ``lancers_oc``
       floorplan
   * - 14
     - An injection into lane pair 5 is used up by a partial write of lanes 0 to 3, so nothing is stored and the
       count stays at zero.
     - minor
     - Injection applies to the next full-mask write of the chosen bank and stays armed until then.
     - ``+test=ecc`` with partial writes before the full one
   * - 15
     - Static drop judged at the typical corner understates the SRAMs' current at 0.63 V by (0.7/0.63)².
     - minor
     - No change. Sign-off judges static drop at the typical corner, and the SRAM figures are fixed powers with
       no corner, so holding them at 0.63 V is not physical. The monitor's pins are judged at the same corner.
     - ``lancers_oc`` sign-off ir check and the monitor pin-drop script
   * - 16
     - Bank SRAMs hold random values after power-up, so the first partial write reads an uncorrectable word and
       poisons good lanes, and reads of pairs never written count errors.
     - serious
     - After core reset each bank writes zeros with valid check bytes to all 256 rows, and ``ld_ready`` and
       ``op_ready`` stay low until it is done.
     - ``+test=core_reset``, ``+test=partial``, and sign-off's netlist simulation from random memory contents
   * - 17
     - At the top the IR analysis sees only the top's own cells and macros, and leaves out the partitions'
       current at its pins.
     - serious
     - Each hardened partition draws its own run's power at its supply pins, which is sign-off's default for a
       hardened block, and the top's power total is checked to include it.
     - ``lancers_oc`` sign-off power and ir checks, and the monitor pin-drop script
   * - 18
     - The assertion of an asynchronous reset reaches registers with a synchronous reset through an untimed path.
     - serious
     - Each synchronizer output passes two further flops before it drives a synchronous reset.
     - ``lancers_oc`` sign-off timing and crossing checks, ``+test=core_reset``, ``+test=fabric_reset``
   * - 19
     - Both units report a read-granted half-warp in one cycle, and one report is lost on a single set of
       ``op_read_`` signals.
     - serious
     - One set of ``op_read_`` signals per collector unit, each at G+2.
     - ``+test=hazards`` and ``+test=workload``
   * - 20
     - Both halves of one register map to one bank. A partly masked load whose last two half-rows complete in
       consecutive cycles makes the second read-modify-write wait for the first, and the release comes 13 cycles
       after the last beat.
     - serious
     - The bank starts the next queued write in a read-modify-write's SRAM data cycle, so two read-modify-writes
       overlap and the release comes at 11.
     - ``+test=latency`` (partial loads with beats in order)
   * - 21
     - The writer chose a tag before looking at credits and lost the cycle when that tag's banks had none. At 1.5
       reads per cycle the lost cycles cannot be made up, every tag stays in flight and the return rate falls to
       553 Gb/s.
     - serious
     - The writer picks a bank with a credit and a complete half-row first, so it never idles while one exists.
     - ``+test=workload``, ``return_gbps`` at the specified read load
   * - 22
     - An AHB access whose address phase comes while the slave is still leaving its fabric reset is answered OKAY
       and dropped.
     - serious
     - The address phase is captured by registers without reset, and the slave holds ``hreadyout`` low until it
       leaves reset and carries the access out.
     - ``+test=fabric_reset``, ``+test=both_resets``, ``+test=registers``
   * - 23
     - A load with an all-zero mask that is released in its allocation cycle carries the tag's previous warp and
       register.
     - serious
     - The release takes the warp and register from the allocation itself.
     - ``+test=partial``, ``+test=protocol``
   * - 24
     - The tracker sees the ports a cycle late and freed a released tag two cycles early, so an allocation in the
       release cycle was accepted and a beat in it read as unallocated.
     - minor
     - A released tag stays in use through the cycle after ``sb_valid`` shows it.
     - protocol model ``pipeline``; the testbench has no directed case for an allocation in the release cycle yet
   * - 25
     - A beat that comes after its load's release cannot be told apart from a beat of the tag's next load.
     - minor
     - The interface forbids a beat after the release cycle.
     - protocol model ``messages``
   * - 26
     - Row 13's fix did not route. With the banks' read buses entering the collector's north, west and east edges
       through 6 um channels, run lancers_oc-6 overflowed 268,481 in global routing. The replanned floorplan
       (corner read windows, 11.5 um channels, a 20 um west strip, two write-bus copies) still overflows 46,741
       in the last trial that finished, where a write-bus tree from drivers up to 12 um inside the band crosses
       the collector's lower rows.
     - serious
     - Open. The flow's global route of lancers_oc-7 ended at 2,555 after sixty extra iterations, most of it on
       write-bus nets whose two pins stood up to 235 um apart on one channel. The bus is now registered once per
       column of banks, so that a bit's two pins share one x (commit 0b26f03), and the east copy is spread over
       the band east of the collector. The overflow left by lancers_oc-8 (8,165 after ten iterations, 13,371 after
       the flow's five and five more with a clock rule dropped) sits at the collector's north-east and south-east
       corners, where the jogs to bank 1's and bank 3's write pins over the collector, the staging data and the
       dispatch bus meet. A fix moves bank 1's and bank 3's write windows clear of the collector or the dispatch
       pins off those corners, which changes the signed-off partitions. Routed with that overflow kept, the top's
       detailed route ended at 3,524 violations after six passes, and its sign-off found 4,706 routing markers,
       most at those corners. The replan (rows 31 and 33) moves the write windows and registers the dispatch
       port. Its trial still overflowed 8,092 across the band, where the collector and the monitor leave no
       horizontal track below M7 for the staging data, and routes with none once signals may use M8 (runs
       lancers_oc-9 and lancers_oc-10). The top is not yet detail-routed on this floorplan.
     - ``lancers_oc`` global and detailed route and sign-off, runs lancers_oc-7 to lancers_oc-10
   * - 27
     - The dispatch budget gives the top 130 ps for a drop of about 106 um over bank 3, which fits the 349 bits
       that leave the collector's south edge. The other 1,195 bits leave its east edge (1,057) and the east end of
       its north edge (138), and reach their south pins after 262 um (east pin at y 165.3 um to the pin at about
       x 399.3 um) and 292 um (north pin at x 288.7 um to the pin at x 412.75 um). The last 95 um, over bank 3, can
       take no repeater. With BUFx12f repeaters and the flow's layer RC these wires take about 157 and 186 ps at
       SS with the 5% derate (estimate), 27 to 56 ps over the 130 ps, while the collector already misses its
       429 ps by 9.6 ps.
     - serious
     - Fixed by row 31: the dispatch register stands at the collector's boundary, inside the 6-cycle read
       latency, and the top has 409 ps for the route to the south pins.
     - ``lancers_oc`` sign-off timing of ``dsp_*`` and the flat-timing script, neither run on this floorplan
   * - 28
     - The collector routed at 53.95% of its 7,737 um² core, 3.9 um² (about 38 BUFx4) under the 54% bound of its
       target. Its sign-off still fails on 12 dispatch endpoints (-9.6 ps), on 7 to 12 pins over the slew limit
       on three nets and on 3 ``rst_n`` hold endpoints in the test modes, and each repair adds cells. The repair
       of the same dispatch paths in run operand_collector-10 ended at 54.23%.
     - serious
     - The collector widens into the band east of it to 175.77 x 59.94 um with its dispatch register and is
       placed at 52.11% (30,813 cells).
     - utilization script on the routed collector, ``operand_collector`` sign-off
   * - 29
     - The scan table gives the top's 11 chains room for 4,400 flops, but the chain on bit 74 takes only ``hclk``
       flops, so the ``clk`` flops have 10 chains and 4,000 places. The placed top stitches 3,729 ``clk`` flops,
       373 a chain, and 94 ``hclk`` flops, 3,823 against the estimate of 3,700. Another 272 ``clk`` flops put a
       chain over 400.
     - minor
     - The scan table now states 4,000 ``clk`` places on bits 64 to 73 beside the ``hclk`` chain, with the measured
       counts.
     - scan length check of ``make check-lancers_oc`` (373 of 400)
   * - 30
     - The Power section says the mesh is densest over the banks and the monitor. Since the M8 rows over the banks
       went from 10.8 to 21.6 um, M8 and M9 have one pitch over the whole die (21.6 and 8.0 um). Each bank draws
       71.7 mW (run rf_bank-13), 3.96 uW per um² against the collector's 2.02, and the top's drop has not been
       computed on the sparser rows.
     - minor
     - Superseded by row 38: the rows over the banks now follow each bank's strap middles, and the drop was run on
       the new grid (monitor 0.09% VDD, 0.02% VSS on the floorplan).
     - run lancers_oc-grid; the sign-off ir check and ``own-monitor`` on the routed top, not yet run
   * - 31
     - The dispatch left the collector through its 1,536-bit unit and slot multiplexer, which took 429 ps of the
       559 ps, so the top kept 130 ps for 262 to 292 um of wire to the south pins. Flat timing of lancers_oc-8 read
       -125.1 ps from the collector's dispatch select to ``dsp_data[1152]``, and the collector's own sign-off
       -1.5 ps with 5 to 12 select buffers over the slew limit.
     - serious
     - The dispatch port is registered at the collector's boundary. The register loads at the end of D-1 the
       half-warp of the unit that owns the bus in D, each operand from its slot or from the crossbar when it
       enters its slot in that cycle, so the read latency stays at 6 and the alternation is unchanged. The
       collector's dispatch budget is its clock to output and the wire to its pin (150 ps), and the top keeps
       409 ps for the route over bank 3. The collector widens to 175.77 um.
     - ``+test=latency`` (read latency 6), ``+test=dispatch``; the placed collector (setup +30.1 ps at SS with
       the dispatch outputs at 150 ps)
   * - 32
     - A clock-gated dispatch register holds ``dsp_valid`` after the last dispatch (unit 0 in cycle 20, unit 1 in
       21, nothing in 22, and the flops keep showing unit 1's half-warp), and stays high through reset, since the
       gate never opens there.
     - serious
     - ``dsp_valid``, ``dsp_id`` and ``dsp_half`` are ungated flops with a synchronous reset, loaded every cycle.
       Only the 1,536 data flops are gated, eight gates of 192 flops, and their data are cleared in reset so that
       the payload is zero while ``dsp_valid`` is low. An assertion holds ``dsp_valid`` low in the cycle after a
       reset.
     - the bench's exactly-once ledger in every run, ``+test=dispatch`` (back-to-back dispatches of both units, idle
       cycles, a core reset in each of eight cycles around a dispatch), ``own-reset-x`` (``dsp_valid``, ``dsp_id``
       and ``dsp_half`` zero from the eighth ``clk`` edge of reset). A dispatch valid that holds was seen to fail
       the ledger.
   * - 33
     - Bank 1's and bank 3's write windows (x 273.8 to 334.2 um) stood half over the collector, whose east edge
       was at 302.9 um, where the dispatch bus also left it. The top's global route kept 13,371 overflow at the
       collector's east corners (run lancers_oc-8).
     - serious
     - The write-and-control window moves to the bank's outer end (1.0 to 61.5 um in the bank's frame), so banks 0
       and 2 take their write pins at x 21.0 to 81.5 um and banks 1 and 3 at 352.1 to 412.6 um, clear of the
       collector. The west write-bus copy stands under banks 0 and 2's windows, the east copy under banks 1 and
       3's. The bank's floorplan check holds the window to its outer end.
     - ``make check-rf_bank`` and its bad input; run rf_bank-14 (no global-route overflow, routed with 0
       violations); the top's trial lancers_oc-9 (no overflow)
   * - 34
     - A register's two half-rows share a bank, so every load writes two half-rows per bank. With lane mask
       0x7FFF7FFF and beats {3,0}, {2,1}, {3,1} in the last three cycles, the second read-modify-write waits for
       the first one's write. A staging read register would release that case at L+13.
     - serious
     - The crossing from the staging SRAMs to the east copy closes in its cycle by buffering: +1.8 ps (trial
       lancers_oc-9) and +1.3 ps (lancers_oc-10) at global route after repair, so no staging read register is
       added and the release stays at L+12.
     - ``+test=latency`` with that order and its mirror: ``release_latency_cycles`` 12, the bound. A release one
       cycle later was seen to fail it.
   * - 35
     - If ``rd_hold`` moved with the write window to the bank's outer end, its same-cycle path to the collector's
       arbiters would grow by up to 100 um.
     - minor
     - ``rd_hold`` stays in the read window at the bank's inner corner.
     - the bank's floorplan check of the read window; the bank's sign-off (run rf_bank-14)
   * - 36
     - The monitor's keep-out was obstructed on M3 to M5 except a full-height corridor on its west side, and open
       on M1 and M2. On lancers_oc-8, 43 foreign nets crossed the keep-out through that corridor.
     - serious
     - M1, M2, M3 and M5 are obstructed over the whole halo, and M4 over every track of the west halo except the
       35 tracks of the pins' own wires. The committed monitor LEF is the one the layout is made with, so the
       flow reads it directly.
     - ``make check-lancers_oc`` keep-out sampling on M1 to M5 (passes on the placed top of lancers_oc-10);
       ``own-monitor`` on the routed top, not run on this floorplan
   * - 37
     - The bottom row of the west strip lay on the die's edge, where the grid places no via, so its VSS rail, taps
       and edge cells hung on nothing (31 pins in the grid check of lancers_oc-8). The die leaves 0.22 um of
       height beyond the banks, band and channels, so the partitions cannot move.
     - minor
     - The rows on the die's bottom and top edges are removed with their edge cells, so the top's cells start one
       row in.
     - ``check_power_grid`` on the floorplan (every VDD and VSS shape connected); the top's sign-off grid check,
       not run on this floorplan
   * - 38
     - The top's drop was 7.75% at the banks on lancers_oc-8. Traced by segment, 97% of it lies on the banks'
       0.12 um M5 straps between the nearest via stack and the straps' middle, where the drop analysis draws each
       strap's current. The grid's via stacks also broke V6 spacing 35,870 times.
     - serious
     - Over each bank a group of four M8 rows crosses the straps' middle, VDD over it for half the straps and VSS
       for the other half, with pairs at 18 um beyond, and every connection that places V6 or V7 keeps a cut pitch
       of 0.078 um. On the floorplan the drop falls to 1.20% at the banks, 0.35% at the collector, 0.80% at the
       staging SRAMs and 0.09% at the monitor, on both rails. The top's own cells at the collector's east edge
       still read 2.12% on VDD (1.70% VSS) on the previous placement.
     - run lancers_oc-grid (OpenROAD's drop analysis as the sign-off runs it; KLayout deck on five grid windows,
       no spacing marker); the sign-off's ir and drc checks, not run on this grid
   * - 39
     - The partitions' timing views were written without their extracted wires read back, so every arc missed its
       wire delay: the bank's ``rd_data[185]`` clock to output read 238 ps against the sign-off's 414 ps, and the
       view session read setup +36.9 ps where sign-off read +10.7 ps.
     - serious
     - The view script sets the kit's via resistances, writes and reads back the SPEF, drives no port and reads the
       constraints after the wires. The arcs then lie within 5 ps of sign-off without derates.
     - run rf_bank-views; the views carry no on-chip variation derate, which flat timing covers
   * - 40
     - Every operand bit crosses the line at the east end of the read windows on its way to the dispatch register,
       and the crossbars of banks 1 and 3, whose bits enter mirrored there, cross it westward: 2,562 nets across
       x = 85 um. With the cells at the die's average density there, the collector's global route kept 159
       overflow on M2, M4 and M6 in the strip x 76 to 94 um (run operand_collector-14).
     - serious
     - Global placement holds the strip x 72 to 98 um to 30% by a partial blockage, removed before legalization,
       and the route stage keeps 20% of M2 (it read the floorplan's 25% before, since the flow keeps the
       adjustments in the database).
     - run operand_collector-15: global route with no overflow after the tree, detailed route to 0 violations
   * - 41
     - The eight ungated dispatch control flops (``dsp_valid``, ``dsp_half``, ``dsp_id``) load every cycle from the
       units' queue heads, and global placement drew them there, up to 155 um from their pins at the south end of
       the east edge. The tree builder hung all eight on one leaf across the die (126 ps), and ``dsp_half``
       missed its 150 ps by 62.3 ps after the global route's repair.
     - serious
     - Each control flop is fixed beside its pin during global placement and freed after it, so its leaf and its
       wire to the pin stay short; its inputs have a cycle of their own.
     - run operand_collector-15: setup after the tree -3.0 ps (-22.4 ps without), the controls off the worst
       paths
   * - 42
     - The requirements give the top M2 to M7 for signals and M8/M9 to power. The collector takes M1 to M6 and
       the monitor's keep-out M1 to M5, so the band between the bank rows has no horizontal layer below M8 for
       the staging data and bank 2's read bus that cross it. With M7 the highest layer they crowded the two
       11.5 um channels (8,092 overflow, trial lancers_oc-9); routed on M8 instead, 957 nets break the
       requirement (run lancers_oc-11).
     - serious
     - Closed. Signals route on M2 to M7 with 100 congestion iterations, and the route stage keeps 20% of M2 to M5
       and 10% of M6 (25% and 15% at the floorplan), since one track was missing on about a hundred edges in the
       channel south-west of the collector with the floorplan's figures (runs lancers_oc-13 and lancers_oc-14). The
       top's grid keeps its M7 pairs 10.8 um apart, since 5.4 um left the route unconverged.
     - run lancers_oc-14: 0 overflow, 0 router violations, no wire on M8; the sign-off's routing check passes
   * - 43
     - Two of the bank's read-data outputs missed setup at SS by up to 4.6 ps: each read register stands beside its
       SRAM and drives 45 to 65 um of wire into a one-finger inverter beside its output buffer, and the
       same-footprint ECO found no faster twin on those paths (run rf_bank-14).
     - minor
     - Closed. A resize ECO plans seven larger inverters from extracted timing (+10.0 ps in its own timing).
       Routed alone against wires that it could not move, their nets kept 57 violations (run rf_bank-15); routed
       in one detailed route of the whole layout, which may move the neighbours, they reached 0 in 19.5 min.
     - run rf_bank-16: SIGNOFF PASS, output setup +5.2 ps at SS
   * - 44
     - Hold repair after the top's tree put delay cells on ``lr_data`` between the north-edge ports and their input
       buffers in the west strip, on the straight line over bank 0. The step that moves cells off a macro moved
       them toward the band, 95 um down bank 0's edge, and each then drove 23 fF back to the strip: -297.8 ps of
       setup after the tree's repair (run lancers_oc-13).
     - serious
     - A hold buffer that stands on a macro moves beside its nearest load off the macros instead.
     - run lancers_oc-13: -11.5 ps of setup after the tree's repair
   * - 45
     - The load-return input registers were clocked up to 60 ps before the registers' mean, from which their input
       budgets count, and broke the port-skew rule (52.4 ps against 45.45 ps, run lancers_oc-11).
     - serious
     - After the tree, each leaf whose port registers lie more than 25 ps before the mean gets a BUFx4 after its
       driver, up to three rounds.
     - run lancers_oc-14: the load-return registers no longer lead the port-skew check, but on the routed clock
       their delayed leaves stand later than the reference register and ``lr_data`` missed hold by 30.4 ps. Run
       lancers_oc-15: the top's ECO slowed the input buffers of ``lr_data``, whose hold is met at SS and FF.
   * - 46
     - The staging SRAMs' read data cross the band to the east write-bus copy on wires of about 500 um, driven by an
       SRAM model with no drive resistance, so repair saw no slew miss and the estimates timed the wires at about
       540 ps where the extracted layout gave about 750 ps: +0.56 ps at global route, -101.6 ps at sign-off (run
       lancers_oc-11).
     - serious
     - The flow times the 512 staging read nets and their repeater chains 1.4 times late, so that repair splits
       them; sign-off reads the constraints without it.
     - run lancers_oc-14: setup at TT and FF met (-78.2 ps at TT on lancers_oc-11); at SS the sign-off's worst
       paths are the reset into the banks and the issue interface, and the staging paths' own slack at SS was not
       listed
   * - 47
     - pdngen fills each M8 row over a bank or a staging SRAM with cuts, so every stack from the M5 straps up to
       M8 has a single column of 20 (or 12) cuts, and its M6 landing stands 1.536 um (0.912 um) tall across M6,
       where the kit allows 0.64 um (M6.W.2). The V7 array of 21 cuts also ends flush with its M7 landing
       (V7.M7.EN.1). 1,920 stacks break the rule; the sign-off's DRC read 185 and 3 markers in the windows it ran
       (run lancers_oc-14).
     - serious
     - The top's ECO cuts each such stack to eight rows, a 0.600 um landing, with the V7 array matching the V6
       array, and trims the M6 fill to match (``flow/lancers_oc/grid_stacks.tcl``). On the routed copy and on a
       grid rebuilt with eight rows the markers of both rules fell to 0 in every window tried, and no other rule
       fired.
     - run lancers_oc-15: the sign-off's DRC passes; the stacks' fewer cuts raised the drop at the banks to 2.00%.
       Run lancers_oc-17: with two such arrays under each 1.6 um row (row 56) DRC still passes and the banks drop
       1.44%
   * - 48
     - The tree drives the partitions' clock pins from two BUFx24 over long wires (207 to 350 ps of slew at SS).
       Inside a bank the clock port fans out to two branches, so the long wire's end is not common to launch and
       capture, and its slow edge and its derate fall on one side only. Flat timing read hold -12.2 ps inside
       bank 2 and 50 failing hold endpoints inside the banks at FF, where the bank alone reads +4.3 ps; the top's
       sign-off, on the banks' timing views, cannot see it (run lancers_oc-14).
     - serious
     - The top's ECO gives each partition's clock pin a BUFx12f beside it. Flat timing with such buffers modelled
       put the worst pair in each bank at +5.5 ps and no hold endpoint inside a bank below zero.
     - run lancers_oc-15: flat timing finds no hold miss inside a bank at FF
   * - 49
     - The tree builder put the branch buffer of three leaves of the issue interface 60 um from them, on the band's
       north edge, so its long wires made the ``op_read_id`` registers 87 to 93 ps later than the registers' mean
       (port skew 92.9 ps against 45.45 ps), and hold repair then loaded the issue interface's tail-to-head paths
       with three delay cells each (setup -80.2 ps, run lancers_oc-14).
     - serious
     - The top's ECO moves such a branch buffer and its dummy load toward its leaves, to the fraction of the way
       that leaves the port registers nearest the mean (40%, -36.6 ps in the plan), and takes delay cells off
       failing setup paths where the hold shortfall on the paths through them does not grow.
     - run lancers_oc-15: the issue interface's registers within the window, the tail-to-head paths met; port
       skew 56.0 ps from one register on the moved branch. Run lancers_oc-17: 40.8 ps, 0 of 661 over (row 53)
   * - 50
     - Hold repair put a 210 ps delay cell on the core reset's shared stem, for one path through its other
       branch, and each pair of banks took its reset from one BUFx6f over 64 fF: setup -199.6 ps into bank 1
       (run lancers_oc-14).
     - serious
     - The top's ECO replaces the delay cell with a buffer where no path through it then falls under the hold
       margin, and buffers far loads whose slew or setup misses.
     - run lancers_oc-15: -73.7 ps into bank 3, the far-load buffer beside the banks' pins behind 160 um of wire.
       Run lancers_oc-17: -13.2 ps into bank 3 (row 52). Open
   * - 51
     - The collector's dispatch outputs had 150 ps from its clock to its pins. Three ECO rounds left them 41 to 59
       ps short along the south edge (runs operand_collector-16 and -17), while the routed top carried the bus to
       its south pins in at most 224 ps of the 409 ps left to it (run lancers_oc-14).
     - minor
     - The split moved 100 ps to the collector (output delay 629 ps), and the collector's ``rst_n``, driven straight
       from the top's reset register, takes 300 ps of input delay. The top's own budgets are unchanged, and its
       sign-off and the flat timing time both paths whole.
     - run operand_collector-18: SIGNOFF PASS; run lancers_oc-15: the top's dispatch outputs and the reset into the
       collector meet setup
   * - 52
     - The first ECO round split each far net with one buffer where a tree from the driver would branch, beside
       the loads, so the reset into banks 1 and 3 kept 160 um of wire ahead of that buffer (204 ps through
       ``eco_far_buffer_8``, setup -73.7 ps at SS, run lancers_oc-15). Chains of repeaters along such wires, planned
       on each new net's share of the old extracted wire, were routed with detours about twice their length and
       made the reset slower (three stages of 104, 115 and 78 ps, setup -162.8 ps, run lancers_oc-16).
     - serious
     - The third round takes the chains out again, so that each wire is routed whole (``eco_round3.tcl``). A
       chain that holds needs its nets' routes fixed with it, which the ECO's incremental route does not do.
     - run lancers_oc-17: the reset into bank 3 at -13.2 ps and into bank 1 at -0.5 ps at SS (-73.7 and -60.3 ps
       after the first round); the test-injection nets' slew repeaters detoured the same way, setup -67.2 ps. Run
       lancers_oc-18: with the routes of row 58 and the hold buffers of row 60 off, every endpoint meets setup
       (+12.0 ps at SS)
   * - 53
     - The ECO and the tree step list the registers on port paths by walking the top's cells from its ports,
       the scan ports left out. Sign-off counts 661 such registers, 13 more than that list: the first and last
       registers of the top's own scan chains. One of them, ``u_control_registers.single_previous[48]``, stood
       56.0 ps before the mean, where 45.45 ps is allowed, and no plan saw it (run lancers_oc-15).
     - serious
     - The second round adds the timer's fan-out of ``scan_in`` and fan-in of ``scan_out`` to the list (648 + 19),
       and gives each leaf whose listed registers stand more than 40 ps early a BUFx4 beside them (three leaves;
       ``single_previous[48]`` -56.0 to -26.8 ps in the plan).
     - run lancers_oc-17: port skew 40.8 ps at SS, 0 of 661 registers over, at every corner
   * - 54
     - The ECO looked up pins by escaped names, which miss a macro pin's bus bit and a port's, so the first round's
       slew repair never saw a bank pin or a dispatch port (found while probing why ``u_bank3/inject_bit1[6]`` kept
       703 ps of slew). Flat timing read -172.1 ps on that net, since the bank's HB4 delay cell behind the pin took
       314 ps with that slew (run lancers_oc-15).
     - serious
     - ``find_pin`` and ``find_net`` try the escaped name and then the plain one; the slew repair judges a port's net
       by its driver's slew and leaves hold to the hold repair, and nets whose far pins stay over get repeaters (204
       in the second round's plan).
     - run lancers_oc-17: 38 slew pins at SS (170 after the first round); flat timing -141.3 ps on the same net
       (-172.1 ps before). Run lancers_oc-18: no pin over the slew limit at any corner; the net meets flat timing
   * - 55
     - When an ECO buffer takes every load of a net, the first round's replay keeps the loads on the old net and
       moves the driver to the new one, while the plan keeps the driver. A later command on the same net then acts
       on the wrong side, so a chain would be replayed as a loop. No first-round plan had such a pair (found by
       reasoning before the chains were written).
     - serious
     - The second and third rounds replay insertions with ``eco_insert``, which keeps the driver's net as the plan
       does and stops on a load that is not where the plan put it; a removal in a chain drops the removed cell's
       net from the nets to reroute.
     - runs lancers_oc-16 and -17: 234 insertions and 3 removals replayed, the routes clean; the sign-off's
       equivalence check passes
   * - 56
     - The top's drop after the first round was 2.00% (VDD) and 2.03% (VSS) at the banks, whose middle rows' stacks
       held eight cuts a level after the width fix, and 1.91% at the dispatch output buffers in the channel below
       the collector, behind single-cut V5 stacks and rails 5.4 um from a strap; rails west of the collector and of
       the staging SRAMs end just short of a strap (run lancers_oc-15, traced by ``scripts/ir_trace.py``).
     - serious
     - Two arrays of eight cuts under each 1.6 um M8 row and six V5 cuts in each rail stack (``grid_arrays.tcl``,
       ``grid_cuts.tcl``): 1.69% and 1.53% on the regridded layout. Straps copied into the channels and extended
       rails took it to 1.44% and 1.47% there, but their stacks stood in the dispatch wires' channels and the pin
       corridors, and the detailed route stalled at about 1,160 violations (run lancers_oc-16). The drop stays
       open after three grid attempts.
     - run lancers_oc-17: 1.69% on VDD west of the collector, 1.52% on VSS in the channel below it, the banks
       1.44%; DRC passes with the new arrays. Run lancers_oc-18: 1.68% and 1.52% after the fifth round; with the
       cell moves of row 63, 1.46% and 1.47%, and the drop check passes
   * - 57
     - A port-register leaf of the issue interface was driven by the tree step's BUFx4 across 78 um of registers,
       70.8 ps of clock slew at TT against 60 ps (run lancers_oc-15).
     - minor
     - The second round gives the leaf's driver the smallest larger buffer that brings every sink under 75 ps at
       SS while the port registers stay in the window (BUFx6f: 93.6 to 70.3 ps at SS in the plan).
     - run lancers_oc-17: 61.8 ps at TT at 4 pins (70.8 ps at 14 before). Run lancers_oc-18: the fourth round's
       BUFx10, sized to 64 ps at SS, gives 53.1 ps at TT; the clock check passes
   * - 58
     - Every net that an ECO round touched was routed again by the incremental global route, which gives a net
       across a crowded channel whatever capacity is left there, and the detailed route followed it: a net of
       130 um from a repeater to bank 1's ``inject_bit1[1]`` took 417 um of wire, 264 um of it on M7 up over bank 1
       and back, and the far-load buffer ``eco2_far_buffer_1`` sat at the end of 485 um of wire for 90 um of
       distance (0.80 ns of slew at SS, run lancers_oc-17).
     - serious
     - The route session gives the nets of failing paths and of pins over the slew limit guides of its own along
       one Manhattan way (``eco_guides.tcl``: M4 to M7, seven global-route cells wide, the horizontal legs kept off
       the collector), the plan times them on that wire before its repairs, and every other net that a plan
       touches keeps the guides that it and the nets it was made from had (``ECO_KEEP_GUIDES``). On M6 and M7
       alone and three cells wide, a trial's detailed route spent over 20 minutes on one pass at 87 violations.
     - run lancers_oc-18: the 86 worst nets of run lancers_oc-17 routed at 92 to 143 um where they had taken 300
       to 485 um (trial); the fourth round's route 3518 ... 0 in 18.6 min; setup at SS -67.2 to -24.4 ps and 38
       slew pins to 5 after the fourth round, +12.0 ps and none after the fifth
   * - 59
     - The second round's far-load buffers were planned halfway along their nets, some of them over the collector,
       and the legalizer put them in the channels up to 32 um away (``eco2_far_buffer_1`` planned at (277.2,
       136.4) um, placed at (277.2, 168.6) um), so their input wires crossed from one channel to the other.
       ``eco_split_far_loads`` does not check its places against the macros (found by reading run lancers_oc-17).
     - minor
     - The fourth and later rounds split no far loads: a buffer among the far loads stands at the end of the same
       wire, and the guides of row 58 shorten the wire itself. The procedure keeps this weakness.
     - run lancers_oc-18: ``eco2_far_buffer_1/A`` no longer over the slew limit (0.80 ns before)
   * - 60
     - Hold buffers of earlier repairs stayed on paths that later failed setup: ``hold14476`` (HB4xp67, 107 ps at
       SS) on ``inject_bit1[1]``, and the flow's BUFx2 ``hold16441`` (84 ps) on the core reset into banks 1 and 3
       (run lancers_oc-17). The delay-cell removal of the first two rounds judged only HB cells, and only on paths
       under the margin at the time.
     - serious
     - The fourth round takes four HB cells off failing paths where hold over both corners keeps its margin
       (setup shortfall -401.8 to -86.4 ps in the plan); the fifth takes buffers named ``hold*`` too
       (``hold16441``: -83.5 to -17.7 ps).
     - run lancers_oc-18: setup met at every corner, +12.0 ps at SS; hold +4.4 ps at TT the least
   * - 61
     - Delay cells drive large macro pins slowly: in trials of the fourth round's plan HB4xp67 reached 364 ps and
       HB3xp67 499 ps at SS on a bank's write-data pin (16.7 fF) and a collector's read-data pin (23.2 fF), and the
       hold repair took the largest cell when none of the others sufficed, whatever its slew.
     - minor
     - The fourth and fifth rounds repair hold with chains of HB1xp67 and HB2xp67 only, and the fifth puts a
       BUFx4f after each delay cell whose output stays over the slew limit.
     - run lancers_oc-18: the fourth round's two HB2xp67 chains at bank pins read 404 and 386 ps at SS; after the
       fifth round's buffers no pin is over the limit
   * - 62
     - Flat timing reads hold at the collector's pins up to 21 ps below the collector's view (bank 1's
       ``rd_data[469]`` into ``rd_data[981]``: +16.1 ps at the top, -5.2 ps flat, run lancers_oc-17). A margin
       of 25 ps there would need delay cells on 36 pins at FF, whose outputs on those 23.2 fF pins reached 497 ps
       at SS in a trial.
     - serious
     - The cause is in the views: the bank's fast view carries the late arrival on its outputs. ``rd_data[469]``
       leaves the bank 202.6 ps after its clock pin in the view at the top's load (192.3 ps after the top's early
       derate), where the bank alone at FF reads 177.1 ps early and 207.1 ps late; the collector's view is 3.7 ps
       short of its flat hold at the pin. The eighth round puts an HB1xp67 beside the collector's pin on each of
       the 26 read-data nets with under 5 ps of flat hold (``eco_round8.tcl``); ``rd_data[639]`` (+4.7 ps) keeps
       its net, since its 15.9 fF pin would take the cell's edge over the slew limit. Since commit 20acf8e the
       typical and fast views move each output's clocked arc to its early arrival (``rd_data[469]`` at FF: 174.2
       ps at 5.76 fF, 202.6 ps before), so that the top's hold checks see it; the slow view keeps the late
       arrival for setup. The eighth round was planned by hand on the first build's cells and has left the flow
       (row 66).
     - run lancers_oc-19: flat hold at FF +4.2 ps (inside the collector), +5.0 ps across its boundary (-7.0 ps
       before); the top's sign-off holds +5.2 ps at FF. Both on the earlier views; no top has been signed off on
       the new ones yet
   * - 63
     - The top's drop concentrates where many cells draw from one stretch of rail: four repeaters of 8 to 24 uW
       at the end of a row west of the collector, fed from a stack 8 um away (1.68% VDD), and dispatch output
       buffers halfway between rail stacks 10.6 um apart in the channels (1.52% VSS, 1.57% VDD) (run
       lancers_oc-18, quick pass).
     - serious
     - The sixth round moves 20 of those cells to places beside the stacks, in their own rows, and guides the
       repeaters' long output nets and the output buffers' port nets (``eco_round6.tcl``); without the port nets'
       guides a first replay read setup -145.1 ps on three of them.
     - run lancers_oc-18: 1.46% VDD at ``output1918`` and 1.47% VSS at ``u_writer.wr_data[140]``; the sixth round
       left four output buffers at 321 to 339 ps of slew at SS, which the seventh gave their SLVT twins
       (``eco_round7.tcl``); the top signs off
   * - 64
     - Flat timing read setup at SS down to -76.1 ps on 27 write-data inputs of banks 1 and 3, where the top's
       sign-off on the bank's view met (run lancers_oc-18). The bank's view holds scalar setup checks made at an
       ideal input edge (``wr_data[260]``: -3.0 ps in the view, 85 ps in the flat netlist), while a delay cell
       (HB4xp67) behind each write-data pin takes 214 to 238 ps at SS at the 140 to 290 ps edges that the east
       write-bus copy's INVx2 and INVx3 give over 84 um of M5 to two banks.
     - serious
     - The eighth and ninth rounds give those inverters INVx6 or INVx8, take out four repeaters that repair_design
       had left beside each other, and guide one M3 net onto M4 to M7, each change chosen by a what-if on the
       flat netlist (``eco_round8.tcl``, ``eco_round9.tcl``). Since commit dea3bc1 the views write every setup
       and hold check as a table over the input edge, from one timing model for each of six edges from 0 to
       320 ps, and limit each data input to 320 ps (``wr_data[260]`` setup at SS: -3.0 ps at an ideal edge,
       +77.6 ps at 240 ps), so that the top's flow and sign-off time the edge that they drive. Those two rounds
       were planned by hand on the first build's cells and have left the flow (row 66).
     - run lancers_oc-19: flat setup at SS -2.6 ps after the eighth round; after the ninth, the worst paths
       across banks 1 and 3 are ``rd_hold`` at +5.0 ps and ``commit_tag[1]`` at +12.5 ps, neither a write-data
       net, and ``make own-flat-timing`` passes. That layout timed on the tabled bank view at SS meets setup
       into every bank, worst +27.0 ps at bank 1's ``write_age[0]`` and +37.2 ps at a write-data pin (a session
       on its sign-off parasitics); no top has been signed off on the new views yet
   * - 65
     - The collector routed at 54.07% against 52% within 2 points (run operand_collector-18): its second ECO round
       added far-load buffers and hold cells to the 51.64% it placed at.
     - minor
     - An area ECO (``eco_area.tcl``, variant eco5) steps 193 data buffers down one drive where 120 ps of setup
       at SS and 15 ps of hold at FF stay, keeps the ports' first and last stages and untimed nets as they are,
       and refuses a plan that loses slack.
     - run operand_collector-19: 53.94%, SIGNOFF PASS (setup +8.0 ps SS, hold +4.2 ps FF); ``make
       own-utilization`` passes
   * - 66
     - A clean build does not make the signed-off layouts. ``make signoff`` from an empty ``build/`` started the
       top on partition views that no rule had written. The first build's collector was placed and routed under
       earlier flow constraints (the reset's input delay 400 ps and the dispatch outputs' output delay 729 ps,
       where the committed constraints give 300 and 629 ps), and its third ECO route had been run again by hand
       with the nets that a failed run had listed. The top's base route came from a global route older than its
       own, and its sixth to ninth ECO rounds were planned by hand and name cells (``rebuffer16182``,
       ``place9978``, ``_16305_``) that the repair steps name afresh on another layout.
     - serious
     - ``make signoff`` writes the partitions' views before the top and builds the top on them alone (commit
       d9ca5aa). The top's chain keeps only the rounds planned by script, the second without the setup repeaters
       that a third round had taken out again, with the fifth round's result final (commit cb5b874; the
       removed rounds' plans, ``eco_round3.tcl`` and ``eco_round6.tcl`` to ``eco_round9.tcl``, which rows 52 to
       64 cite, stay in the history before it). The hand round that moved cells off the drop's worst spots has a
       scripted successor, a fifth round planned from sign-off's drop map of the fourth (``eco_drop.tcl``, commit
       36dcf36), whose result is final. An ECO route that stops at a pin without an access point ends its
       session; the make rule routes again in a new session with the wires removed from that net, the last pass's
       violating nets and every net on a pin of the same name on a sequential cell, and at a third attempt with
       every signal and clock net's wires removed and its guides kept; each run starts its list of such nets anew
       (commits 8dceef9, 4be9ef3, c573575). A clean build runs every stage at the thread count that make pins,
       where the first build's had varied by hand; the results then repeat: the bank's clean placement database
       is byte for byte the first build's.
     - clean build started at commit 33d7384 with an empty ``build/`` and carried on by make to commit 21e2114,
       which changed no input of the bank's stages: the bank reproduces run rf_bank-16 (19,921 cells, 54.90%,
       setup +5.2 ps at SS, hold +1.0 ps at FF, SIGNOFF PASS with 27 checks, the same abstract); the collector
       and the top are still being built, and release 1.0 waits for them. The collector's third round stopped
       twice again and then stalled in its fresh route at 1,830 violations from the tenth pass on (811 shorts,
       570 end-of-line keep-outs, 250 spacing, mostly between signal nets on M3 and M5), where the base route of
       the same layout had reached 0; those retries ran in the stopped session, whose router kept its state. In
       fresh sessions (run operand_collector-21) the first two attempts stopped at scan-enable pins of untouched
       flops as before, and the third, which routes every net afresh, reached 0 violations in 1 h 54 min
       (setup -20.3 ps at SS). The fourth round stopped twice the same way; its full re-route reached 0 but left
       setup at -30.7 ps where its plan had estimated +13.3 ps, since it moves every wire: the fallback closes
       the route and not the timing, and the collector's clean build is open at its fourth round. The scripted drop round, tried on the first build's fourth round
       (run lancers_oc-21), took the drop from 1.68% to 1.44% on VDD and from 1.52% to 1.47% on VSS with setup
       and hold kept. With the ECO route's attempts taking away one more kind of stopped pin's nets per session (run
       operand_collector-22, commit ef53c0e), the third round routed on its third attempt (the ``SE`` and ``D``
       nets, 7,509) and the fourth on its second (``SE``), without the full re-route; their routed setup was
       -38.9 and -52.3 ps at SS against +10.8 and +12.9 ps planned. The fourth round's miss came from a far-load
       buffer whose new input wire the plan had estimated at its old wire's 20 ohms a micron; new and grown nets
       now take at least 48 (commit 293fcb6), and the fourth round planned again routed at -7.1 ps (+12.5 ps
       planned, hold +4.0 ps), so one more timing round is due before the area round. A lookahead of the top's base route (run lancers_oc-22) stood at
       625 violations after 15 passes, nearly all in the strip under bank 0's write window that the global
       route's hold repair had filled with 256 delay cells.
