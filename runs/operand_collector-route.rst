Collector clock tree and route
==============================

The collector unit's RTL changed after the last placement (commit ab5765a), so ``make gds-operand_collector``
synthesized and placed it again before the tree. It ran on four threads.

Clock tree
----------

The collector has no SRAMs. Its ten clock gates each drive 512 registers across the whole block, and the tree
builder balanced their branches with the free registers:

::

   clock clk at slow: 5552 register pins, insertion delay 240.6 to 260.9 ps (mean 250.2), spread 20.3 ps
   clock clk at fast: 5552 register pins, insertion delay 135.5 to 150.3 ps (mean 142.4), spread 14.8 ps

Hold
----

The first repair after the tree (operand_collector-6) stopped at the resizer's buffer limit:

::

   final |       0 |    4839 |            0 |    +8.7% |  -9.397 | -461.626 | g_bank[3].u_port.operand[494]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

Of the 5,308 endpoints under the 10 ps margin, 1,696 were read-data inputs into the bank ports' capture
registers (worst -32 ps) and 3,604 were scan-in pins of the chains (worst -8 ps). An input has a minimum delay
of 0 from the mean arrival, and at FF its register's clock comes later by the 5% derates on 142 ps (14 ps) and
by its place in the tree, before the 8 ps of uncertainty, the 7 ps hold time and the margin. Each input then
needs about 45 ps, four BUFx2.

The delay cells HB1xp67 to HB4xp67 are now free for the tree and later stages (``ROUTE_DONT_USE`` in
``flow/common/orfs.mk``), and the repair may add buffers up to 40% of the instances. The repair then met hold
with 5,245 HB4xp67, one for each endpoint, and +8.7% became +13.1% of cell area.

Pins
----

Detailed routing of that run stopped in its first iteration:

::

   [ERROR DRT-0255] Maze Route cannot find path of net dsp_data[0] in worker of routeBox ( 0 0 ) ( 3990 3990 ).

``dsp_data[0]`` was the first pin of the dispatch columns, on the M5 track against the die's west edge. The
columns' start was computed from two tracks a pin and four a gap, which is more than they take, so it came out
as the first track. ``flow/operand_collector/pins.tcl`` now counts the span exactly and centres it, which leaves
11 tracks free at each corner, and stops if no track is left. The placement was run again (operand_collector-7).

Route
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Placement
     - setup +5.0 ps
     - 4.7 min
   * - Tree and repair
     - setup +0.9 ps, hold +10.0 ps on the placement's estimate; 5,195 hold cells
     - 1.6 min
   * - Global route and repair
     - no overflow, 361,268 um; setup +1.5 ps, hold met
     - 4.7 min
   * - Detailed route
     - 0 violations after 7 iterations (11,844 after the first)
     - 62.9 min
   * - Fill, extraction, GDS
     - setup -36.7 ps (TNS -424 ps), hold +5.5 ps
     - 1.6 min

The whole run from synthesis took 76 minutes. Detailed routing cost 38 ps of setup against the global route on
the dispatch bus, whose select registers drive 1,536 outputs spread over the 150 um south edge:

::

   -36.7   6  u_dispatch.select[0]$_SDFF_PN0_/QN -> dsp_data[226]
    11.9   7  rd_hold[3] -> g_unit[0].u_unit.read_id[5]$_SDFF_PN0_/D

Utilization is 58.6% (cells 4,604.3 um2 and taps 26.1 um2 over 7,904 um2 of core), against the plan's 52%
with two points either side. The hold cells are the difference: the placement stood at 50.5% with the
previous RTL. 26 of 28,732 cells are SLVT (0.1%). ``runs/operand_collector-routed.png`` shows the routed
collector.

The layout was synthesized from the RTL of commit ab5765a. Commit 94b4499 later moved ``NUM_CU`` into the
module's body without changing a port or the logic, so make now sees the RTL as newer than the netlist.
