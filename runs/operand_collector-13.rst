Collector placed and routed ECO (operand_collector-13)
======================================================

After the footprint ECO of operand_collector-12, the collector missed sign-off on one dispatch endpoint
(``dsp_data[497]``, -1.5 ps at SS) and on 5 (SS) to 12 (FF) pins over the 320 ps slew limit. Each of these
needs a new cell, so a second ECO stage (flow variant ``eco2``) places and routes new buffers on the database of
the first one. Its result is the fill stage of that variant, which the flow's final report and GDS steps finish.

What the ECO does
-----------------

The stage runs in four sessions, since extraction rewrites the wires of its own session:

#. ``eco_timing.tcl`` extracts the first ECO's layout as sign-off does and times the functional mode at SS and
   FF. It selects the loads over the slew limit less 5%, and on each path under the 8 ps setup margin the load
   at the end of its longest wire. The loads of each net fall into two groups, and the group of the selected
   loads goes to a new buffer at its median (halfway along a net with one load).
#. ``eco_route.tcl`` adds the buffers (``BUFx12f_ASAP7_75t_SL``), legalizes them with every other cell locked,
   routes the changed nets globally over a global route of the whole block, and gives those nets alone guides
   and new wires. It then fills the rows and connects the supplies.
#. ``eco_reroute.tcl`` routes again each net that the router's remaining violations name, with its wires
   removed.
#. ``eco_timing.tcl`` extracts the result and reports the figures after the ECO.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads moved to the new buffer
   * - ``g_bank[0].u_port.arrival[3]`` (``_00292_``)
     - ``SDFHx4_ASAP7_75t_L``
     - 12 of 23, east of x = 76 um
   * - ``net8137``, dispatch select
     - ``wire8154`` (``BUFx24_ASAP7_75t_SL``)
     - 23 of 45, the south-west group, ``_25364_`` on the path to ``dsp_data[497]`` among them
   * - ``net7409``, dispatch select
     - ``place7426`` (``BUFx10_ASAP7_75t_L``)
     - 18 of 35, the east group
   * - ``net7339``, dispatch select
     - ``place7356`` (``BUFx10_ASAP7_75t_L``)
     - 9 of 42, the north-east group
   * - ``net104``, read data bit 107 into bank port 0
     - ``input105`` (``BUFx2_ASAP7_75t_L``)
     - its one load, 82 um away, through a repeater halfway
   * - ``dsp_id[0]``
     - ``output3654`` (``BUFx2_ASAP7_75t_L``)
     - the port, through a repeater halfway

The last two nets were not in the pending list. ``net104`` reached 344 ps at its flop's D pin, and the port
``dsp_id[0]`` 338 ps, once the limit is applied to ports as well.

Routing only the changed nets
-----------------------------

The routed database keeps the guides of every net, and the detailed router routes each net that has guides
again, over its own wires. That gave the 1.2 million violations of the first attempt in operand_collector-12,
not the incremental global route itself, which in a fresh session guides only the nets whose pins changed. The
stage therefore clears the guides of every other net. The first detailed route of the 12 changed nets read
1,160 guides:

::

   eco: 6 buffers, 12 nets to route
   [INFO DRT-0157] Number of guides:     1160
   [INFO DRT-0199]   Number of violations = 481.
   [INFO DRT-0199]   Number of violations = 100.
   [INFO DRT-0199]   Number of violations = 89.
   [INFO DRT-0199]   Number of violations = 81.

Each iteration of the first two covers the whole die and took 9.5 minutes on four threads, later ones about a
minute. The 81 violations did not fall in the following iterations, so the route stops after four. Of them, 57
lie where no change reaches: the router reports the spacing of the clock nets' non-default rule against the
rails and their neighbours (``clknet_0_clk_regs`` against ``VDD`` at x = 9.9 um, for example). The routed layout
had those already and passed the sign-off's routing and DRC checks. The other 24 are shorts and spacing
between the new wires and nets that kept theirs, such as the ``dsp_id[0]`` repeater's input against
``net7839`` on M2.

The reroute stage takes the 22 signal nets of those 24 violations, removes their wires, and routes them again
with guides from a fresh global route. The clock nets keep their wires, so that the tree keeps its delays:

::

   eco: 22 nets to route again, 57 violations away from the changed nets
   [INFO DRT-0157] Number of guides:     729

The first reroute gave guides to the 6 changed nets alone (729 guides): the global router leaves a net that
still has wires without guides, and the changed nets kept theirs from the first route. The 16 other nets were
not routed, and the stage stopped on them:

::

   [INFO DRT-0199]   Number of violations = 301.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 59.
   eco: 16 nets without wires and 2 violations against routed nets

The stage now removes the wires before the global route, and the 22 nets read 1,854 guides. That reroute
began with 813 violations after its first pass and was stopped in its second, so this run has no routed
database, GDS, abstract or sign-off. The first reroute also ran 64
iterations by default and was stopped at the fifth, because the clock nets' spacing reports never clear. The
stage now runs three.

Figures
-------

The plan's figures come from the first ECO's layout, extracted as sign-off does (``eco_timing.tcl``):

::

   eco before: setup at slow -1.5 ps (10 endpoints under 8 ps), hold at fast 1.8 ps, 18 pins over 320 ps, utilization 53.947%

The 18 pins count the limit at both corners and on ports. The six buffers add 6 cells and about 0.1 points of
utilization. No figure after the ECO was measured.

Open
----

* The reroute stage with its wires removed first must run to the end. Its acceptance stops on any open net
  and on any violation against a net that the ECO routed, except against a clock net's non-default spacing.
* The router's reports of the clock nets' non-default spacing (57) are left to the sign-off's routing and DRC
  checks, which passed on the same wires in operand_collector-12. No run has shown them on this layout yet.
* After the stage: ``eco_check`` for the timing, the flow's final report and GDS, the abstract compared with
  the one that the top is routed on, and the full sign-off.
