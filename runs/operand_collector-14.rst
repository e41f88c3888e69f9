Collector with its dispatch register, placed (operand_collector-14)
==================================================================

The collector now registers its dispatch port (``rtl/collector/dispatch_mux.sv``). The register is loaded at the
end of D-1 from each used slot, or from the crossbar when the operand enters its slot in that cycle, and drives
the ``dsp_`` pins from flops in D. Its output delay is 729 ps in ``func``, so the collector keeps 150 ps from its
clock to its pins. The run went through synthesis, floorplan, placement and the global route of the collector
alone (``make place-operand_collector``, ``make groute-operand_collector``, six threads on cores 0 to 5). The
clock tree, detailed route and sign-off were not run.

Function
--------

``make test-operand_collector`` and ``make test-lancers_oc`` (``signoff run --only lock,design,bench``) pass on
the final RTL: design 14 of 14 and bench 14 of 14 at the collector, design 14 of 14 and bench 15 of 15 at the top,
with the same figures as before the change (563.3 Gb/s, dispatch interval 2.8 cycles, read latency 6, release
latency 11, alarm latency 2). The lock check had no ``../shared/lock`` to compare with. Two altered copies of the
RTL showed that the bench sees the register's two hazards: without the crossbar path, the latency, reset and
workload runs fail on wrong operands, and with a gate that opens only before a dispatch, nine runs fail on
``dsp_`` payload not zero while ``dsp_valid`` is low.

Sizes
-----

The register adds 1,537 flops (1,536 data bits and a copy of ``dsp_valid`` for the gates' enable), a multiplexer in
front of each data bit that takes the slot or the crossbar, and a reset gate for each data bit. With 7,083 flops
the collector needs 18 scan chains of at most 400 (394 each), where it had 16.

.. list-table::
   :header-rows: 1

   * - Figure
     - operand_collector-11 (placed)
     - operand_collector-14 (placed)
   * - Cells after synthesis
     - 19,422 (3,260 um²)
     - 26,070 (4,238 um²)
   * - Cells after placement
     - 23,675 (4,022.5 um²)
     - 30,813 (5,196.3 um²)
   * - Die
     - 136.08 x 59.94 um
     - 175.77 x 59.94 um
   * - Utilization
     - 52.35%
     - 52.11%
   * - Setup at SS, worst and total
     - +32.2 ps, 0
     - +30.1 ps, 0
   * - Hold at FF, before the tree
     - +0.6 ps
     - +5.5 ps
   * - SLVT share
     - 0.4%
     - 1.2%

``make check-operand_collector`` passes every floorplan and scan item, and ``make check-bad-operand_collector``
shows it failing on the damaged pin plan:

::

   PASS utilization: 52.11% of a 173.61 x 57.78 um core, target 52.0% within 2.0 points
   PASS pins: 3718 signal ports, 0 off their edge or layer
   PASS scan chains: 18 chains, 18 expected
   PASS scan length: longest chain 394 flops, at most 400
   FAIL pins: 3718 signal ports, 2 off their edge or layer {dsp_data[0] on top M5} {rd_data[2047] on right M4}

Dispatch register timing after placement
-----------------------------------------

Timed on placement parasitics with ideal clocks, the gates clocked 60 ps early as in the flow:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack
     - Worst path
   * - register to ``dsp_`` pins, SS
     - +36.0 ps (42 of 1,544 pins under 40 ps)
     - ``u_dispatch.id_inverted[5]`` to ``dsp_id[5]``, 114.0 ps of the 150 ps
   * - into the data register, SS
     - +64.5 ps
     - ``rst_n`` to ``u_dispatch.g_pair[0].pair_inverted[105]``
   * - into the controls, SS
     - +112.0 ps
     - ``rst_n`` to ``u_dispatch.id_inverted[5]``
   * - into the data register, hold at FF
     - +56.2 ps
     - slot to register
   * - register to ``dsp_`` pins, hold at FF
     - +35.7 ps
     -

Four changes came from these reports. Each was judged on a placement of the same design:

* The flops of the kit have only an inverted output, so each pin had an inverter behind its flop, 18 ps of the
  150 ps. The register now holds its bits inverted (1,548 cells fewer).
* ``rst_n`` masked the six selects, so its 400 ps arrival passed each select's fan-out of 512 and the wire across
  the collector: +2.0 ps into the register, and the flops stood 27 um from their pins on average, pulled between
  the two. The reset now clears each bit at the register, and a copy of ``dsp_valid`` drives the gates' enable:
  +57.8 ps into the register, flops 15 um from their pins, output setup from -0.6 to +1.4 ps.
* The dispatch pins on the east edge now spread over the whole edge in place of its southern 45 um. Output setup
  went from +1.4 to +23.3 ps, flops 12 um from their pins.
* One clock gate per lane pair of the three slots (eight gates of 192 flops) in place of one gate for all 1,536.
  The global route had warned of the 1,537-pin pre-tree clock net (GRT-0281) and, after routing without overflow,
  stopped in the incremental reroute after repair (GRT-0228, usage 65535). Setup after placement went to +30.1 ps.

Global route
------------

``make groute-operand_collector`` on the final placement ends its first route with overflow:

::

   M2              246873        174968           70.87%             2 /  0 / 85
   M4              314353        218181           69.41%             1 /  0 / 51
   M6              221262        121306           54.82%             1 /  0 / 23
   Total          1410997        800800           56.75%             4 /  0 / 159

Every overflowed cell is a horizontal edge in the strip from x = 76 to 94 um, at the east end of the read windows,
109 of the 159 in the columns of the M5 straps, whose stacks down to the rails take horizontal tracks. The number
of nets whose pins span a vertical line (the least number of horizontal wires across it) peaks there:

.. list-table::
   :header-rows: 1

   * - Placement
     - Nets across the peak
     - Where
   * - operand_collector-11 (136.08 um)
     - 2,245
     - x = 90 um
   * - operand_collector-14 (175.77 um)
     - 2,562
     - x = 85 um

The crossbar of each lane pair takes bank 0's and 2's bits at the west end of the windows and bank 1's and 3's,
which are mirrored, at the east end, and its slots feed a dispatch register at the east pins. The crossbars,
slots and dispatch multiplexers of the eight lane pairs spread over about 100 um around the windows' east end, so
at x = 85 um the operand bits of the slots east of the line and the dispatch bits of the slots west of it both
cross. In the last pass the slots stood in a 136 um die, a third of them east of x = 100 um. Here 46% of them are.

What was tried on this placement, each judged by the global route or by the crossing count:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - one gate for the data register (the placement before the eight gates)
     - 0 overflow within the 30 extra iterations, then GRT-0228 in the incremental reroute
   * - ``PLACE_DENSITY`` 0.55
     - 661 overflow, peak 2,579 nets
   * - ``PLACE_DENSITY`` 0.65
     - peak 2,566 nets, setup -28.6 ps after placement; not routed
   * - scan chains threaded in columns rather than rows (stitched on the placement before the pins)
     - peak 2,517 nets, and ``dsp_half`` -35.7 ps, because a chain link pulled its flop from its pin

None was kept. The global route of the collector alone is therefore not clean, and the collector was not taken
to its clock tree. After the first route, the stage's repair inserted its buffers, and its incremental reroute was
still working on the overflow after 36 minutes, when it was stopped. So there is no ``groute.odb``, congestion
picture or timing on global routes from this run.
