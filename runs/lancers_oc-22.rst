Top lookahead: base detailed route on the rewritten views (lancers_oc-22)
=======================================================================

A lookahead outside the clean build: the top from commit 36dcf36's flow (pulled to ef53c0e before the route,
which changed no input of the base stages) on the rewritten partition views, with the first build's collector
layout, restarted from its saved global route (``5_1_grt.odb`` of run lancers_oc-20, whose first detailed route
the kernel had ended when memory ran out). ``make eco6-lancers_oc TOP_VIEWS=final``, cores 7 to 14, eight threads.

.. code-block:: text

   Number of violations = 23996, 8804, 8259, 3785, 2907, 2558, 2373, 2196, 1609, 1389, 1081, 864, 754, 699, 625
   (passes 0 to 14, 13 to 15 minutes a pass from pass 10 on)

The first build's base route on the same floorplan had 723 violations at pass 3 and 70 at pass 13, and reached 0
at pass 43. Here 996 of the 1,081 violations of pass 10 lie in one patch, x 32 to 48 um and y 168 to 176 um
(shorts and end-of-line keep-outs on M2 to M4): the strip between the tops of staging SRAMs 0 and 1 and the
south edge of bank 0, under the west end of its write window (the bank's write pins sit on M5 at its south edge,
one every 0.096 um). The router used about 1.7 of its eight threads there (23 min of CPU in a 13 min pass).

The strip is crowded from placement on. In the 20 x 12 um box at x 30 to 50 um, y 166 to 178 um:

.. code-block:: text

   stage           cells   in it                                                         driving
   placed            -     116 input* and 112 place* BUFx2                               177 wr_data pins of bank 0
   tree built       774    the same, and 95 hold* delay cells (HB4xp67)                  175 wr_data pins of bank 0
   global route    1,109   181 input*, 165 place* BUFx2, 256 hold* HB4xp67, 138 um2      223 wr_data pins of bank 0
   first build     1,112   45 input* cells, none driving a pin of bank 0 (final layout;  (666 without the fill)
                           the tree stage had 661 cells there)

The rewritten bank view asks 31 to 90 ps of hold at ``wr_data[0]`` at FF over the clock's edge, where the earlier
view kept from December 24 had -18.3 ps, and the new view carries the bank's clock insertion delay (251.4 ps at
SS) as a clock-tree arc, which the top's tree now balances (bank 0's flops at 575.2 ps against the registers' mean
of 552.8 ps). The tree stage's hold repair inserted 76 delay cells and the global route's 5 more, but the count in
the strip rose from 95 to 256 between those stages, so legalisation after the global route's setup repair (193
buffers inserted, 24 removed) also moved cells into it. Which of these fills the strip is not settled. The drivers of bank 0's write pins stand where the first build's
stood (half near bank 0's window, half near bank 2's, about 75 um away, in both layouts; 90th percentile 73.4 um
here and 75.7 um there), but there they were 400 inverters and 128 buffers, here 512 buffers of which 383 are
BUFx2, and no delay cell stood in the strip.

The kernel ended the route in pass 15, after 2 h 45 min, when memory ran out (19.6 GB peak, beside the
collector's clean build and a two-thread trial of its ECO route), so the route did not finish.

Open: the next step is at the cause. The strip is the channel that the floorplan keeps free above the staging
SRAMs for the write bus's registers (11.5 um, under the 12 um limit on channels); find why bank 0's write
drivers and delay cells crowd its west end rather than spread along the window, and judge a fix at global
route by the cell count there before any detailed route.
