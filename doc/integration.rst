Lancers-OC integration
======================

Lancers-OC is the load-return writer, register file and operand collector of one GPU processing block, delivered
as a hardened block for ASAP7 at 1.1 GHz at the SS corner (0.63 V, 100 C). The chip places 528 of them, four per
SM. The block holds four bank partitions (``rf_bank``), one collector partition (``operand_collector``), eight
staging SRAMs and the power team's droop and thermal monitor. Its ports and registers are specified in the
Lancers-OC interface, and its floorplan, budgets and power grid in the Lancers-OC plan.

This note gives what you need to place the block, power it, clock it and drive it. Every measured figure stands
once, in the table of the section `Current figures`_, with the run that made it. The other sections give fixed
facts and bounds.

The bank and the collector are laid out from the current RTL and pass sign-off (runs rf_bank-19 and
operand_collector-23). The top has not been laid out or signed off on the current RTL: its figures below, flat
timing among them, come from the first build's top (run lancers_oc-19), whose RTL predates commit d255abc.
`What is not signed off`_ lists what stays open.

Hand-off views
--------------

``make handoff`` builds every level to GDS, writes the partitions' views, runs sign-off at every level and then
collects the views in ``build/handoff``. ``make handoff HANDOFF_SOURCE=DIR`` collects them from an existing build
folder instead and builds nothing there.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``gds``
     - GDS of ``lancers_oc``, ``rf_bank`` and ``operand_collector``. The top's GDS holds the partitions' layouts and
       refers to the monitor by its cell name only, so you merge the power team's monitor layout at the chip.
   * - ``lef``
     - abstracts of ``rf_bank`` and ``operand_collector`` (flips in X and Y allowed), and of
       ``droop_thermal_monitor``
   * - ``lib``
     - Liberty of the partitions and of the monitor at SS, TT and FF (``NAME_ss.lib`` and so on). The partitions'
       views are written from their routed layouts, one corner a session, with the clock port undriven.
   * - ``netlist``
     - final Verilog netlist of every level, without filler, tap and decap cells
   * - ``spef``
     - parasitics of every level at SS, TT and FF, as sign-off extracted them
   * - ``sdc``
     - constraints of every level in ``func``, ``shift`` and ``capture``
   * - ``budgets``
     - port budgets of each partition in each mode, generated from the plan by ``scripts/handoff/budgets.py``

Each view is read by the tool that uses it, and ``make handoff`` fails on any view that does not load. KLayout
reads the GDS and checks that each has one top cell of its level's name, that each partition's layout has the size
of its abstract and that the top places four banks, one collector and the monitor. OpenROAD reads the kit's and
the blocks' LEF and Liberty with each netlist and its parasitics. It checks that every driven net is annotated,
that each partition's abstract has the ports of its netlist and the pins of its timing view, and that every
partition port has a budget. It reads every SDC and times each level. The partitions are timed on their budgets
at each corner. The top is timed on the partitions' and the monitor's views, as in the flat timing, in ``func``
at every corner and in ``shift`` and ``capture`` at SS and FF. Timing slack does not fail the hand-off check,
since sign-off judges it.

Placing the block
-----------------

The block is a rectangle of 413.80 x 272.70 um. Instantiate ``lancers_oc`` with no parameter override. It holds
its own SRAMs and the monitor, so it needs no other macro around it. Its signals use M2 to M7, and M8 and M9 carry
its supply mesh (run lancers_oc-19). Route nothing of the chip across it.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Layer
     - Neighbour
   * - north
     - ``lr_``
     - 536
     - M7, over bank 0
     - memory system, far neighbour
   * - west
     - ``ld_``, ``op_``, ``sb_``, AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``test_mode``,
       ``scan_en``, ``scan_in[76:0]``, ``scan_out[76:0]``
     - 358
     - M4 and M6, at the band between the bank rows
     - issue scheduler, fabric, clock and reset, tester
   * - south
     - ``dsp_``
     - 1,544
     - M7, from just west of the collector to the die's south-east corner
     - execution units, adjacent
   * - east
     - ``alarm``
     - 1
     - M6, at the band
     - clock-stretch controller

The block's LEF is not part of the hand-off, so take the exact pin positions from its GDS or its final database.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps across the whole die. Join your grid to them there.
The block's static drop is budgeted at 2.5% per rail from these pins to its cells, at the typical corner
(0.70 V), with 1.0% inside each partition and 1.5% in the top's grid. Your own grid's drop comes on top of that.
The current is the block's power at the workload over 0.70 V, both given in `Current figures`_.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift`` and ``capture``
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns (100 MHz)
   * - ``hclk``
     - 2.0 ns (500 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz)

The block times with 30 ps of setup and 8 ps of hold uncertainty in every mode. Its port budgets count from the
mean clock arrival at its registers, so balance your clock tree to that insertion delay.

