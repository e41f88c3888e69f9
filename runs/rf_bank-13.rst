Bank run rf_bank-13, mirrored SRAMs to sign-off
===============================================

The bank of rf_bank-12 (``runs/rf_bank-12.rst``) was placed again with its SRAMs mirrored (MX), so that the
clock, enable and address pins stand at the bottom of each SRAM's west edge, and taken to GDS with
``make PARTITION_CPUS=0-5 PARTITION_THREADS=6 gds-rf_bank``. Pins, RTL and repair margins are those of
rf_bank-12. The views were then written (``abstract-rf_bank``), and the layout was signed off in full.

Clock tree
----------

Hanging each SRAM's clock buffer straight on a tree net no longer works once the branch is short. The only
tree nets near SRAMs 0 to 2 are late leaf nets, and the early nets are 100 um away at the clock's root. The
first two attempts on this placement came out as follows:

::

   clock tree: g_data_sram[0].u_sram.u_ram/clk on clk_regs, arrival 293.2 ps at slow against the registers' mean 211.7 ps
   clock tree: g_data_sram[0].u_sram.u_ram/clk on clknet_4_8__leaf_clk_regs, arrival 348.7 ps at slow against the registers' mean 211.7 ps

Where the branches did land on time, on the delay chain below the root, their long wires slowed the chain and
spread the registers over 65 ps (201 to 266 ps) instead of 23 ps. Each group of three SRAM buffers now hangs on
a BUFx12f trunk that stands beside the driver of the net it joins, so that its wire loads the trunk and not the
tree. The net is chosen by trial among those that drive only buffers (``flow/common/clock_tree.tcl``).

::

   clock tree: g_data_sram[0].u_sram.u_ram/clk on delaynet_3_clk, arrival 215.7 ps at slow against the registers' mean 211.9 ps
   clock tree: g_data_sram[7].u_sram.u_ram/clk on delaynet_5_clk, arrival 218.5 ps at slow against the registers' mean 211.9 ps
   clock clk at slow: 3794 register pins, insertion delay 201.3 to 227.3 ps (mean 211.9), spread 26.0 ps
   clock clk at fast: 3794 register pins, insertion delay 113.2 to 135.0 ps (mean 119.8), spread 21.8 ps

The SRAMs land 0 to 7 ps after the registers' mean at the slow corner and 3 to 12 ps after it at the fast
corner.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
     - Note
   * - Placement
     - 0.0 ps
     -
     - 16,917 cells, 52.51%, ``rd_data[168]`` output worst
   * - Tree, after repair
     - -0.4 ps (TNS -0.7 ps)
     - +1.1 ps
     - 3.2% more area in hold cells
   * - Global route, before repair
     - -40.0 ps
     - -2.4 ps
     - 279,497 um, no overflow (M2 35.3%, M3 42.1%, M4 32.8%, M5 10.8%)
   * - Global route, setup repaired
     - +16.5 ps
     -
     - 30 ps margin, 77 endpoints left under it, all read data outputs
   * - Global route, hold repaired
     - +9.5 ps
     - +9.1 ps
     - 46 hold buffers
   * - Detailed route and fill
     - +13.0 ps
     - +3.0 ps
     - 0 violations after 5 iterations, 21.2 min, 240,117 um, 237,947 vias

Detailed routing gained 3.5 ps on setup this time. The worst setup paths left are the read data outputs, whose
registers stand between their SRAMs and the east end. They meet the 659 ps output delay with 13 ps to spare,
and the SRAM side of the same registers with 24 ps.

::

     13.0   3  rd_data[185]$_DFF_P_/QN -> rd_data[185]
     18.3   3  wr_valid -> u_input.u_gate.u_icg/ENA
     27.3  13  u_queue.entry_select[1]$_SDFF_PN0_/QN -> u_check_sram.u_ram/wd_in[50]

Sign-off
--------

``make PARTITION_CPUS=0-5 PARTITION_THREADS=6 signoff-rf_bank`` took 10.6 minutes. Every check that judges the
layout passed. The verdict is FAIL only because two rows of ``signoff/pending`` (setup and slew) now cover
nothing that fails, and the record is still open.

.. list-table::
   :header-rows: 1

   * - Figure
     - rf_bank-9
     - rf_bank-13
   * - Setup worst slack, func at SS
     - -28.5 ps
     - +10.7 ps (``rd_data[185]`` output)
   * - Hold worst slack at FF
     - +3.1 ps
     - +1.9 ps (``rd_row[5]`` to SRAM 3 ``addr_in[5]``)
   * - Worst slew (limit 320 ps)
     - 352 ps
     - 288 ps
   * - Clock latency, skew and port skew at SS
     - 200 ps, 39.0 ps, 30.6 ps
     - 205 ps, 28.6 ps, 15.7 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 29.4 ps
     - 39.3 ps
   * - Cells, cell area
     - 21,975, 3,227.5 um2
     - 20,309, 3,228.3 um2
   * - Hold cells
     - 2,059 BUFx2
     - 2,986 HB4xp67 and 3 buffers
   * - Utilization, SLVT share
     - 54.74%, 0.3%
     - 54.75%, 4.5%
   * - Power at TT, leakage
     - 71.4 mW
     - 71.7 mW, 1.2 mW
   * - IR drop (limit 1%)
     - 0.25%
     - 0.25%
   * - DRC and router markers
     - 0 and 0
     - 0 and 0

Gate simulation now passes its 22 runs, and the mutants, LVS, equivalence, clocks, power and drop pass as
well. The hold slack at FF is below the 10 ps that hold repair keeps for flat timing, on the read row inputs,
whose minimum input delay is 0. Flat timing across both levels has not been run on these views.
