Top global-route repair trials on the partitions' clock-tree views (lancers_oc-29)
===================================================================================

The partitions were built again from an empty build folder, and views were written from their clock-tree
databases (``4_cts.odb``, ``flow/lancers_oc/abstract.tcl``, one corner a session). The top was built on them in a
scratch build up to its clock tree, three threads on cores 12 to 14, ``TOP_VIEWS=placed``, with the flow of commit
bad4b44. Its clock tree read setup +1.85 ps and hold +8.51 ps after the tree's repair, as in trial lancers_oc-28:
the run repeats. Each repair below ran from that clock-tree database in a global-route session of its own, three
threads. These views are not the final ones; the trials judge the repair's steps, not the top's figures.

Every trial's global route itself ended without overflow, with setup -122.1 ps and hold -19.4 ps at SS and FF
and 96 slew violations on the global routes' parasitics, before repair.

Where the stop comes from
-------------------------

.. list-table::
   :header-rows: 1

   * - Repair
     - Result
   * - committed repair (``groute_post.tcl`` of commit bad4b44), with the stop caught and the layout described
     - GRT-0183 (heap underflow in the 3D maze) on ``net16413``, from ``wire16424`` (BUFx16f at x 194.67 um,
       y 97.74 um, south of the collector) to ``place12229/A`` (x 176.90, y 168.48, north of it): a net that
       crosses the collector, whose abstract blocks M1 to M6. At the stop, 22 of the repair's own buffers stood
       over macros: 20 over banks 0, 1 and 3, one over the collector and one (``load_slew16365``) over staging
       SRAM 1
   * - the same, with the 679 nets whose guides cross a macro kept from the repair (dont-touch)
     - GRT-0183 on ``net16373``; the one repair buffer over a macro at the stop was ``load_slew16365``, over
       staging SRAM 1
   * - the same, with the stop caught, the buffers legalized and every net routed globally again
     - the second global route stopped at once with GRT-0171 (invalid index): the router does not recover in
       the session that stopped

The repair on the global routes' parasitics places each buffer at a Steiner point of the wire and routes it
there, before any legalization, so a buffer may stand over a partition or an SRAM, where no cell can stand. Both
stops came with such buffers in place; whether the stopped nets' own pins stood over a macro was read for
``net16413`` only (its pins did not, but the net crosses the collector). No stop came in any trial below, where
the new buffers are legalized before the router sees them. The cause inside the router is not known.

Repair inside an incremental route
----------------------------------

Slew and capacitance repaired on a star estimate inside ``global_route -start_incremental`` and
``-end_incremental``, so that the detailed placer moves the new buffers to legal places before the router sees
them; then setup with 40 ps of margin and hold on the global routes:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result on the global routes, SS setup and FF hold
   * - star estimate with the platform's signal wire
     - found 9 slew violations and put 10 buffers; setup +40.5 ps after setup repair; after hold repair
       (305 endpoints) and its route, setup -196.8 ps, hold +10.4 ps, and dozens of slew violations at the new
       hold cells' outputs (``hold16512/Y`` 519 ps, an HB4xp67 beside the ``lr_data`` ports driving a 132 um net
       to its input buffer) and at the placement's repeaters
   * - star estimate scaled by 1.5 in resistance and 1.8 in capacitance, the ECO planner's factors to the
       extraction
     - 2,121 slew violations on that estimate, 1,241 buffers in 969 nets and 401 cells resized; on the global
       routes setup -135.1 ps, 7 slew violations; setup repair +40.2 ps; hold repair setup +2.8 ps, hold
       +10.3 ps
   * - the same, with each hold cell 20 um or more from its loads moved beside them (359 cells) before the route
     - setup +27.9 ps, hold -1.2 ps, 6 slew violations after the route; a second setup pass +40.3 ps before its
       route, where the trial script stopped on a variable that its procedure could not see

The same sequence was then run as a two-pass script (slew step, then setup, hold and the hold cells' move,
twice), with the hold cells' place taken from their loads' cell outlines:

.. code-block:: text

   groute repair: global routes: setup -122.1 ps, hold -19.4 ps, 96 slew and 0 capacitance violations
   groute repair: scaled star estimate: setup -906.0 ps, hold -76.9 ps, 2121 slew and 1 capacitance violations
   groute repair: slew repair routed: setup -135.1 ps, hold -19.0 ps, 7 slew and 0 capacitance violations
   groute repair: pass 1 repaired: setup 2.8 ps, hold 10.3 ps, 6 slew and 0 capacitance violations
   groute repair: 413 hold cells moved beside their loads
   groute repair: pass 1 routed: setup 29.6 ps, hold -1.2 ps, 31 slew and 0 capacitance violations
   groute repair: pass 2 repaired: setup 19.4 ps, hold 10.1 ps, 31 slew and 0 capacitance violations
   groute repair: 38 hold cells moved beside their loads
   groute repair: pass 2 routed: setup -29.1 ps, hold 10.1 ps, 31 slew and 0 capacitance violations

The session took 62 minutes at three threads, 29 of them in the repair. Of the 31 slew violations after the
first pass, 25 are at outputs of the clock-tree stage's hold cells (``hold14995`` to ``hold15182``, up to 439 ps),
of the kind that the move places (their nets were not read), and the worst is ``place12304/A``
(505 ps), a repeater of the placement's repair. The second pass, timed on the first pass's routes, lost 48 ps of
setup once its own changes were routed, so the committed repair (``flow/lancers_oc/groute_post.tcl``, commit
0776681) makes one pass. That one-pass script was not run as such; its steps are the first pass above, so its
stage would end at setup +29.6 ps, hold -1.2 ps and 31 slew violations on these views.
