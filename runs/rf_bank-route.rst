Bank clock tree and route
=========================

The bank was taken from its placement (rf_bank-8) to GDS with ``make gds-rf_bank`` on four threads, as
rf_bank-9. Two later attempts to recover its setup miss were stopped early and are described below.

Clock tree
----------

The nine SRAM clock pins are taken off ``clk`` before the tree is built (``flow/common/cts_pre.tcl``), and the
tree builder then clocks the registers alone, with its non-default rule on the upper half of the levels and the
clock wires timed on M5. It balanced the seven clock gates' branches against the free registers with seven delay
buffers. Afterwards each SRAM gets a BUFx4 at the top of the logic strip below its pin channel, whose input
joins the free net of the tree that brings its arrival nearest the registers' mean (``flow/common/clock_tree.tcl``).

::

   clock clk at slow: 3794 register pins, insertion delay 203.0 to 251.0 ps (mean 211.4), spread 48.0 ps
   clock clk at fast: 3794 register pins, insertion delay 113.8 to 144.8 ps (mean 119.6), spread 31.0 ps
   clock tree: g_data_sram[5].u_sram.u_ram/clk on delaynet_5_clk, arrival 234.1 ps at slow against the registers' mean 209.9 ps
   clock tree: g_data_sram[6].u_sram.u_ram/clk on delaynet_0_clk, arrival 199.1 ps at slow against the registers' mean 209.9 ps

The SRAMs came within -11 and +24 ps of the registers' mean, where the stock tree clocks them apart on a macro
tree of their own. Sign-off measured a latency of 200 ps at SS, a port skew of 30.6 ps (the limit is 45.5 ps)
and a clock-pin slew of 29.4 ps at TT (limit 60 ps). The SRAM pins themselves see 190 ps of slew at SS, because
each is 25 fF at the end of a 45 um climb. A BUFx12f for each SRAM was tried to cut that slew (rf_bank-10), but its input
loaded the tree's nets so much that the SRAMs landed between 165 and 273 ps against the same mean, so BUFx4
stays.

The constraints are then read again on the built tree, so that the port budgets count from the registers' mean
arrival, and setup and hold are repaired at both corners with 10 ps of hold margin. That took 2,059 BUFx2 hold
buffers: every input has a minimum delay of 0 from the mean arrival, and the SRAM inputs need 50 ps of hold.
The delay cells HB1xp67 to HB4xp67 were freed for hold repair only after this run, for the collector
(``runs/operand_collector-route.rst``), so a rebuild of the bank uses them too.

Route
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Tree and repair
     - setup +1.2 ps, hold +9.9 ps on the placement's estimate
     - 1.4 min
   * - Global route and repair
     - no overflow, 224,791 um; setup +0.25 ps, hold -0.2 ps
     - 4.2 min
   * - Detailed route
     - 0 violations after 5 iterations, 187,522 um, 223,844 vias
     - 30.7 min
   * - Fill, extraction, GDS
     - setup -28.5 ps (TNS -248 ps), hold +3.1 ps
     - 1.7 min

Detailed routing cost 28 ps of setup on the write data from the queue's entry select to the western SRAMs:

::

   -28.5  13  u_queue.entry_select[1]$_SDFF_PN0_/QN -> g_data_sram[1].u_sram.u_ram/wd_in[63]
   -16.2  12  u_queue.entry_select[0]$_SDFF_PN1_/QN -> g_data_sram[1].u_sram.u_ram/wd_in[30]

The path holds three of the hold buffers, which the SRAM's hold time asks for, and its last one drives 18 fF up
the pin channel. Sign-off reads the same figure (``runs/rf_bank-signoff.rst``).

A setup margin of 30 ps at the tree and global route was tried next (rf_bank-11). It met setup at global route
(+30.2 ps), but hold repair keeps to the setup margin, so it left the SRAM addresses short:

::

   final |       1 |       2 |            0 |    +0.3% | -40.869 | -243.054 | g_data_sram[2].u_sram.u_ram/addr_in[7]

The run was stopped there. The write data to the SRAMs needs both 50 ps of hold at FF and a long climb at SS,
and a margin for the one costs the other. Repairing hold first with its own margin and setup after it, or
moving the write-data hold buffers next to the SRAM pins, was not tried.

Utilization is 54.7% (cells 3,227.5 um2, SRAMs 6,320.2 um2, taps 28.9 um2 over 17,493 um2 of core), within two
points of the 53% target. 68 of 21,975 cells are SLVT (0.3%). ``runs/rf_bank-routed.png`` shows the routed bank.
