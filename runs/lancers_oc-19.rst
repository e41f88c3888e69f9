Top run lancers_oc-19: flat timing across the boundaries, rounds eight and nine
==============================================================================

Run lancers_oc-19 starts from the signed-off seventh round of run lancers_oc-18 and takes two more ECO rounds on
the routed database, ``eco8`` and ``eco9`` (``make eco8-lancers_oc``, ``make eco9-lancers_oc``), each planned by
hand from the flat timing of the round before it (``make own-flat-timing``: the top's and both partitions'
netlists with their sign-off parasitics in one OpenSTA session) and replayed with a whole-layout detailed route on
four threads. The ninth round's result is the top's final variant. Both are signed off on the bank's views of run
rf_bank-16 and the collector's of run operand_collector-19 (the area ECO, which changes no pin or abstract).

What the seventh round left
---------------------------

The top signed off (29 checks) while flat timing failed in func: setup at SS -76.1 ps on 27 write-data inputs of
banks 1 and 3, and hold at FF -7.0 ps on 12 read-data inputs of the collector from bank 1. A probe session on the
flat netlist listed every boundary endpoint under +15 ps of setup and +8 ps of hold with the top's driver and the
slew at the partition's first cell:

.. code-block:: text

   slack  endpoint                              top driver          net                    slew at first cell
   -76.1  u_bank1/u_input.beat_data[260]/D      _16528_ INVx3       u_writer.wr_data[772]  193 ps (u_bank1/hold7044/A)
   -44.0  u_bank3/u_input.beat_data[37]/D       _16309_ INVx2       u_writer.wr_data[549]  140 ps
   -31.5  u_bank1/u_input.beat_data[282]/D      _16550_ INVx2       u_writer.wr_data[794]  285 ps
   -23.4  u_bank3/inject_double_setting/D       eco_far_buffer_7    net9773                 98 ps
   ...
   -7.0   u_collector/g_bank[1].u_port.operand[469]/D   u_bank1/output1031 (bank side)      18 ps

Setup. Each failing write-data net runs 84 um on M5 from one inverter of the east write-bus copy to the pins of
both banks 1 and 3. Inside the bank a delay cell (HB4xp67) stands right behind each write-data pin, and at SS its
delay grows from about 130 ps with a sharp edge to 214 to 238 ps with the 140 to 290 ps edges that these
inverters give. The bank's timing view cannot show this: ``write_timing_model`` writes scalar setup and hold
checks, made at an ideal input edge (``wr_data[260]``: setup -3.0 ps in the view, 85 ps in the flat netlist at the
same pin). The same paths launch from writer registers clocked 327 ps after the bank's registers (817.6 against
490.2 ps at SS), so their hold is large (+260 ps or more at FF) and the repair can only be in the drive.

