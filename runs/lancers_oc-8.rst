Top run lancers_oc-8, write bus by column
=========================================

The flow's global route of ``lancers_oc-7`` ran its thirty extra iterations twice (about three hours) and ended
at 2,555 overflow, 2,162 of it on M6. Most overflowing cells held write-bus nets. Bank 1 is flipped in x from
bank 0, so a bit's two write pins on the north channel stood 114 to 235 um apart, and all 1,080 nets of the two
copies ran the length of the channels or over the banks on M6.

The writer now registers the bus once for each column of banks (commit 0b26f03): the west copy drives banks 0 and
2, the east copy banks 1 and 3. Bank 2 is flipped in y from bank 0 and bank 3 from bank 1, so a bit's two pins
share one x, and only the east copy's 512 data inputs cross the collector's columns. The placement script
``flow/lancers_oc/legalize.tcl`` then moves each register with its load multiplexer and the buffers and inverters
between it and the pins before legalization.

Trials
------

Each trial is a global route of the placed database with the top's layer adjustments and five extra iterations,
read by net and by place.

.. list-table::
   :header-rows: 1

   * - Placement of the write-bus cells
     - Overflow
     - Where it stood
   * - registers at their pins' x, alternate bits in the north and south channels; multiplexers left where the
       placer put them
     - 41,735
     - each east bit's feedback through a NOR gate in the west band crossed the collector three times
   * - the same with each register's multiplexer cone (up to three gates that feed only it)
     - 15,339 (13,812 after ten)
     - drops to the south pins over the collector on M7, and both corners of the collector's east edge
   * - east copy clamped 2 um east of the collector, in the channels
     - 15,792 (17,877 after ten)
     - a column of registers at the channels' east mouths
   * - east copy spread over the band east of the collector in the order of its pins, north and south halves
     - 8,206
     - only the corners of the collector's east edge, where the jogs to the pins over the collector, the staging
       data and the dispatch bus meet
   * - the same with M2 to M5 at 0.15 and M6 and M7 at 0.05
     - 8,537
     - the same corners; more capacity elsewhere does not help
   * - east copy spread only for pins beyond the collector, the rest at their pins' x in the channels
     - 18,261
     - drops over the collector on M7 again

The spread east copy was kept. Its moves stretch nets that the resizer had buffered, so the post-legalization
repair now buffers long nets before it repairs setup (``flow/lancers_oc/repair.tcl``): setup after placement
-85 ps instead of -257 ps.

Flow
----

