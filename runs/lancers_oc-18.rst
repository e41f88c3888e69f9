Top run lancers_oc-18: ECO rounds four to six, with routes of their own, and sign-off
=====================================================================================

Run lancers_oc-18 starts from the routed result of run lancers_oc-17 (variant ``eco3``) and takes four more ECO
rounds on the routed database: ``eco4`` (``make eco4-lancers_oc``) to ``eco7``, each a plan, a replay with a
whole-layout detailed route, a check session and the GDS. The seventh round's result is the top's final variant.
It is signed off on the bank's views of run rf_bank-16 and the collector's of run operand_collector-18.

What run lancers_oc-17 left, and why
------------------------------------

Its sign-off read setup at SS -67.2 ps (9 endpoints), 38 pins over the slew limit at SS, clock slew 61.8 ps at TT
and a drop of 1.69% (VDD) and 1.52% (VSS). Reading the routed database (``odb`` wire shapes per net) showed one
cause under the first two: every net that an ECO round touched had been routed again by the incremental global
route, which gives a net across a crowded channel whatever capacity is left there.

.. code-block:: text

   net                           pins apart   routed wire   of which
   net9802 (to bank 1, repeater)     130 um       417 um    264 um on M7, up over bank 1 and back
   net16139 (to eco2_far_buffer_1)    90 um       485 um    255 um on M7, 58 um on M2
   eco_far_buffer_4_net               90 um       388 um
   eco2_slew_repeater_28_4_net        59 um       347 um

