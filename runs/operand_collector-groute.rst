Collector global route and the lane-pair columns
================================================

The collector was placed with the plan's edges and each bus kept whole: bank 0's read bus in the west half of
the north edge, bank 1's in the east half, and the dispatch bus in slot order along the south edge. A global
route on M2 to M6 (``make groute-operand_collector``) ended with overflow on every horizontal layer:

::

   [INFO GRT-0096] Final congestion report:
   M2              196564        157669           80.21%             3 /  0 / 244
   M3              284761        213006           74.80%             0 /  0 / 0
   M4              221078        174191           78.79%             4 /  0 / 350
   M5              210166         91919           43.74%             0 /  0 / 0
   M6              137152        108844           79.36%             2 /  0 / 110
   Total          1049721        745629           71.03%             9 /  0 / 704
   [INFO GRT-0018] Total wirelength: 514615 um
   setup at slow on global routes: worst slack -162.0 ps, TNS -29661.3 ps

The congestion covered the whole block, worst in its middle, and only on the horizontal layers. Each slot bit
selects among the four banks' bits of its lane, so with whole buses the four sources of one slot bit lay up to
the full width apart: bank 0's bit in the west half, bank 1's in the east half and the dispatch pin in its
slot's third. Every slot bit pulled wires across the block, and the 53 um height gives few horizontal tracks.

The north and south pins now form eight columns, one for each lane pair. Column k holds lane pair k of slots
0, 1 and 2 on the south edge, and lane pair k of banks 0 and 1 above it on the north edge. Within each group
the bits keep their order. The crossbar of one lane pair then sits in its own column, and only banks 2 and 3,
which enter from the side edges, still cross the block.

.. list-table::
   :header-rows: 1

   * - Run
     - North and south pins
     - Overflow
     - Wirelength
     - Setup WNS on global routes
     - TNS
     - Utilization after placement
   * - operand_collector-2
     - whole buses
     - 704
     - 514,615 um
     - -162 ps
     - -29.7 ns
     - 51.4%
   * - operand_collector-3
     - lane-pair columns
     - 0
     - 338,944 um
     - +14 ps
     - 0
     - 50.5%

Fewer repair buffers were needed, so utilization after placement fell to 50.5%, within 2 points of the 52%
target. With the clock gates timed correctly (``runs/partitions-clock-gates.rst``), operand_collector-5 read
-4 ps on the global routes before repair and +2 ps after it, on ``scan_en`` into a slot's clock gate, which
the functional mode holds at 0. ``runs/operand_collector-congestion.png`` is the router's map of
operand_collector-5 after repair.

At the top, each of banks 0 and 1 now meets the collector in eight groups of 64 bits spread over its north
edge, interleaved with the other bank's. A bank 1 placed MY reverses its own pin order, so its groups must cross
on the way down; placed R0 it would meet the columns in order. The top's south pins must follow the columns'
order for the dispatch bus to run straight. Detailed routing was not run.