``make place-lancers_oc cts-lancers_oc`` on cores 4 to 11 with 8 threads, then the flow's global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - place
     - 21,728 cells, setup -85.0 ps at SS (the east copy's load enable, 12 levels), TNS -3.1 ns, SLVT 8.5%
   * - clock tree
     - setup -57.2 ps, TNS -3.6 ns, hold -1.0 ps, 738 hold buffers
   * - global route, thirty extra iterations
     - 9,236 overflow after five and 8,165 after ten, while each iteration grew from one to five minutes; stopped
       after seventeen
   * - global route, five extra iterations, overflow kept
     - 13,371 (M6 7,641, M3 2,235, M2 2,062) after five iterations and five more with the clock root's
       non-default rule dropped

The final global route reads, in part:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              829230        316076           38.12%             6 /  2 / 2062
   M3              990027        317663           32.09%             1 /  4 / 2235
   M6             1327281        217809           16.41%            13 /  1 / 7641
   Total          7172294       1890986           26.37%            26 / 16 / 13371

Route stage
-----------

The flow's global-route stage cannot keep an overflow. With ``-allow_congestion`` on its first route, its
incremental route after the repair had not ended after 45 minutes, and with the repair skipped, the incremental
route around power recovery stopped on the overflow (``[ERROR GRT-0116] Global routing finished with
congestion``). A database written after a failed first route (``GENERATE_ARTIFACTS_ON_FAILURE``) holds no routes,
and the detailed route stopped on it (``Global routing failed``). The top now routes globally with its own stage
script (``flow/lancers_oc/global_route.tcl``), which keeps the routes and the clock tree's repair, and the
detailed route stops after a bounded number of passes.

Detailed route
--------------

The first detailed route on this global route (``make route-lancers_oc``, 11 threads on cores 0 to 10, twenty
passes allowed) gave these violation counts after each pass:

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations after each
     - Minutes a pass
   * - 1 to 4
     - 36,382, 11,730, 7,825, 4,272
     - 21 (with pin access), then 8 to 10
   * - 5 to 8
     - 3,781, 3,524, 3,295, 3,181
     - 7 to 8
   * - 9 to 11
     - 3,002, 2,869, 2,585
     - 6, 11 and 12

Of the 3,524 after the sixth pass, 2,246 stand at the collector's east corners, 530 between the staging SRAMs and
the monitor and 748 elsewhere, mostly shorts on M6 (586), M4, M3 and M2 and end-of-line keep-outs on M2 to M5. The
twelfth pass had run 15 minutes at 70%, almost all of it in the workers at those corners, when the route was
stopped. The top's detailed route now stops after its sixth pass (``DETAILED_ROUTE_END_ITERATION = 5``, the last
pass's index), since the five passes after it took only a quarter off the count in 45 minutes, and skips the flow's
antenna repair after the route, each round of which would route the whole top again. Run again so, the route ended
with 3,524 violations, as the first had after its sixth pass.

GDS and sign-off
----------------

After the six route passes, the flow's filler, final report and GDS steps (``make gds-lancers_oc``) wrote
``build/lancers_oc/final.gds`` with the four banks' and the collector's GDS merged. The project's final report on
the flow's own extraction reads:

::

   cells 23631 (3357.3 um2), macros 14 (82645.3 um2), taps 159.8 um2
   core 413.80 x 272.70 um, utilization 76.36%
   threshold voltages: LVT 9021, RVT 12709, SLVT 1901 (8.0%)
   setup at slow: worst slack -213.3 ps, TNS -19826.1 ps; hold at fast: worst slack -92.4 ps

``signoff run signoff/lancers_oc.toml -j 11 --record`` with the routed partitions' views (``-D bank_views=...``)
first gave SIGNOFF FAIL with 17 checks passed. Three of its failures were the project's own: the configuration
lacked the top's scan ``[[inserted]]`` entry and the ``[[allow]]`` entries for the bus inputs that the register
slave does not read (``structure``, ``equiv`` and ``rtl`` then failed), and the flow's GDS merge had drawn every
standard cell and via that the partitions share two or three times over, since KLayout adds the shapes of a cell
read again to the first copy. LVS and DRC therefore found both partitions "not drawn as in its library", and the
repeated shapes gave 8,002 M4.W.3 markers and most of the M4 spacing and bend markers.
``flow/lancers_oc/gds_single.py``, now part of the top's GDS rule, draws the shared cells as in the partitions'
GDS and gives the partitions their own copy of the one via that the top draws with a larger M4 enclosure
(``VIA_VIA45_1_2_58_58``). The bank's full sign-off was also run again on the current sources (SIGNOFF PASS),
since the top's ``levels`` check had found its run older than the last top RTL change.

The full run on the corrected GDS and configuration gave SIGNOFF OPEN, with 20 checks passed and every miss
listed in ``signoff/pending``. The misses by class:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - routing
     - 3,762 markers in 33 rules, 944 shorts
     - the kept overflow and the six-pass route
   * - lvs
     - 160 shorts, VSS open
     - the route's shorts; the VSS rail of the grid row
   * - drc
     - 36,401 markers in 23 rules, 35,870 of them V6.S.1-2-3
     - the grid's via stacks to M7 and M8 without a cut pitch for V6; the other 531 at the routing hot spots
   * - grid
     - 31 VSS pins and shapes cut off
     - the bottom rail of the west strip lies on the die's edge and gets no via
   * - ir
     - VDD 7.75% at the banks' current points, 2.15% at the top's own cells; VSS not judged
     - not yet traced; VSS waits for the grid
   * - slack
     - setup -213.3 ps, hold -90.4 ps at SS and -92.4 ps at FF
     - no repair on routed wires
   * - electrical
     - 914 pins over the slew limit at SS
     - the same
   * - clocks
     - port skew 143 ps at the load-return input registers, clock slew 80.5 ps at TT on 4 pins
     - not yet traced
   * - levels
     - the collector's own run is OPEN
     - the collector's dispatch setup and slew rows

Bench, coverage, mutants, gate-level simulation, equivalence, RTL match, structure, crossings, power, macros,
corners, parasitics, constraints and exceptions pass. The top draws 401.9 mW at the workload, 375.1 mW of it in its
macros (partitions, SRAMs and monitor).

Flat timing across both levels (``make own-flat-timing``, the partitions' sign-off parasitics) times every mode
at both corners. In func it finds the same worst paths as sign-off, and across the boundaries setup of -125.1 ps
from the collector's dispatch select to ``dsp_data[1152]`` at SS and hold of -16.0 ps into bank 2 at FF. The
monitor check finds no cell in its halo, a drop of 0.094% at its VDD pin, and 43 foreign nets on M3 to M5 over
its keep-out, which pass through the corridor left open on its west side for its own pin wires.

.. image:: lancers_oc-layout.png

The picture shows the routed top with the M7 to M9 mesh left out: the write bus and staging data on M6 (light
blue) fill the band between the bank rows and run over the banks to their write windows.

Cause and what remains
----------------------

Every trial that routed well elsewhere left its overflow at the north-east and south-east corners of the
collector. Bank 1's and bank 3's write windows (x 273.8 to 334.2 um) stand half over the collector, whose east edge
is at 302.9 um, so about 260 bits of each window must reach their pins along the channels' east ends. The dispatch
bus leaves the collector's north-east, east and south-east edges at the same corners, and the east copy's staging
data arrive there from the west. A clean route needs bank 1's and bank 3's write windows clear of the collector
(west of the read windows, or further east) or the dispatch pins off its east corners. Both change the signed-off
partitions, so the top is taken on with its overflow kept, to show the failures by class.
