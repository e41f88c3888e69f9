Collector from a clean build: ECO routes by pin kind, and the plan's wire estimate (operand_collector-22)
=======================================================================================================

Run operand_collector-21 left the clean build's collector at its fourth round: every ECO route had stopped at a
pin without an access point (DRT-1231) and only the full re-route of every net had finished, which moved every
wire and lost the round's timing. The ECO route (``flow/common/eco_detail_route.tcl``, commit ef53c0e, shared by
the collector's and the top's rounds) now runs up to five sessions. Each stop adds the pin's name, its net and
the last pass's violating nets to ``eco_no_access.txt``; attempts 2 to 4 take away the wires of every listed net
and of every net on a sequential cell's pin of any listed name; the fifth routes every net afresh. The clean
build went on from the third round (``make signoff-operand_collector``, cores 0 to 5, six threads, commit
ef53c0e).

Third round (``eco3``), routed
------------------------------

.. code-block:: text

   eco route: attempt 1
   [ERROR DRT-1231] Pin g_unit\[1\].u_unit.g_slot\[0\].u_slot.value\[48\]$_DFF_P_/SE does not have access point
   eco route: attempt 2
   eco: attempt 2, 253 nets lose their wires: 1 that earlier attempts named and those on a sequential cell's pin named SE
   Number of violations = 7416, 1029, then
   [ERROR DRT-1231] Pin u_dispatch.g_pair\[0\].pair_inverted\[63\]$_DFF_P_/D does not have access point
   eco route: attempt 3
   eco: attempt 3, 7509 nets lose their wires: 359 that earlier attempts named and those on a sequential cell's pin named D, SE
   Number of violations = 19994, 2000, 1337, 212, 51, 36, 27, 27, 0         (detailed route 1 h 17 min)
   eco after: setup at slow -38.9 ps (59 endpoints under 8 ps), hold at fast 3.6 ps, 32 pins over 320 ps,
              utilization 53.590%
   -38.9  g_bank[1].u_port.arrival[2] -> u_dispatch.g_pair[5].pair_inverted[141]
          (place8956 205.6 ps and place8955 173.3 ps, two buffers of the arrival's tree)

The round's plan had estimated +10.8 ps; the full re-route of run operand_collector-21 had given -20.3 ps on the
same plan.

Fourth round (``eco4``), first plan
-----------------------------------

.. code-block:: text

   eco planned: setup at slow 12.9 ps, hold at fast 4.0 ps, 3 pins over 320 ps            (19 changes)
   eco route: attempt 1
   [ERROR DRT-1231] Pin g_unit\[0\].u_unit.g_slot\[0\].u_slot.value\[145\]$_DFF_P_/SE does not have access point
   eco route: attempt 2   (the scan-enable nets, 254)
   Number of violations = 6525, 831, 445, 43, 12, 9, 9, 0                   (detailed route 44 min)
   eco after: setup at slow -52.3 ps (37 endpoints under 10 ps), hold at fast 4.0 ps, 6 pins over 320 ps,
              utilization 53.602%
   eco area: the plan loses timing (-52.3 ps before, -56.8 ps after)      (fifth round refused, make stopped)

The worst path after the route runs through one of the plan's far-load buffers:

.. code-block:: text

                                     planned          routed
   place8654/Y (BUFx2)        cap 26.8 fF slew 152.4   cap 33.9 fF slew 191.4   delay  63.7 ->  42.3 ps
   eco_far_buffer_15/Y (BUFx4f)                                                  delay  73.5 -> 166.4 ps
   g_unit[0].u_unit.head_use[0] -> u_dispatch.g_pair[0].pair_inverted[3]:        slack +39.2 -> -52.3 ps

The plan split ``net8634`` (driven by ``place8653`` at x 105.3 um) and took the buffer's input from the net
before it, ``net8635``, whose driver ``place8654`` stands at x 173.8 um, so that the buffer at x 62.6 um added
about 110 um of new wire to a BUFx2. The plan had calibrated that net on its old extracted wire, which ran on
the upper layers at about 20 ohms a micron (Elmore 37 ps to the buffer). The routed wire was slower by far.
The plan's wire estimate now gives a net whose tree grows past its length when it was calibrated, and every new
net, at least the default 48 ohms a micron (commit 293fcb6). Planned again on the same layout, the round chose a
buffer at the path's last stage instead (``eco_far_buffer_15`` on ``_00697_``, for
``pair_inverted[3]/D``) and estimated setup at +12.5 ps, hold +4.0 ps, 3 slew pins (commit 293fcb6):

.. code-block:: text

   eco route: attempt 1
   [ERROR DRT-1231] Pin g_unit\[0\].u_unit.g_slot\[0\].u_slot.value\[145\]$_DFF_P_/SE does not have access point
   eco route: attempt 2   (the scan-enable nets)
   Number of violations = 6288, 770, 444, 22, 5, 5, 9, 0                    (detailed route 36 min)
   eco after: setup at slow -7.1 ps (7 endpoints under 10 ps), hold at fast 4.0 ps, 3 pins over 320 ps,
              utilization 53.602%
   -7.1  g_bank[1].u_port.arrival[2] -> u_dispatch.g_pair[3].pair_inverted[168]

The routed round came within 19.6 ps of its plan, against 65.2 ps before the change. The area round (``eco5``)
then planned 42 buffers one size down (setup -6.4 ps, utilization 53.575%) and started its route; the
collector's chain ends there, so its sign-off would read about -7 ps of setup: a further timing round on the
routed fourth round is the next step. The fifth round's route had not finished when this record was written.

The access-point stops
----------------------

Every stop so far was at an input of an ``SDFHx1`` flop that no plan changed: at ``SE`` in every first attempt
and in both second attempts of run operand_collector-21, at ``D`` in the third round's second attempt here, and
at ``SI`` in run operand_collector-21's trial without the scan-enable nets. Those are the
three pins of that cell with shapes on M2 as well as M1 (its ``QN`` and ``CLK`` have none; elsewhere only
``SE`` of the larger scan flops, ``A`` of ``NAND3x2`` and ``CLK`` of ``ICGx1``). Two trials on the stops:

- Distance (a session that applied the plan and stopped before the route): the stopped pins stand 1.6 um
  (``value[145]/SE``, fourth round) and 1.8 um (``value[48]/SE``, third round) from a guide of a net that the
  plan re-routes, and 6.4 and 9.8 um from the nearest changed cell. The router stops where it rips up such a
  neighbour's wires next to new wire, not at random.
- Clearing every stored access point of the input database (``clearPrefAccessPoints`` on 122,778 pins and
  ``clearPinAccess`` for indices 0 to 3 on every master) before the route: the same stop at the same pin, at
  the same point of the first pass (329 violations at 30%), two threads. The stored access points are not the
  cause. Pin access itself reports no pin without an access point (``#stdCellPinNoAp = 0``).

The cause inside the router is not known. The ladder made both rounds route: with the scan-enable nets taken
away the fourth round closed on its second attempt, and the third round needed the ``D`` nets as well (7,509
nets, 22% of the layout's nets). That keeps the clock tree's and the other nets' wires, but a plan made on the
old wires of the ``D`` nets no longer holds for them, which is part of the third round's miss (+10.8 ps planned,
-38.9 ps routed).
