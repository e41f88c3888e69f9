Collector routed with a thinned crossing strip (operand_collector-15)
=====================================================================

The placement of run operand_collector-14 left 159 global-route overflow in the strip at the east end of the read
windows (x 76 to 94 um), where every operand bit crosses on its way to the dispatch register and the crossbars of
banks 1 and 3 cross the other way. This run changes the placement there and at the dispatch controls, and takes
the collector to its detailed route. Six threads on cores 0 to 5; the trials of the first section on four.

Trials on the placement
-----------------------

Each trial placed the collector again from its pin placement (``3_2_place_iop.odb``) and routed it globally
alone (``global_route -congestion_iterations 30``, no repair), or routed the placement of operand_collector-14
with other layer adjustments:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells in the strip after global placement
     - Global route
     - Setup at SS after placement
   * - placement of operand_collector-14, M2 kept 25%
     - 752 um2 in x 72 to 98 um (50%, as everywhere)
     - 159 overflow
     - +30.1 ps
   * - the same placement, M2 kept 20%
     -
     - 20 overflow (M2 10, M4 8, M6 2)
     -
   * - the same placement, M2 kept 15%
     -
     - 0 overflow
     -
   * - partial blockage x 72 to 98 um at 30% during global placement
     - 254 um2 (17%)
     - 0 overflow after 19 extra iterations; M2 70.5%, M4 69.6%
     - +8.4 ps
   * - partial blockage x 68 to 102 um at 22%
     - 233 um2 (12%)
     - 0 overflow after 17 extra iterations; M2 72.2%, M4 71.2%
     - +14.0 ps

The blockage of x 72 to 98 um at 30% was kept (``flow/operand_collector/place_strip.tcl``): it is removed again
after global placement (``place_strip_end.tcl``), so legalization and repair may use the strip. M2 at 15% was not
taken alone, since the cells' own pins need M2 and the strip was the cause.

The worst paths of both blockage trials were the dispatch controls: ``u_dispatch.id_inverted[0]`` drove
``dsp_id[0]`` through a buffer at x = 21.9 um, and its pin is at x = 175.7 um.

Dispatch controls
-----------------

