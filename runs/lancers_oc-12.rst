Top trial lancers_oc-12: M7 pairs at 5.4 um for the top's own cells
===================================================================

The sign-off's drop analysis reads the 18 nm M1 and M2 rails at 1.268 and 0.832 ohm a square, about 28 ohm/um for
the two together, and the worst top cell of run lancers_oc-grid (2.12% on VDD, at the collector's east edge) lost
12.6 of its 14.8 mV on those rails, with the top's M7 pairs 10.8 um apart. This trial halves the pitch of those
pairs in ``flow/lancers_oc/pdn.tcl`` (``add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4
-offset 2.0``), doubling the stacks from the rails to M7, and builds the top as run lancers_oc-11 does (the bank's
final views, the collector's placed views), four threads on cores 5 to 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - lancers_oc-11 (10.8 um)
     - lancers_oc-12 (5.4 um)
   * - M3 and M5 capacity at global route
     - 1,232,276 and 946,880
     - 1,142,655 and 878,304
   * - registers at SS after the tree
     - 455.8 to 611.0 ps (mean 501.4)
     - 462.4 to 611.8 ps (mean 500.7)
   * - setup and hold after the tree's repair
     - +4.95 ps, +2.43 ps
     - +2.71 ps, +1.50 ps
   * - global route
     - 0 overflow; M2 31.1%, M3 25.6%, M4 33.3%, M5 37.5%
     - 0 overflow; M2 31.8%, M3 28.0%, M4 34.0%, M5 41.0%
   * - setup and hold after the global route's repair
     - +0.56 ps, +1.8 ps
     - +0.43 ps, +2.2 ps

The denser stacks cost 7% of M3 and M5 and left the global route without overflow and the timing where it was. The
detailed route was started twice and stopped both times, because with the other runs of the day the machine's 47 GB
would not hold a third top-sized detailed route (about 25 GB). So the drop on the routed top with this grid is not
known, and the grid change was not taken into the flow. The trial also keeps the signals on M8, which the
requirements do not allow (run lancers_oc-11), so the next floorplan has to be judged again in any case.
