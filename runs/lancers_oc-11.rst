Top run lancers_oc-11, routed on the bank's final views
=======================================================

Run lancers_oc-11 builds the top from synthesis to the detailed route on the routed bank's views (run rf_bank-14,
eco variant: LEF, Liberty at SS, TT and FF, GDS) and the collector's placed views (run operand_collector-14),
since the collector was not routed yet. One constraint changed before it: in the flow's own constraints, where
the test controls are left free, ``scan_en`` and ``test_mode`` have no setup check into the ``hclk`` registers
(``constraints/lancers_oc/func.sdc``), since the 900 ps crossing bound overrode their multicycle there and repair
chased -133.7 ps (lancers_oc-10) on a path that no sign-off mode has. Six threads on cores 9 to 14, commit
1d2adbb.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Other
   * - placement, after repair
     - -100.2 ps (TNS -1,396 ps)
     -
     - writer's write-data registers
   * - clock tree, after the tree's repair
     - +4.95 ps
     - +2.43 ps
     - registers 455.8 to 611.0 ps at SS (mean 501.4 ps), spread 155.2 ps; ``hclk`` 4.7 ps
   * - global route, after repair
     - +0.56 ps
     - +1.8 ps
     - 0 overflow; M6 16.9%, M7 20.0%, M8 6.3% used; 300 hold buffers at the tree, 10 cells resized for hold here (887 endpoints under the margin before)
   * - detailed route
     -
     -
     - 17,013, 4,498, 3,669, 630, 353, 236, 166, 77, 77, 54 ... 2 violations (``DRT-0199``), 2 h 9 min