``rst_n`` and ``hresetn`` are active low and may be asserted asynchronously. Hold each low for at least 16
``hclk`` cycles (32 ns). ``lr_ready``, ``ld_ready`` and ``op_ready`` fall three ``clk`` edges after ``rst_n``
falls, and ``ld_ready`` and ``op_ready`` rise at most 270 ``clk`` cycles after ``rst_n`` rises, once the banks
are initialized.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 100 MHz
   * - ``capture``
     - 1
     - 0
     - stuck-at capture

With ``test_mode`` at 1 the reset synchronizers are bypassed, and the tester drives the resets from the ports.
The block has 77 scan chains, one from each bit of ``scan_in[76:0]`` to the same bit of ``scan_out[76:0]``. Every
chain but bit 74 is clocked by ``clk``. The SRAMs and the monitor are not scanned. The chains' lengths, and the
chains that come out inverted, are given in `Current figures`_.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains through
   * - ``12b+11`` to ``12b``
     - bank ``b``
   * - 63 to 48, 75 and 76
     - the collector
   * - 73 to 64
     - the top's own ``clk`` flops
   * - 74
     - the top's ``hclk`` flops

Port budgets
------------

The block was timed with these budgets outside it, counted from the mean clock arrival at its registers. Setup is
timed at SS with maximum RC, hold at SS and FF, with 5% early and late derates and 10% on the SRAMs and the
monitor. Inputs are driven by ``BUFx4_ASAP7_75t_R``, outputs drive 5 fF, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``lr_``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``ld_``, ``op_``
     - ``clk``
     - 350 ps
     - 410 ps
   * - ``sb_``
     - ``clk``
     -
     - 410 ps
   * - ``dsp_``
     - ``clk``
     -
     - 320 ps
   * - ``alarm``
     - ``clk``
     -
     - 450 ps
   * - AHB-Lite
     - ``hclk``
     - 1.0 ns
     - 1.0 ns
   * - ``test_mode``, ``scan_en``, ``scan_in`` but bit 74, in ``func``
     - ``clk``
     - 350 ps
     -
   * - ``scan_out`` but bit 74, in ``func``
     - ``clk``
     -
     - 410 ps
   * - every port in ``shift`` and ``capture``
     - ``clk``
     - 3.0 ns
     - 3.0 ns

``scan_in[74]`` and ``scan_out[74]`` take the same budgets on ``hclk``. ``rst_n`` and ``hresetn`` have no input
delay. Their wires to the reset synchronizers are bounded to 900 ps. The scan ports in ``func`` have 11 ``clk``
cycles for setup, since only the tester's 10 ns clock drives them.

Monitor
-------

``u_monitor`` stands at (144.828, 122.736) um, R0, 16 x 12 um, west of the collector in the band between the bank
rows. No cell is placed in its halo of 4 um, and no signal wire but those to its pins may run on M1 to M5 over
the monitor or its halo. Its supply pins are on M8 and join the block's M8 and M9 mesh directly. Its calibration
assumes at most 1.5% drop at those pins.

Latencies for the issue scheduler
---------------------------------

These bounds hold without contention and are fixed by the Lancers-OC interface. Cycles count rising edges of
``clk``.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - read-granted report on ``op_read_valid`` for a half-warp whose last read is granted in G
     - G+2
   * - dispatch of that half-warp on ``dsp_valid``
     - G+5 or G+6, so at most 6 cycles from grant to operand
   * - earliest grant of the unit's next half-warp
     - D-4, for a dispatch in D
   * - scoreboard release on ``sb_valid`` after the load's last beat is accepted
     - at most 12 cycles
   * - tag free for a new allocation
     - from the cycle after ``sb_valid`` shows its release
   * - ``alarm`` after the monitor's alarm register rises
     - 2 cycles, at most 3

What is not signed off
----------------------

The project's list of pending sign-off items is empty. These points stay open:

- The top's layout of the current RTL, its sign-off and flat timing across the levels, and release 1.0 built from a
  clean checkout. No top layout of the current RTL has finished; the last finished one is run lancers_oc-19
  (commit 7ac0ee9), on the RTL before commit d255abc.
- The partitions' timing views are written by ``write_timing_model``, one model for each of six input edges from
  0 to 320 ps, merged into setup and hold checks tabled over the edge, with 320 ps as each data input's limit;
  their output arcs carry the late arrival at SS and the early arrival at TT and FF. The first build's top was
  signed off on earlier views, whose scalar checks at an ideal edge and late arrivals read 88 ps optimistic for
  setup at a pin behind a delay cell and 21 ps optimistic for hold at another (runs lancers_oc-18 and -19); flat
  timing found both and the last two ECO rounds closed them. Views of the block written the same way would carry
  the same limits: drive its inputs with an edge no slower than the budgets' driving cell gives, and keep hold
  margin at the receivers of its outputs, until your flat timing has seen its netlist and parasitics.
- Timing that involves the SRAMs rests on their typical-only views and stays an estimate. The monitor's views
  follow the power team's figures and have not been checked against its layout.

Current figures
---------------