Hold. The bank's fast view gives ``rd_data[469]`` 202.6 ps from its clock pin at the load the top puts on it
(192.3 ps after the top's early derate), where the bank alone at FF reads 177.1 ps early and 207.1 ps late: the
view carries the late arrival. With the collector's view 3.7 ps short of its flat hold at the pin, the top kept
14.5 ps where flat timing reads -7.0 ps.

What-ifs on the flat netlist (``replace_cell``, and buffers taken out by reconnecting their loads) chose the
eighth round before any route: the 22 inverters at INVx6 (INVx8 for an INVx4) left -20.4 ps on
``beat_data[260]``; taking out ``place10798`` and ``wire12863`` (a BUFx3 and a BUFx16f that repair_design had
left beside each other with 0.4 and 0.6 fF between them) and ``wire12175`` brought every write-data input to
+28.2 ps or better; larger far buffers on ``inject_double`` and the scan path's delay cell kept on its scan load
alone (``eco_reconnect``) did the same for ``inject_double_setting``.

Eighth round
------------

``flow/lancers_oc/eco_round8.tcl``: 25 resizes, 3 buffers out, one load moved off a delay cell, and an HB1xp67
beside the collector's pin on each of 26 read-data nets with under 5 ps of flat hold (``rd_data[639]``, at
+4.7 ps, keeps its net: its 15.9 fF pin would take the delay cell's edge to about 380 ps at SS). A first replay
had that 27th cell and was stopped before its route ended. The route: 51 cells placed or resized, 104 nets
routed again, 94 of them on their old guides, 329 ... 0 violations in 55 minutes. Check session: setup at SS
+12.8 ps, hold +5.2 ps.

Sign-off with ``--record``: **SIGNOFF PASS** (29 checks): setup +12.8, +38.3, +48.2 ps at SS, TT, FF in func,
hold +5.2, +4.5, +5.2 ps, port skew 40.7 ps, clock slew 53.1 ps at TT, no pin over the slew limit, drop 1.46% VDD
and 1.47% VSS, DRC, LVS and routing pass, 27,050 cells, 415.2 mW.

Flat timing on it: hold passes everywhere (+4.2 ps at FF, inside the collector; +5.0 ps across the collector's
boundary), and setup at SS reads -2.6 ps on ``u_bank1/u_input.beat_data[188]``, a write-data net that the
seventh round's probe had left above +15 ps: its inverter ``_16459_`` (INVx2) drives 20.9 fF to both banks at
182 ps. Fifteen more inverters of the east copy stood between +9.8 and +30 ps.

Ninth round
-----------

``flow/lancers_oc/eco_round9.tcl``: the 17 inverters of the east copy under +30 ps take the next larger drive,
``wire12353`` (a BUFx16f beside its twin) comes out, and ``net9966``, which crossed 83 um on M3 and reached the
banks' delay cells at 316 to 322 ps, takes a guide of its own on M4 to M7. A what-if on the eighth round's flat
netlist read every write-data input at +17.0 ps or better (``rd_hold`` at +5.1 ps and ``commit_tag[1]`` at
+12.7 ps are not on these nets).

The route: 17 cells resized or taken out, 35 nets routed again on their old guides and one on a guide of its own,
121, 15, 14, 3, 3, 0 violations in 43 minutes. Check session: setup at SS +12.7 ps, hold +5.1 ps.

Sign-off of the final layout
----------------------------

``signoff run signoff/lancers_oc.toml -j 15 --record`` on the merged GDS of variant ``eco9``:

.. code-block:: text

   SIGNOFF PASS lancers_oc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lancers_oc-18 (eco7)
     - lancers_oc-19, eighth round
     - lancers_oc-19, final (eco9)
   * - Setup at SS, TT, FF (func)
     - +12.3, +38.0, +47.8 ps
     - +12.8, +38.3, +48.2 ps
     - +12.7, +38.2, +48.1 ps (``lr_data[132]`` at SS)
   * - Setup at SS (shift and capture)
     - +235.4 ps
     - +235.4 ps
     - +235.4 ps
   * - Hold at SS, TT, FF (every mode)
     - +5.1, +4.4, +5.2 ps
     - +5.2, +4.5, +5.2 ps
     - +5.1, +4.4, +5.2 ps
   * - Clock slew at TT, port skew at SS
     - 53.1 ps, 40.7 ps
     - 53.1 ps, 40.7 ps
     - 53.1 ps, 40.7 ps (0 of 661 registers over)
   * - Pins over the slew limit
     - none
     - none
     - none (worst 318.6 ps at SS, ``output1485/Y``)
   * - Drop VDD, VSS (limit 1.5%)
     - 1.46%, 1.47%
     - 1.46%, 1.47%
     - 1.46% at ``output1918``, 1.47% at ``u_writer.wr_data[140]``
   * - DRC, LVS, routing
     - pass
     - pass
     - none beyond a stock block's (258 rules); LVS passes; 0 violations, 0 opens of 32,061 nets, M2 to M7
   * - Cells, power
     - 27,027, 415.3 mW
     - 27,050, 415.2 mW
     - 27,049, 415.3 mW; SLVT 11.55% (``make own-slvt``)

Flat timing and the other own checks
------------------------------------

``make own-flat-timing`` on the final layout (the bank of run rf_bank-16 and the collector of run
operand_collector-19 under the top, each with its sign-off parasitics): **PASS** in func, shift and capture at
both corners.

.. code-block:: text

   flat-timing: func slow: setup WNS 5.0 ps from u_control_registers.write_age[0]$_SDFFE_PN0P_/QN to u_bank1/rd_hold$_SDFF_PN1_/D
   flat-timing: func slow: setup across u_bank1 5.0 ps ...; across u_bank3 12.5 ps from u_reset_control.core_reset_n ... to u_bank3/commit_tag[1]
   flat-timing: func slow: hold WNS 7.5 ps from lr_data[363] to u_load_return_input.beat_data[363]$_DFF_P_/D
   flat-timing: func fast: setup WNS 48.1 ps from u_staging_buffer.g_sram[0].u_sram/rdata_out[19] to u_writer.wr_data[531]$_DFFE_PP_/D
   flat-timing: func fast: hold WNS 4.2 ps from u_collector/g_unit[0].u_unit.g_slot[0].u_slot.value[298]$_DFF_P_/QN to ...value[299]$_DFF_P_/SI
   flat-timing: func fast: hold across u_collector 5.0 ps from u_bank1/rd_data[127]$_DFF_P_/QN to u_collector/g_bank[1].u_port.operand[127]$_DFF_P_/D
   flat-timing: shift slow: setup WNS 235.4 ps; hold WNS 8.4 ps.  shift fast: hold WNS 4.3 ps.  (capture alike)
   own-flat-timing: PASS

``make own-slvt``, ``own-channels`` (6 channels, at most 11.6 um), ``own-monitor`` (no cell in the halo, no foreign
wire on M1 to M5 over the keep-out, drop 0.094% VDD and 0.015% VSS at its pins), ``own-scan-out`` and
``own-utilization`` (bank 54.90%, collector 53.94%) pass on the same layout, and so do ``own-scan-shift`` (77
chains flushed through the final netlists), ``own-reset-x`` and ``own-scan-proof``.

The views keep their weaknesses: scalar checks at an ideal input edge, and the late arrival on outputs. The top's
sign-off on them and the flat timing differ by up to 88 ps at the banks' write-data pins behind delay cells; flat
timing is the check across the boundaries.
