Top run lancers_oc-15: ECO on the routed top
============================================

Run lancers_oc-15 plans, places and routes timing changes on the routed top of run lancers_oc-14 as flow variant
``eco`` (``make eco-lancers_oc``), and signs off the result on the bank's views of run rf_bank-16 and the
collector's of run operand_collector-18. One thread for the plan on core 7, eight for the route on cores 7 to 14,
commits 8601600 to 46bc2a7 for the scripts, 68b4759 for the sign-off.

Plan
----

``flow/lancers_oc/eco_timing.tcl`` extracts the routed layout as sign-off does, times it in func at the slow and
fast corners, and plans with the procedures of ``flow/common/eco_plan.tcl``. A net that an edit changes keeps the
pi model and Elmore delays of its extracted wire; a new buffer's own net takes the share of that wire beyond it.
The steps and the plan's own figures:

.. code-block:: text

   eco before:             setup at slow -199.6 ps (112 endpoints under 10 ps), hold -30.9 ps (199 under 0), port skew +92.9 ps
   eco partition clocks:   setup at slow -161.5 ps, a BUFx12f beside each partition's clock pin (slew 27 to 39 ps at SS)
   eco clock:              setup at slow -188.3 ps, clkbuf_5_26_0_clk_regs moved 40% of the way to its leaves, port skew -36.6 ps
   eco delay cells:        setup at slow -60.4 ps, 4 delay cells taken out and others made faster where hold allows
   eco setup round 1, 2:   setup at slow -10.1 ps, then -7.7 ps (7 endpoints under 10 ps)
   eco slew:               larger drivers, 844 pins over 320 ps at either corner, partitions' pins included
   eco far loads:          setup at slow -30.5 ps, 88 far-load buffers, 665 pins over
   eco planned:            hold +5.0 ps (0 endpoints under 0) after 47 delay cells and slower buffers

The plan holds 468 changes: 322 resizes, 140 new buffers, 4 removals and 2 moves. Four earlier plans were stopped
and their faults fixed before this one: a flat name with escaped brackets was not found again, a moved dummy load
had an unconnected output, a far-load buffer had been planned on a partition clock trunk, and the star estimate
made every split look slower and every join faster than the extracted wires.

Route
-----

``flow/common/eco_route.tcl`` replays the plan, cuts the grid's single-column via stacks from M5 to M8 to eight rows
(``flow/lancers_oc/grid_stacks.tcl``: 5,760 vias cut, 1,920 M6 fills trimmed), legalizes the changed cells alone,
removes the wires of 922 nets, routes them with the incremental global route and routes the whole layout in detail
with every other net's guides and wires kept, in 44 minutes:

.. code-block:: text

   Number of violations = 7858, 459, 329, 62, 44, 42, 39, 39, 7, 6, 6, 2, 2, 1, 1, 1, 0

Extracted, the check session read setup at SS -73.7 ps (6 endpoints under 10 ps), hold -15.5 ps (5 endpoints under
0) and port skew -35.8 ps on its own port-register list.

Sign-off
--------

``signoff run signoff/lancers_oc.toml -j 8`` on the merged GDS:

.. list-table::
   :header-rows: 1

   * - Figure
     - lancers_oc-14
     - lancers_oc-15
   * - Setup at SS
     - -199.6 ps (89 endpoints), reset into bank 1
     - -73.7 ps (5 endpoints), reset into bank 3 behind a far-load buffer 163 um from its driver
   * - Setup at TT, FF
     - met
     - met
   * - Hold at FF (SS)
     - -28.7 ps (-30.4 ps), ``lr_data``
     - -15.5 ps (met), 5 endpoints from the load-return registers into staging SRAM 0's write data, which a
       far-load buffer made faster
   * - Port skew at SS (limit 45.45 ps)
     - 92.9 ps, 13 registers
     - 56.0 ps, 1 register (``single_previous[48]``, early, on the moved branch)
   * - Clock slew at TT (limit 60 ps)
     - 70.7 ps, 14 pins
     - 70.8 ps, the same 14 pins
   * - Pins over the slew limit at SS
     - 365
     - 170, worst 1.44 ns at ``eco_far_buffer_0/A``
   * - Drop VDD, VSS
     - 1.97%, 1.85%
     - 2.00% at bank 1, 2.03% at bank 2, where the stacks to the banks' straps lost cuts
   * - DRC
     - 185 M6.W.2, 3 V7.M7.EN.1
     - none beyond a stock block's (the deck on 236 of 1,176 windows)
   * - Cells, utilization, SLVT
     - 26,648, 78.91%, 9.4%
     - 26,784, 78.93%, 9.8%

A second pass with the pending rows brought up to date and ``--record`` reads **SIGNOFF OPEN** (25 checks passed;
open: ir, slack, clocks, electrical). DRC and levels pass now: the cut stacks cleared both DRC rules, and both
partitions sign off.

Flat timing (``make own-flat-timing``) on the final netlists and sign-off parasitics of all three levels fails:
func at SS setup -172.1 ps from ``u_control_registers.inject_bit1[6]`` into bank 3 (bank 1 -143.6 ps), hold -0.7
ps on ``lr_data[32]``; func at FF hold -15.5 ps (the staging write data), -13.4 ps from the issue interface's head
entries into the collector and -3.1 ps from bank 1's read data into the collector. Inside the banks no hold path
fails any more at FF (-12.2 ps inside bank 2 on lancers_oc-14). Shift and capture meet setup; their hold fails on
the same staging and collector paths at FF. ``make own-scan-out`` and ``make own-monitor`` pass.

What the ECO left
-----------------

- The far-load buffers on the reset into banks 1 and 3 and on bank 1's error counts stand where a tree from the
  driver would branch, next to the banks' pins, so their input wires stay 160 um long and slow (204 ps through
  ``eco_far_buffer_8``). Repeaters along the wire, not a buffer at its end, are what those nets need.
- The cut stacks cost the banks' supply about 0.1 point of drop; two arrays of eight cuts per M8 row would keep
  the spacing rule and more of the cuts.
- The moved branch buffer brought the ``op_read_id`` registers from 87 to 93 ps late to within the window, but
  left ``single_previous[48]`` on the same branch 56 ps early.