Runs rf_bank-19 and operand_collector-23 are the partitions on the current RTL, routed and run through sign-off.
The top's figures come from run lancers_oc-19, the first build's top on the RTL before commit d255abc, which gave
the bank its error-hit and renewal ports and changed the top's control registers and AHB slave. Runs rf_bank-13,
operand_collector-12 and lancers_oc-8 are the first full pass, on the floorplan before the replan; a figure from
them stands only where the replanned design has not measured it yet.
Each figure is taken from the run named beside it, as recorded in the project's run table and run notes, or from
the check named there.

.. list-table::
   :header-rows: 1

   * - Item
     - Bound
     - Figure
     - Run
   * - GDS extent
     - the outline
     - from (0, -0.026) to (413.802, 272.727) um, so shapes reach 26 nm below the south edge and 27 nm above
       the north edge
     - lancers_oc-8, read by ``make handoff``
   * - Power at the workload
     -
     - 415.3 mW, so about 593 mA at 0.70 V
     - lancers_oc-19
   * - Static drop, VDD
     - 1.0% per partition, 1.5% top
     - bank 0.25%, collector 0.55%, top 1.46% (10.2 mV) at ``output1918`` in the channel below the collector
     - rf_bank-19, operand_collector-23, lancers_oc-19
   * - Static drop on the replanned grid, both rails
     - 1.5% top
     - 1.20% at the banks, 0.35% at the collector, 0.80% at the staging SRAMs, 0.09% at the monitor, on the floorplan
     - lancers_oc-grid
   * - Bank sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS: setup +9.9 ps at SS, hold +3.5 ps at FF, drop 0.25%, utilization 54.61%
     - rf_bank-19
   * - Collector sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS: setup +4.8 ps at SS, hold +4.0 ps at FF, port skew 31.4 ps, drop 0.55%, utilization
       53.58%, on the budgets of the plan's section "Port budgets" (dispatch outputs 629 ps, ``rst_n`` 300 ps)
     - operand_collector-23
   * - Static drop, VSS
     - as VDD
     - top 1.47% (10.3 mV) at ``u_writer.wr_data[140]`` at the end of a row west of the staging SRAMs
     - lancers_oc-19
   * - Mean clock arrival at the registers
     -
     - ``clk`` 558.5 ps at SS, 431.7 ps at TT, 361.7 ps at FF
     - lancers_oc-19
   * - Port skew at the port registers
     - 45.5 ps
     - 40.7 ps at SS at ``u_control_registers.double_previous[40]``, 0 of 661 over
     - lancers_oc-19
   * - Setup, ``func``
     - 0 ps or better
     - met at every corner: +12.7 ps at SS, +38.2 ps at TT, +48.1 ps at FF
     - lancers_oc-19
   * - Hold, every mode
     - 0 ps or better
     - met at every corner in every mode, +4.4 ps at TT the least, +5.2 ps at FF
     - lancers_oc-19
   * - Setup, ``shift`` and ``capture``
     - 0 ps or better
     - +235.4 ps at SS
     - lancers_oc-19
   * - Slew
     - 320 ps
     - none over at any corner, in the top and the partitions
     - lancers_oc-19, operand_collector-23, rf_bank-19
   * - Flat timing across the levels, ``func``
     - 0 ps or better
     - met in every mode at both corners: func setup +5.0 ps at SS (``u_control_registers.write_age[0]`` into
       bank 1's ``rd_hold``), func hold +4.2 ps at FF (inside the collector), +5.0 ps across its boundary
     - lancers_oc-19
   * - Top route
     - no violation
     - 0 violations, signals on M2 to M7 only
     - lancers_oc-19
   * - DRC and LVS of the top
     - clean
     - LVS passes; DRC none beyond a stock block's
     - lancers_oc-19
   * - Monitor keep-out
     - no foreign cell or wire
     - no cell in the monitor or its 4 um halo, no foreign wire on M1 to M5 over the keep-out (``make
       own-monitor``)
     - lancers_oc-19
   * - Drop at the monitor's VDD pins
     - 1.5%
     - 0.094% on VDD, 0.015% on VSS (``make own-monitor``)
     - lancers_oc-19
   * - Read, release and alarm latency
     - 6, 12 and 3 cycles
     - 6, 12 and 2 cycles (bench ``+test=latency``, with the back-to-back read-modify-write order)
     - the bench on the replanned RTL
   * - Scan chain lengths
     - 400 flops
     - bank 316 or 317, collector 393 or 394, top 360 or 361 on ``clk`` and 91 on ``hclk``
     - netlist step of the scan-shift check on the placed databases of commit d255abc
   * - Inverting scan chains
     -
     - bits 2, 4, 7, 9, 11, 14, 16, 19, 21, 23, 26, 28, 31, 33, 35, 38, 40, 43, 45, 47, 48, 50, 52, 54, 56, 58, 60,
       62, 67, 70, 73, 74 and 75 come out inverted
     - netlist step of the scan-shift check on the placed databases of commit d255abc
