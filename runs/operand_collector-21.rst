Collector from a clean build: the third round routed in fresh sessions (operand_collector-21)
=========================================================================================

Run operand_collector-20 left the clean build's third round (variant ``eco3``) stalled at 1,830 violations. Its
retries had run inside the session whose detailed route had stopped at a pin without an access point
(DRT-1231): the fresh route of every net started from the stopped attempt's count (1,829 violations at its first
10%) and ended with shorts between signal nets on the same tracks, so the router had kept that attempt's state.

The ECO route now ends its session at such a stop and lists the pin's net and the last pass's violating nets; the
make rule starts the next attempt in a new session (commits 8dceef9 and 4be9ef3). The second attempt takes the
listed nets' wires away first, and the third every signal and clock net's, keeping their guides. The clean build
went on from its first ECO (``make signoff-operand_collector``, cores 0 to 5, six threads):

.. code-block:: text

   eco route: attempt 1
   [ERROR DRT-1231] Pin g_unit\[1\].u_unit.g_slot\[0\].u_slot.value\[48\]$_DFF_P_/SE does not have access point
   eco route: attempt 2
   eco: attempt 2, 1 nets that the first attempt named lose their wires
   [ERROR DRT-1231] Pin g_bank\[1\].u_port.operand\[253\]$_DFF_P_/SE does not have access point
   eco route: attempt 3
   eco: attempt 3, 33400 signal and clock nets lose their wires
   Number of violations = 29460, 8116, 6941, 773, 247, 121, 88, 56, 25, 25, 15, 15, 0     (1 h 54 min)
   eco: 0 violations after detailed routing

The fresh sessions stopped at the same two scan-enable pins as the retries in one session had, so naming nets does
not serve on this layout; the fresh route of every net converges as the flow's own route of the base layout does
(29,131 to 0). Neither pin's flop is changed by the plan; the nearest changes are resized cells about 10 um away (``place9018``
from ``value[48]`` at x 46.7, y 27.8 um; ``input1608`` from ``operand[253]`` at x 103.5, y 54.0 um), and both
pins have their preferred access points in the input database. Why the router finds none after it rips up a net read with its wires is not known.

The check session on the routed round:

.. code-block:: text

   eco after: setup at slow -20.3 ps (14 endpoints under 8 ps), hold at fast 2.2 ps, 48 pins over 320 ps,
              utilization 53.590%
   -20.3  g_bank[1].u_port.arrival[2] -> u_dispatch.g_pair[5].pair_inverted[141]   (three buffers of a 17-load tree)

The fourth round's plan (``eco_timing_round2.tcl``) reads the routed round and plans 28 changes, which it
estimates at setup +13.3 ps, hold +4.0 ps and 3 pins over the slew limit. Its route went the same way:

.. code-block:: text

   [ERROR DRT-1231] Pin g_unit\[1\].u_unit.g_slot\[0\].u_slot.value\[48\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_unit\[1\].u_unit.g_slot\[0\].u_slot.value\[464\]$_DFF_P_/SE does not have access point
   eco: attempt 3, 33424 signal and clock nets lose their wires
   Number of violations = 29103, 8251, 7224, 863, 211, 128, 46, 37, 37, 4, 4, 0             (1 h 34 min)
   eco after: setup at slow -30.7 ps (26 endpoints under 10 ps), hold at fast 2.9 ps, 14 pins over 320 ps,
              utilization 53.612%
   -30.7  g_bank[0].u_port.arrival[3] -> u_dispatch.g_pair[3].pair_inverted[31]

The full re-route of every net moves every wire, so a round's plan, made on the wires before it, no longer holds
after it: the fourth round's planned +13.3 ps came out at -30.7 ps, worse than the round before. The fallback
therefore closes the route but not the timing, and a clean collector cannot close by rounds whose routes all
fall back. The make was stopped there; the fifth round and the collector's sign-off are open.

Three trials on the third round's case (fresh sessions, six threads) looked for the stop's cause. The failing pin,
``SE`` of an ``SDFHx1``, has shapes on M1, V1 and M2, and the input layout reaches it with an M2 wire; its
preferred access point is in the database. ``detailed_route -no_pin_access`` aborts in
``GuideProcessor::coverPins``; an explicit ``pin_access`` before the route, and ``-min_access_points 6``, both
stop at the same pin at the same point of the first pass (30% of it, 554 to 556 violations). A fourth trial, on
the fourth round's case, took away the wires of every net on a scan-enable pin (254 nets) with the plan's 60:
its first pass ended without a stop (6,999 violations) and the route went on. The second attempt of an ECO route
now does the same for the stopped pin's name (every net on such a pin of a sequential cell); whether that route
converges and keeps the plan's timing is not known yet.
