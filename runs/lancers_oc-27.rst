Top with its cells kept off the rails' via stacks (lancers_oc-27)
====================================================================

The detailed routes of runs lancers_oc-25 and -26 spent their last passes on M3 shorts between signals and the
pads of the via stacks that join each 0.544 um M7 strap of the top's grid to the rails (pdn.tcl), in the band
west of the monitor where the top's logic stands densest. Each stack column has pads on M3 to M6 at every rail of
its net, 0.54 um apart, so no M3 wire runs along it, and a pin under it or beside it reaches M3 only on the far
side. This run puts a hard placement blockage over each strap outside the macros, 0.162 um (three sites) wider
on each side (``STACK_KEEPOUT_MARGIN``, flow/lancers_oc/stack_keepout.tcl): 502 blockages, 3,816 um2 of rows. A
blockage leaves out the rows where it would meet a fixed end cap or tap, since the placement check counts a cell
under a blockage as out of its row. The placement, clock tree and both routing stages then check that no cell
stands on one (``stack_keepout_check``).

The check was seen to fail: on the placed database of lancers_oc-26 with the blockages added, it named 5,838 cells
on them and stopped (FLW-0922); after a detailed placement of the same database it passed, and the legalizer's own
placement check passed too.

Built from the floorplan on the final views of rf_bank-19 and operand_collector-23, fourteen threads
(``TOP_THREADS``, now the flow's pinned count), on the RTL of commit d255abc.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - the two 20 um boxes at x 20 to 60 um, y 95 to 120 um hold 1,740 and 1,905 cells (49.4% and 50.0% of the
       box, against 2,003 and 1,875 at 55.0% and 53.8% in lancers_oc-26's placed database); the box at x 100 to
       120 um in the same band holds 609 cells where it held 20; setup -106.3 ps after the placement's repair
       (-101.2 ps in lancers_oc-26)
   * - clock tree, after its repair
     - setup -9.4 ps, hold +8.0 ps at the flow's estimate
   * - global route
     - 0 overflow, 1,114,574 um (1,072,205 um in lancers_oc-26), 31,832 nets; M3 at 29.9% of its tracks
   * - global route's repair
     - setup -24.4 ps before and +0.2 ps after at SS; hold -17.4 ps before and +8.2 ps after against its 10 ps margin
   * - stage times
     - floorplan 2 min, placement 6 min, clock tree 3 min, global route 34 min (five to fourteen cores)

Base detailed route
-------------------

Started from this global route at once, fourteen threads.