The tree is balanced on the bank's final view, whose insertion delay is 250.5 ps, so every register of the top
now sits about 70 ps later than on lancers_oc-10 (mean 501.4 ps against 430.3 ps). The east write-bus copy
still hangs late (the writer's ``wr_*`` registers 466.8 to 611.0 ps, mean 541 ps), and the load-return input
registers lie from 455.8 to 523.7 ps.

The two router violations left are M5 shorts at the monitor's west pins: ``droop_limit[1]`` against the keep-out
obstruction at (144.73, 127.20) um and ``net9819`` against the monitor at (145.16, 127.78) um.

Sign-off on the routed top, without the collector's layout
------------------------------------------------------------

``signoff run signoff/lancers_oc.toml --only timing,layout`` ran on ``6_final.odb`` with the bank's final views
and the collector's placed views (``-D collector_views=build/lancers_oc/abstract``). The collector's GDS did not
exist, so power and drop did not run, and neither did DRC, LVS or the logic checks.

.. code-block:: text

   PASS  placement, corners, macros, constrained, exceptions, sdc
   PASS  grid, parasitics          (each failed only on its stale pending row)
   OPEN  slack        setup/func/SS: -0.12986 ns, lr_data[123] to u_load_return_input.beat_data[123]; 105 of 13251 endpoints miss
                      setup/func/TT: -0.078204 ns, u_staging_buffer.g_sram[2].u_sram/rdata_out[56] to u_writer.wr_data[696]
                      hold/func/FF: -0.013347 ns, u_writer.wr_data[879]/QN to u_writer.wr_data[880]/SI; 12 endpoints
   OPEN  clocks       port_skew/func/SS/clk: 0.052364 ns (at most 0.04545), u_load_return_input.beat_data[322]/CLK at 0.4633, mean 0.5157; 172 of 661 port registers over
   OPEN  electrical   slew/func/SS: 273 pins over; worst _16951_/Y 0.4526 ns (at most 0.32)
   OPEN  routing      rules/Short/M5: 2 (the monitor's pins, above)
                      top_layer: 957 nets above M7: _00002_ on M8 at 46.672 102.996 um ... and 952 more
   ERROR power, ir    there is no file build/operand_collector/final.gds

Setup at SS: -129.9 ps. Hold at FF: -13.3 ps. Shift and capture: setup +302.6 ps, hold -13.3 ps (the same scan
link). Clock skew 184.3 ps, port skew 52.4 ps, clock slew 42.6 ps. 26,247 cells placed (3,776.4 um2), 78.83% of
the core with the macros, 1,019,590 um of wire (M8 35,515 um).

What the reports say
--------------------

- **Routing layers.** The requirements limit the top's signals to M7, with M8 and M9 for power. Since the trial
  lancers_oc-9 the top has routed signals up to M8, because with M7 as the highest layer the band had no
  horizontal track for the staging data (8,092 overflow after three iterations of a separate route). The
  sign-off's ``top_layer`` item rejects that: 957 nets use M8. This is the top's first open item, and it is one
  of floorplan: the collector (M1 to M6) and the monitor's keep-out leave the band no horizontal layer below M8.
- **Input setup.** The load-return input registers are clocked up to 60 ps before the mean, since the mean
  carries the east copy's late branch, and their inputs (``lr_data``) are timed from the mean: -129.9 ps. The
  same registers break the port-skew rule (52.4 ps against 45.45 ps).
- **Staging reads at TT and FF.** The staging SRAMs have one typical view, so their read data arrive at the same
  time at every corner, while the writer's registers are clocked faster at FF: -78.2 ps at TT and -72.6 ps at FF
  from ``rdata_out`` to ``wr_data``. These figures rest on the typical-only SRAM model and are estimates.
- **Hold.** Twelve scan links inside the writer's write-data register miss hold at FF by up to 13.3 ps.
- **Slew.** 273 pins over 320 ps at SS, worst 452.6 ps.

None of these was repaired here, and the top's timing is judged again on the routed collector's views.

Sign-off on the routed collector's views
----------------------------------------

Once the collector was routed (run operand_collector-15; its abstract equals the placed one), the timing, power
and drop checks ran again on the same top with the collector's routed views and GDS
(``-D collector_views=build/operand_collector/views``):

.. code-block:: text

   PASS  power, parasitics, corners
   OPEN  slack        hold/func/SS: -0.14431 ns, u_bank1/rd_data[122] to u_collector/rd_data[634]; 1561 of 13247 endpoints miss
                      hold/func/FF: -0.1085 ns, u_issue_interface.req_valid/QN to u_collector/req_valid; 1938 endpoints
                      output_setup/func/SS: -0.05674 ns, u_collector/dsp_data[1511] to dsp_data[1511]; 88 of 1688 endpoints
   OPEN  electrical   slew/func/SS: 296 pins over; worst hold16215/Y 0.6155 ns; capacitance: 8 pins over, 26.93 fF (at most 23.04)
   OPEN  ir           drop/VDD: 2.0374 % (at most 1.5), 14.3 mV at output1883 (299.619, 101.79)
                      drop/VSS: 1.7723 % (at most 1.5), 12.4 mV at output1790 (276.993, 102.06)

The top's tree hung the collector's clock pin at the registers' mean on its placed view, which has no insertion
delay, so on the routed view (about 340 ps inside) every collector input misses hold by up to 144 ps: the top's
tree has to be built again on the routed collector's views. The drop at the top's output buffers by the
collector's south-east corner is 2.04% on VDD, on an earlier placement it was 2.12% (run lancers_oc-grid).

Global route with M7 the highest layer
--------------------------------------

Trial lancers_oc-9 judged M7 as the highest layer after three extra iterations of a separate global route (8,092
overflow). The same trial on this run's built tree (``4_cts.odb``), with the flow's layer adjustments and
``global_route -congestion_iterations 100``, converged:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:   (after 47 extra iterations, about 35 minutes)
   M2   764011   285449   37.36%   0 / 0 / 0
   M3   916274   285638   31.17%   0 / 0 / 0
   M4   741576   275031   37.09%   0 / 0 / 0
   M5   709613   274623   38.70%   0 / 0 / 0
   M6  1270848   207857   16.36%   0 / 0 / 0
   M7  2403002   503144   20.94%   0 / 0 / 0
   Total 6805324 1831742  26.92%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 1130313 um

So the band's crossing fits below M8 once the router may detour it over the banks on M6 and through the channels;
the flow's global route stage stops after 30 extra iterations (``GLOBAL_ROUTE_ARGS``), and the trial of
lancers_oc-9 after three. The global route is 5% longer than the flow's on M8 (1,076,021 um before repair). Its timing on those routes was started (the same route again, then the timer on the global routes) and had not finished when this record was written.