The first full run with the strip (clock tree, then the flow's global route stage) left 5 overflows after the
tree (M2 2, M4 3, at x 82 to 88 um). M2 then kept 20% in the route stage. The flow reads ``FASTROUTE_TCL`` only in
its floorplan stage, which keeps the adjustments in the database, so the route stage now reads the file again
(``PRE_GLOBAL_ROUTE_TCL``). The global route then had no overflow, but its repair left ``dsp_half`` at -62.3 ps:

.. code-block:: text

   FLOP u_dispatch.half_inverted      at 87.804,7.56
   FLOP u_dispatch.id_inverted[0]     at 20.358,13.5
   FLOP u_dispatch.id_inverted[5]     at 42.012,10.53
   FLOP u_dispatch.valid_inverted     at 67.122,4.05
   ... clkbuf_leaf_26_clk_regs/Y  125.94 ps  (8 sinks, 29.79 fF)  -> u_dispatch.half_inverted/CLK at 445.55 ps
   reference register's clock at 375.54 ps; slack -62.29 ps

The eight control flops (``dsp_valid``, ``dsp_half``, ``dsp_id[5:0]``) were placed among the units' queue heads,
up to 155 um from their pins at the south end of the east edge, and the tree builder hung all eight on one leaf
across the die. ``flow/operand_collector/place_controls.tcl`` now fixes each of them on the first free site of the
row beside its pin before global placement, and frees them after it:

.. code-block:: text

   place controls: u_dispatch.valid_inverted$_SDFF_PN1_ at (173.12, 1.08) for dsp_valid
   place controls: u_dispatch.half_inverted$_SDFF_PN1_ at (173.12, 1.35) for dsp_half
   ...
   place controls: u_dispatch.id_inverted\[5\]$_SDFF_PN1_ at (169.07, 1.62) for dsp_id[5]

Stages of the kept run
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Other
   * - placement
     - +16.9 ps
     - -5.1 ps (before the tree)
     - 30,391 cells, 51.64%, SLVT 1.3%; ``make check-operand_collector`` 11 checks, 0 failed
   * - clock tree, after its repair
     - -3.0 ps (``scan_out[15]``)
     - +5.0 ps
     - registers 313.7 to 363.1 ps at SS, spread 49.4 ps
   * - global route, after repair
     - -10.0 ps (``dsp_data[1036]``, TNS -19.8 ps)
     - +5.0 ps
     - 0 overflow; M2 72.7%, M4 72.2%, M6 63.3%
   * - detailed route
     -
     -
     - 28,847, 8,344, 7,287, 537, 96, 44, 37 violations after the first passes (``DRT-0199``)
   * - detailed route, end
     -
     -
     - 0 violations after 1 h 39 min of detailed routing on six threads
   * - extracted, before the ECO
     - -102.6 ps
     - -3.2 ps
     - 131 pins over the slew limit, 53.95%
   * - after the same-footprint ECO (eco variant)
     - -51.5 ps
     - -3.2 ps
     - 159 cells changed, 139 pins over the slew limit

Detailed routing cost the dispatch register's selects about 90 ps against the global route:

.. code-block:: text

   g_bank[3].u_port.arrival[5]/QN (SDFHx4_ASAP7_75t_L)   26 loads  40.5 fF   98.1 ps
   place8898/Y (BUFx5_ASAP7_75t_L)                      24 loads  43.2 fF  116.0 ps
   place8897/Y (BUFx3_ASAP7_75t_SL)                     27 loads  33.4 fF  188.5 ps
   place8894/Y (BUFx5_ASAP7_75t_L)                      51 loads  55.7 fF  103.4 ps
   _22122_/Y (OA22x2_ASAP7_75t_R)                                          174.3 ps
   ... u_dispatch.g_pair[4].pair_inverted[155]/D   slack -102.6 ps

The arrival flag of bank 3 chooses, for every bit of lane pairs 3 and 4, between the slot and the crossbar, and
unit 0's slot use chooses the slot; both trees run through the crossing strip, whose detours lengthened them.

Sign-off
--------

``make signoff-operand_collector`` (``signoff run signoff/operand_collector.toml -j 6``) on the eco variant:

.. code-block:: text

   PASS  placement, size, structure, design, equiv, rtl, crossings, corners, power, coverage, bench, gatesim, mutants
   PASS  constrained, exceptions, sdc
   FAIL  grid, ir, drc    (each failed only on its stale pending row, since removed; DRC: 21,445 markers in 14 rules that stock blocks break too)
   OPEN  slack        setup/func/SS: -0.051313 ns, rst_n to u_dispatch.g_pair[0].pair_inverted[7]/D; 25 of 14184 endpoints miss
                      output_setup/func/SS: -0.029653 ns, u_dispatch.g_pair[0].pair_inverted[14]/QN to dsp_data[14]; 11 endpoints
                      hold/func/FF: -0.00357 ns, scan_in[13] to g_unit[1].u_unit.g_slot[2].u_slot.value[55]/SI; 14 endpoints
   OPEN  electrical   slew/func/SS: 76 pins over; worst _25812_/A2 0.491 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/clk: 0.062114 ns (at most 0.04545), u_dispatch.half_inverted/CLK at 0.4026, mean 0.3405; 8 of 3929 port registers over
   OPEN  routing, lvs, parasitics
                      opens: 1 of 33482 nets open: net8875 (place8894/Y on M1 at 138.060 39.186 um does not reach _21562_/A1)
   FAIL  record       the figures of runs/signoff.csv were those of the first pass's collector (brought up to date with this record)
   SIGNOFF FAIL operand_collector: 16 passed; failed: grid, ir, drc, record; open: routing, lvs, parasitics, slack, clocks, electrical

Final figures: 31,555 cells (5,380.7 um2), 53.95% of the core, SLVT 4.8%.

The open net is the ECO's: it swapped ``place8894`` from BUFx5 to a BUFx4f of the same width, whose output pin lies
elsewhere, so the routed wire no longer reaches it. ``flow/operand_collector/eco.tcl`` now takes a twin only when
its pin shapes are equal to the cell's (BUFx5 L to SL passes, BUFx5 to BUFx4f does not); the ECO was not run again
before this record. The bank's eco variant of run rf_bank-14 came from the same script, and its sign-off found no
open net.

The dispatch control flops now sit beside their pins, 10 to 15 um from the rest of the dispatch register, and the
tree clocks them 62 ps after the port registers' mean, over the port-skew rule's 45.45 ps.

Still open: setup at SS on the reset and select trees into the dispatch data register and on eleven dispatch
outputs, 76 slew pins on the same trees, 14 scan-input hold misses of up to 3.6 ps at FF, the control flops' clock
(port skew 62.1 ps), and the ECO's rerun with the pin-shape rule.
