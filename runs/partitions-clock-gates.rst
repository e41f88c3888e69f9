Clock gates before the tree, at both partitions
===============================================

Until the clock tree is built, the flow times each clock gate 60 ps early (``CLOCK_GATE_EARLY_PS``), because
the gate stands at the root of its branch and its enable loses that branch's insertion delay once the tree
exists. The first version set the latency on the gate's clock pin only. A report of one slot register of the
collector showed that the latency reached the registers behind the gate too:

::

   Endpoint: g_unit[0].u_unit.g_slot[0].u_slot.value[5]$_DFF_P_
    909.00  909.00   clock clk (rise edge)
    -60.00  849.00   clock network delay (ideal)

Nearly every register of both partitions is gated (3,659 clock pins in the bank, 5,120 in the collector), so
repair and the reports took them as clocked 60 ps early: paths into them looked 60 ps worse and paths out of
them 60 ps better, and a hold check from a gated register read 60 ps short. The registers behind each gate
now keep a latency of zero (``flow/common/clock_gates.tcl``). The placement was the same in both runs, since
repair had changed nothing on it.

.. list-table::
   :header-rows: 1

   * - Level
     - Gated registers early
     - Setup worst slack after placement
     - Hold worst slack (fast, before the tree)
   * - rf_bank
     - yes
     - +3.5 ps (SRAM read to the output register)
     - -44.9 ps
   * - rf_bank
     - no
     - +10.1 ps (``rd_valid`` to SRAM 7's address)
     - -0.1 ps
   * - operand_collector
     - yes
     - +10.4 ps (``scan_en`` to a slot register)
     - -32.3 ps
   * - operand_collector
     - no
     - +16.1 ps (bank 3's row register to ``rd_row[28]``)
     - -0.2 ps

The bank's output register to ``rd_data`` had read +79 ps and now reads +15 ps, which is the honest figure
for that 220 ps register-to-pin budget. Earlier records of these two levels were made with the first version;
their hold figures and the slack of paths through gated registers are off by up to 60 ps.
