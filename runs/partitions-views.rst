Partition views for the top
===========================

Each routed partition has an abstract and one Liberty view a corner, written by ``flow/common/views.tcl``
(``make abstract-rf_bank``, ``make abstract-operand_collector``) from ``build/LEVEL/final.odb``. Each corner
runs in an OpenROAD session of its own on parasitics extracted in that session, with the kit's via resistances,
and read back as ``build/LEVEL/views/LEVEL_CORNER.spef``. It reads the functional constraints with the test
controls free and without driving cells, because ``write_timing_model`` would otherwise count each port's driver
into that port's arcs. Views written before the SPEF was read back had no wire delay in any arc
(``runs/rf_bank-views.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Abstract
     - Timing views
     - GDS
   * - ``rf_bank``
     - ``build/rf_bank/views/rf_bank.lef``
     - ``build/rf_bank/views/rf_bank_slow.lib``, ``rf_bank_typical.lib``, ``rf_bank_fast.lib``
     - ``build/rf_bank/final.gds``
   * - ``operand_collector``
     - ``build/operand_collector/views/operand_collector.lef``
     - ``build/operand_collector/views/operand_collector_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``build/operand_collector/final.gds``

The abstracts allow flips in X and Y. The bank's supply pins are its M5 straps, the collector's its M6 straps.

The views' ``min_clock_tree_path`` is the earliest clock pin inside the level, a clock gate's, so it lies well
below the registers' latency. Balance the top's tree to the registers' mean arrival that sign-off measured on
the level, with the clock port driven by BUFx4:

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``rf_bank`` (rf_bank-9)
     - 200 ps
     - 145 ps
     - 116 ps
   * - ``operand_collector`` (operand_collector-7)
     - 241 ps
     - 174 ps
     - 139 ps

The collector's views' clock tree paths run from 75 ps (FF, the earliest clock gate) to 177 ps (SS).
