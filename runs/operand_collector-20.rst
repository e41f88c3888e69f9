Collector from a clean build, in progress (operand_collector-20)
================================================================

The clean build of run rf_bank-17 builds the collector too (``make signoff-operand_collector`` on cores 6 to 11,
six threads). Its layout is not the first build's: that one was placed and routed under earlier flow constraints
(the reset's input delay 400 ps and the dispatch outputs' output delay 729 ps, against 300 and 629 ps committed),
so this is a new closure of the same RTL and floorplan by the committed scripts.

.. code-block:: text

   Elapsed time: 1:10:00                                                     (base detailed route)
   eco before: setup at slow -48.6 ps, hold at fast -5.0 ps, 115 pins over the slew limit, utilization 53.551%
   eco after: setup at slow 9.1 ps, hold at fast -5.0 ps, 104 pins over the slew limit, utilization 53.551%
   eco: 71 cells changed

The third round's route (variant eco3, 179 nets without their wires) then stopped at a pin without an access
point (DRT-1231) in each of four attempts, on scan-enable and data pins of untouched flops
(``g_unit[1].u_unit.g_slot[0].u_slot.value[48]/SE``, ``g_bank[1].u_port.operand[253]/SE``,
``u_dispatch.g_pair[0].pair_inverted[63]/D``, ``g_bank[0].u_port.operand[308]/SE``), each attempt after longer
passes (the fourth after 20 minutes, with 1,114 nets without their wires), where the first build had needed one
attempt and a rerun by hand. The route now falls back to a fresh detailed route of every net along its guides
after a second stop (commit 21e2114). Run again that way, it stopped twice at the same first two pins and then
routed all 33,400 signal and clock nets afresh, but stalled:

.. code-block:: text

   eco: attempt 2 stopped at g_bank\[1\].u_port.operand\[253\]$_DFF_P_/SE, 33400 nets lose their wires
   [INFO DRT-0199]   Number of violations = 31289.
   [INFO DRT-0199]   Number of violations = 9945.
   [INFO DRT-0199]   Number of violations = 8770.
   [INFO DRT-0199]   Number of violations = 1836.      (tenth pass)
   [INFO DRT-0199]   Number of violations = 1830.      (twelfth to sixteenth passes)

The sixteenth pass's report holds 811 shorts, 570 end-of-line keep-outs, 250 spacing and 115 end-of-line
spacing violations and 84 on cuts, mostly between two signal nets on M3 and M5 (``net60`` and ``net74`` every
4 um along x = 3.55 um on M5), where the flow's own route of the same layout went from 29,131 to 0. The cause is
not found yet; the round, and with it the collector's sign-off from the clean build, is open.
