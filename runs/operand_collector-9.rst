Collector on the new outline (operand_collector-9)
==================================================

The collector was synthesized from the current RTL and placed on its new outline, 136.08 x 59.94 um with a
133.92 x 57.78 um core, with the pins of the banks' and collector's pin plan. ``flow/operand_collector/pins.tcl``
puts bank 0's and bank 1's read windows on the north edge and bank 2's and bank 3's on the south edge, from
x = 1.0 um, and the dispatch bus on the rest of the south edge (349 pins), the east edge (604 pins on M4 and 453
on M6) and the north-east corner (138 pins). Each lane pair's 192 dispatch bits leave together, bit by bit over
the three slots, and the lane pairs follow the edges from the south-east to the north-east in the order 0 to 7.
The issue interface, clock, reset and scan take 82 M4 pins on the west edge between y = 51.1 and 58.9 um.

Placement
---------

::

   cells 23667 (4024.9 um2), macros 0 (0.0 um2), taps 28.2 um2
   core 133.92 x 57.78 um, utilization 52.38%
   setup at slow: worst slack 39.2 ps, TNS 0.0 ps; hold at fast: worst slack 2.3 ps

``make check-operand_collector`` passed its 11 checks on this placement.

Global route
------------

With the platform's 25% adjustment on every layer, the global router did not remove its overflow in 30 extra
iterations:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              190109        145070           76.31%             3 /  0 / 157
   M3              280118        201224           71.84%             0 /  0 /  0
   M4              215503        154337           71.62%             3 /  0 / 168
   M5              206898         78750           38.06%             0 /  0 /  0
   M6              133334         90153           67.61%             2 /  0 / 57
   Total          1025962        669534           65.26%             8 /  0 / 382

All 299 congested cells were horizontal, and 284 of them lay between x = 80 and 100 um, at the east end of the
read windows. There the bank 3 read nets of lane pairs 0 and 1 turn towards their ports while the dispatch nets
of the lane pairs placed further west pass on their way to the east edge. About 1,540 wires cross the collector
from west to east, so the horizontal layers carry 389,000 gcell tracks of demand against 280,000 on the vertical
ones, and M5 stayed 38% used.

The run was stopped there. ``flow/operand_collector/fastroute.tcl`` now leaves 10% of M4 and M6 in reserve
instead of 25%, and the same placement then routed globally without overflow (operand_collector-10).
