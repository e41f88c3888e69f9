Lancers-OC integration
======================

Lancers-OC is the load-return writer, register file and operand collector of one GPU processing block, delivered as
a hardened block. The chip places 528 of them, four per SM. The block is a rectangle of about 3:2, first estimated
at 366 x 241 um, with four bank partitions, one collector partition and the power team's droop and thermal monitor
inside. Its ports and registers are specified in the Lancers-OC interface, and its floorplan, budgets and power grid
in the Lancers-OC plan.

Nothing of the block has been built or signed off yet. The outline is fixed at RTL freeze, and every figure below
is planned, not measured.

Hand-off views
--------------

The Makefile will build these views from the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - Top GDS
     - ``lancers_oc`` with its partitions placed
     - not built yet
   * - Partition GDS
     - ``rf_bank`` and ``operand_collector``
     - not built yet
   * - Partition abstracts
     - LEF and Liberty of ``rf_bank`` and ``operand_collector``
     - not built yet
   * - Monitor views
     - LEF and Liberty (slow, typical, fast) of ``droop_thermal_monitor``, written from the power team's figures
     - written, not yet checked by sign-off
   * - Budgets
     - SDC of every level and mode, with the port budgets
     - not built yet
   * - Netlists
     - final Verilog netlist of every level
     - not built yet
   * - Parasitics
     - SPEF of every level at each corner
     - not built yet

The block's GDS refers to the monitor by its cell name and holds no layout for it. The power team's layout of the
monitor is merged at the chip.

Instantiating the block
-----------------------

Instantiate ``lancers_oc`` with no parameter override. The block holds its own SRAMs and the monitor, so it
needs no other macro around it. It uses every metal layer, M1 to M7 for signals and M8 and M9 for power, so the
chip routes nothing across it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Shift and capture
   * - ``clk``
     - 1.1 GHz (0.909 ns)
     - 100 MHz (10 ns)
   * - ``hclk``
     - 500 MHz (2.0 ns), asynchronous to ``clk``
     - 100 MHz (10 ns)

The port budgets count from the mean clock arrival at the block's registers. The block's clock insertion delay is
not known until its clock tree is built.

Resets
------

``rst_n`` and ``hresetn`` are active low and may be asserted asynchronously. Each must be held low for at least
16 ``hclk`` cycles (32 ns). ``ld_ready``, ``lr_ready`` and ``op_ready`` stay low while the core is in reset, and
``ld_ready`` and ``op_ready`` rise at most 270 ``clk`` cycles after ``rst_n`` rises, once the banks are
initialized. Hold ``test_mode`` and ``scan_en`` at 0 in operation. With ``test_mode`` at 1 the resets bypass their
synchronizers.

Pins by side
------------

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Neighbour
   * - north
     - ``lr_``
     - 536
     - memory system, far neighbour
   * - west
     - ``ld_``, ``op_``, ``sb_``, AHB-Lite, ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``test_mode``, ``scan_en``,
       ``scan_in[76:0]``, ``scan_out[76:0]``
     - 358
     - issue scheduler, fabric, clock and reset, tester
   * - south
     - ``dsp_``
     - 1,544
     - execution units, adjacent
   * - east
     - ``alarm``
     - 1
     - clock-stretch controller

Pin layers and positions are planned in the Lancers-OC plan (section Top pins), and the port budgets in its
section Port budgets. Once it is built, the block's LEF is the reference.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps across the whole die, and the chip's grid must join
them there. The block's static drop is budgeted at 2.5% from these pins to its cells, at the typical corner, so the
chip's own drop adds to it. The monitor's supply pins join the block's M8/M9 mesh directly, and its calibration
assumes at most 1.5% drop at those pins.

Still open
----------

- The RTL, the testbench, the flow and sign-off of every level.
- The outline, fixed at RTL freeze from the partitions' measured sizes.
- The block's power at its workload, and therefore its current at the supply pins.
- Timing that rests on the SRAMs' typical-only views, which stays an estimate.
- The monitor's views, which follow the power team's figures and have not been checked against its layout.
