Top lookahead: base detailed route on the rewritten views (lancers_oc-22)
=======================================================================

A lookahead outside the clean build: the top from commit 36dcf36's flow (pulled to ef53c0e before the route,
which changed no input of the base stages) on the rewritten partition views, with the first build's collector
layout, restarted from its saved global route (``5_1_grt.odb`` of run lancers_oc-20, whose first detailed route
the kernel had ended when memory ran out). ``make eco6-lancers_oc TOP_VIEWS=final``, cores 7 to 14, eight threads.

.. code-block:: text

   Number of violations = 23996, 8804, 8259, 3785, 2907, 2558, 2373, 2196, 1609, 1389, 1081, 864, 754, 699, 625
   (passes 0 to 14, 13 to 15 minutes a pass from pass 10 on, 19.0 GB peak)

The first build's base route on the same floorplan had 723 violations at pass 3 and 70 at pass 13, and reached 0
at pass 43. Here 996 of the 1,081 violations of pass 10 lie in one patch, x 32 to 48 um and y 168 to 176 um
(shorts and end-of-line keep-outs on M2 to M4): the strip between the tops of staging SRAMs 0 and 1 and the
south edge of bank 0, under the west end of its write window (the bank's write pins sit on M5 at its south edge,
one every 0.096 um). The router used about 1.7 of its eight threads there (23 min of CPU in a 13 min pass).

The global route's repair filled that strip. In the 20 x 12 um box at x 30 to 50 um, y 166 to 178 um the layout
had 661 cells after the tree in the first build and 774 here; after the global route's repair it has 1,109,
among them 256 ``hold*`` delay cells (HB4xp67) and 165 ``place*`` and 181 ``input*`` buffers, 138 um2 of logic
in 240 um2. The delay cells drive 223 ``wr_data`` pins of bank 0: the hold repair at global route (setup -46.1 ps
and hold -11.2 ps after it, run lancers_oc-20) pads the write bus into bank 0 where there is no room for it.

Open: the route did not finish in this session. The next step is at the cause: give the write bus's hold
margin to bank 0 where it does not need delay cells (the registers that drive the banks' write pins clocked
with the banks' own latency in view), or room for the cells that it does need, and judge it at global route by
the cell count in that strip before any detailed route.