143 nets with pins more than 30 um apart had more than 1.6 times that length of wire. Two further causes: the
second round's far-load buffers had been planned halfway along their nets, some over the collector, and were
legalized into the channels up to 32 um away (``eco2_far_buffer_1``: planned at (277.2, 136.4), placed at (277.2,
168.6) um); and hold buffers of earlier repairs sat on the failing setup paths (``hold14476``, an HB4xp67 of
107 ps at SS on ``inject_bit1[1]``; the flow's BUFx2 ``hold16441``, 84 ps, on the core reset).

Trials of guides of the ECO's own
---------------------------------

``flow/common/eco_guides.tcl`` replaces a named net's global-route guides, after the incremental global route, by
guides along one Manhattan way: a vertical leg on the driver's column, a horizontal leg on a lane (the driver's
row unless it crosses the collector, whose abstract blocks M1 to M6, else the load's row) and a vertical leg on
each load's column, with via stacks at the pins and corners. Two trials routed the 86 worst nets of the list above
(at most three loads, more than twice their pins' distance) on the layout of run lancers_oc-17, with no other
change:

.. code-block:: text

   trial   layers          width      detailed route (violations per pass)     result
   1       M6, M7          3 cells    3899 522 347 87 53 ...                    pass 4 ran over 20 min on one
                                                                                thread; stopped
   2       M4 and M6, M5   7 cells    3528 471 338 144 83 0 (47.8 min,          0 violations
           and M7                     7 threads)

The check session of trial 2 read setup at SS -37.1 ps (the test-injection nets met; ``write_age[2]`` behind
``hold14968`` and the reset remained), hold -12.6 ps at one input port's register, and the nets routed at 92 to
143 um where they had taken 300 to 485 um (net9802 142.5 um, net16139 92.2 um). Trial 2's settings became the
rounds' own.

Fourth round (variant eco4)
---------------------------

The plan (``flow/lancers_oc/eco_round4.tcl``) takes hold buffers off failing setup paths where hold keeps its
margin over both corners (``hold14476``, ``hold14474``, ``hold14968`` and ``hold14384``: setup shortfall -401.8 to
-86.4 ps), names the long nets of failing paths and of pins over the slew limit for guides and times them on the
guides' wire (M6 and M7 resistance and capacitance of the platform, scaled by 1.2), sizes cells for setup and
slew, gives the head-entry clock leaf a BUFx10 (75.8 to 62.0 ps at SS), and repairs hold with chains of HB1xp67
and HB2xp67. Three trials of the plan shaped it:

- Far-load buffers placed on free places only ended beside their loads, at the end of the same wire, and gained
  nothing; the round splits no far loads.
- HB4xp67 and HB3xp67 drove a bank's write-data pin (16.7 fF) and a collector's read-data pin (23.2 fF) at 364 and
  499 ps at SS; the round uses the two smaller delay cells.
- Guiding the write data into the west banks' pins, and the register outputs ahead of them, took hold at those
  pins below zero (-22.7 ps): their detoured wires had been giving the hold that the banks' 98 ps of hold time at
  FF needs. A net off the failing paths is guided only where hold through its driver has 60 ps at both corners
  and at every macro input that it reaches within two stages. A margin of 25 ps at the collector's pins, for
  flat timing (row 62 of the design review), needed delay cells on 36 of its 23.2 fF pins and was dropped.

Plan: 100 changes (4 removals, 16 resizes, 11 insertions, 69 guided nets); model setup +11.8 ps, hold +5.1 ps. The
route session (14 threads, cores 0 to 13) kept the old guides of 45 of the 54 nets whose pins changed, gave 69 nets
guides of their own, and routed:

.. code-block:: text

   Number of violations = 3518, 233, 116, 30, 1, 1, 0        (18.6 min)

The check session read setup at SS -24.4 ps (the core reset into banks 3 and 1 behind ``hold16441``, and the
write bus's feedback ``wr_data[644]``), hold +4.9 ps. A quick sign-off of the timing, clock, slew and drop checks
(``--only``) on this layout: setup at SS -24.4 ps (3 endpoints); hold met; **clock slew 53.1 ps at TT and port skew
40.7 ps: the clock check passes**; 5 slew pins at SS (the HB2 chains' outputs at two bank pins, 404 and 386 ps, and
``eco_far_buffer_8/A``); drop 1.68% and 1.52%.

Fifth round (variant eco5)
--------------------------

The plan (``flow/lancers_oc/eco_round5.tcl``) on the fourth round's routed and extracted layout removes the
flow's ``hold16441`` (setup shortfall -83.5 to -17.7 ps), resizes eleven cells, repeats the reset's 163 um wire to
``eco_far_buffer_8`` with two BUFx4f on its straight way, adds three HB1xp67 for hold, and puts a BUFx4f after each
delay cell that drives its pin over the slew limit (three): 20 changes, model setup +12.4 ps, hold +5.0 ps. Route
(14 threads): 685, 45, 28, 2, 2, 0 (24.1 min). Check session: setup at SS +12.0 ps, hold +5.1 ps.

A quick sign-off (``--only slack,clocks,electrical,ir``) on this layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - lancers_oc-17
     - lancers_oc-18, fifth round
   * - Setup at SS, TT, FF (func)
     - -67.2, +39.3, +49.0 ps
     - +12.0, +37.7, +47.6 ps
   * - Hold at SS, TT, FF (func, shift, capture)
     - +7.7, +4.5, +2.7 ps
     - +5.1, +4.4, +5.1 ps
   * - Clock slew at TT (limit 60 ps)
     - 61.8 ps, 4 pins over
     - 53.1 ps
   * - Port skew at SS (limit 45.45 ps)
     - 40.8 ps
     - 40.7 ps, 0 of 661 registers over
   * - Pins over the slew limit at SS, TT, FF
     - 38, 13, 12
     - none
   * - Drop VDD, VSS (limit 1.5%)
     - 1.69%, 1.52%
     - 1.68%, 1.52%

The slack, clock and slew checks pass; their pending rows came out.

Sign-off of the fifth round's layout
------------------------------------

This was the landing point before the drop was closed (commit a9f9de5).

``signoff run signoff/lancers_oc.toml -j 5 --record`` on the merged GDS of variant ``eco5``:

.. code-block:: text

   SIGNOFF OPEN lancers_oc (not signed off): 28 passed; open: ir

The slack, clocks and electrical checks pass with their pending rows gone; DRC passes (258 rules, none beyond a
stock block's), LVS, routing (0 violations, 0 opens, 0 shorts of 32,039 nets), equivalence, crossings, gate-level
simulation, bench, coverage, mutants, power (415.3 mW at the workload) and the levels pass. 27,027 cells,
utilization 78.95%, SLVT 11.5% (``make own-slvt``: 3,117 of 27,004 cells). The drop stays open: 1.68% on VDD at
``rebuffer16182`` and 1.52% on VSS at ``output2070``.

Own checks on this layout: ``make own-monitor`` PASS (0.094% and 0.015% at the monitor's pins), ``own-scan-out``
PASS, ``own-channels`` PASS, ``own-slvt`` PASS; ``own-utilization`` FAILS on the collector's 54.07% (run
operand_collector-18, unchanged). ``make own-flat-timing``:

.. code-block:: text

   func slow:    setup WNS -76.4 ps, u_writer.wr_data[772] into bank 1's u_input.beat_data[260]; hold +5.7 ps
   func fast:    setup +47.6 ps; hold WNS -7.0 ps, bank 1's rd_data[469] into the collector
   shift, capture slow: setup +235.4 ps, hold +8.3 ps     PASS
   shift, capture fast: setup +555.7 ps, hold +4.3 ps     PASS

The test-injection nets no longer lead the flat setup list (-141.3 ps after the third round). The write bus into
bank 1 reads +12.0 ps at the bank's pin on its timing view and -76.4 ps at the bank's input register flat, so the
view is 88 ps optimistic there; the collector's view is 21 ps optimistic for hold at its read-data pins (design
review row 62). The check fails.

Sixth round (variant eco6): cells off the drop's spots
------------------------------------------------------

``flow/lancers_oc/eco_round6.tcl`` is a hand-written plan from the quick pass's drop maps: it moves the four
repeaters at the end of the row west of the collector to where that row read 0.3% to 0.45%, and twelve dispatch
output buffers from halfway between rail stacks in the channels to within 1.5 um of a stack, and guides the moved
cells' long nets. As an estimate before the route, the drop script that the quick pass had generated was run
again outside sign-off on a scratch copy of the fourth round's layout with the cells moved (not legalized): 1.48%
on VDD and 1.47% on VSS. Only sign-off's own run below judges the result. The first replay guided only the
repeaters' nets: three moved output buffers' nets to their ports on the south edge were routed at 70 to 76 fF
and setup at SS fell to -145.1 ps at ``dsp_data[787]``. ``eco_guides.tcl`` now takes an output port as a load, and the second replay, with the port
nets guided too, routed 746, 86, 47, 3, 2, 2, 0 (24.2 min, 10 threads) and its check session read setup at SS
+12.6 ps and hold +5.2 ps. A quick sign-off pass (``--only slack,clocks,electrical,ir``) read the drop at 1.46% on
VDD (``output1918``) and 1.47% on VSS (``u_writer.wr_data[140]``), slack and clocks passing, and four dispatch
output buffers over the slew limit at SS: ``output2053`` 339.4 ps, ``output2060`` 326.6 ps, ``output1087`` (moved)
325.6 ps and ``output1094`` 321.0 ps.

Seventh round (variant eco7, final)
-----------------------------------

``flow/lancers_oc/eco_round7.tcl`` gives those four buffers the SLVT twin of their BUFx2, of the same footprint, so
that no cell moves and the eight nets keep their guides. Route (14 threads): 73, 18, 18, 2, 0. Check session: setup
at SS +12.3 ps, hold +5.1 ps.


Sign-off of the final layout
----------------------------

``signoff run signoff/lancers_oc.toml -j 15 --record`` on the merged GDS of variant ``eco7``, with the drop's
pending row taken out first (a run started with it read the drop passing and failed on the row that nothing failed
under):

.. code-block:: text

   SIGNOFF PASS lancers_oc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lancers_oc-17
     - lancers_oc-18, final (eco7)
   * - Setup at SS, TT, FF (func)
     - -67.2, +39.3, +49.0 ps
     - +12.3, +38.0, +47.8 ps
   * - Setup at SS, TT, FF (shift and capture)
     - +235.6, met, +555.8 ps
     - +235.4, +442.9, +555.7 ps
   * - Hold at SS, TT, FF (every mode)
     - +7.7, +4.5, +2.7 ps
     - +5.1, +4.4, +5.2 ps
   * - Clock slew at TT (limit 60 ps)
     - 61.8 ps, 4 pins over
     - 53.1 ps
   * - Port skew at SS (limit 45.45 ps)
     - 40.8 ps
     - 40.7 ps, 0 of 661 registers over
   * - Pins over the slew limit
     - 38 at SS, 13 at TT, 12 at FF
     - none
   * - Drop VDD, VSS (limit 1.5%)
     - 1.69%, 1.52%
     - 1.46% at ``output1918``, 1.47% at ``u_writer.wr_data[140]``
   * - DRC, LVS, routing
     - pass
     - none beyond a stock block's (258 rules); LVS passes; 0 violations, 0 opens and 0 shorts of 32,039 nets
   * - Cells, power
     - 27,013, 415.4 mW
     - 27,027 (the sixth and seventh rounds add none), 415.3 mW; SLVT 11.6% (``make own-slvt``)

Own checks on the final layout: ``make own-flat-timing`` fails in func only (setup -76.1 ps at SS from
``u_writer.wr_data[772]`` into bank 1's ``u_input.beat_data[260]``; hold -7.0 ps at FF from bank 1's
``rd_data[469]`` into the collector; shift and capture pass at both corners); ``own-utilization`` fails on the
collector's 54.07% (run operand_collector-18).
