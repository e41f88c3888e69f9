Top run lancers_oc-14: routed with signals on M2 to M7
======================================================

Run lancers_oc-14 builds the top from the floorplan to the merged GDS on the routed bank's views (run rf_bank-14,
eco variant) and the routed collector's views (run operand_collector-15), with signals on M2 to M7 only. Against
lancers_oc-13 it keeps the M7 pairs 10.8 um apart, times the staging read nets 1.4 times late in repair
(``flow/lancers_oc/derate.tcl``), and gives the global route stage 20% of M2 to M5 and 10% of M6 in place of the
floorplan's 25% and 15% (``flow/lancers_oc/groute_layers.tcl``). Eight threads on cores 7 to 14, commits ab9acca
and bf290ff. A trial with the floorplan's adjustments at the route stage (the same netlist and grid, four
threads) read 727, 248, 188, 109, 109 and 128 overflowed edges after 5 to 30 extra iterations and was stopped.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - placement, after repair
     - -35.8 ps (TNS -1,399 ps)
     -
     - staging read nets derated; 23,185 cells before the tree
   * - clock tree, after the tree's repair
     - -1.4 ps
     - -0.13 ps
     - registers 508.9 to 662.1 ps at SS (mean 554.9 ps); 46 port-leaf buffers; 72 hold buffers; 698 staging
       read nets and repeaters derated
   * - global route
     - -13.4 ps (estimate from the guides)
     - -81.0 ps at SS on ``lr_data`` (same estimate)
     - 0 overflow after 20 to 25 extra iterations (3 edges after 20); 1,120,469 um; repair from -640.3 ps (the
       derated staging paths) to -177.8 ps on 3 endpoints; 577 hold buffers; 36 min
   * - detailed route
     -
     -
     - 18,908, 4,298, 3,941, 723 ... 14, 4, 3, 0 violations (43 passes), 1 h 37 min, 27.3 GB peak
   * - final
     - -248.1 ps (derated staging path), -199.6 ps (reset into bank 1)
     - -12.0 ps at FF
     - 26,648 cells, 78.91% of the core with the macros, SLVT 9.4%

Wire by layer after the detailed route: M2 157,804 um, M3 164,203, M4 164,304, M5 155,608, M6 120,905, M7 284,289,
M8 and M9 none; 424,656 vias.

Sign-off
--------

``signoff run signoff/lancers_oc.toml -j 8`` on the merged GDS, with the bank's views of run rf_bank-16 and the
collector's of run operand_collector-16 (the layout was made on rf_bank-14's and operand_collector-15's; the
abstracts are the same, and the collector's insertion delay moved from 361.5 to 356.1 ps). Results as the checks
ended:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, equiv, crossings, parasitics, corners, bench, coverage, power
   OPEN  slack   setup/func/SS: -0.19959 ns, u_reset_control.core_reset_n to u_bank1/rst_n; 89 of 13251 endpoints miss
                 hold/func/SS: -0.030434 ns, lr_data[64] to u_load_return_input.beat_data[64]; 130 endpoints
                 hold/func/FF: -0.028732 ns, lr_data[119]; 156 endpoints
   OPEN  electrical  slew/func/SS: 365 pins over; worst rebuffer16207/A 1.079 ns (at most 0.32)

Setup at TT and FF passes, so the staging reads into the east write-bus copy, -78.2 ps at TT on lancers_oc-11,
now meet with their repeaters.

What the reports say
--------------------

- **Reset into the banks.** ``core_reset_n`` reaches bank 1 through a hold delay cell (``hold16441``,
  HB4xp67, 210 ps) that the hold repair put on the shared stem, and a BUFx6f that drives 64 fF to the bank's pin
  with 546 ps of slew; the bank's ``rst_n`` needs 128 ps of setup. Banks 3 and 2 follow (-192.5 and -83.3 ps).
- **Load-return inputs.** The port-register step put BUFx4 buffers on the early leaves at the tree's estimate;
  on the routed clock the load-return registers stand later than the reference register, and ``lr_data``, with
  a minimum input delay of 0, misses hold by up to 30 ps.
- **Slew.** 365 pins over 320 ps at SS, the worst at setup repair's rebuffers on long nets.

These are left for an ECO stage on the routed database.

Monitor check
-------------

``make own-monitor`` on the final database with this sign-off's drop reports:

.. code-block:: text

   own-monitor: 0 cells in the monitor or its 4.0 um halo
   own-monitor: 31633 routed signal nets, 0 with wires on M1 to M5 over the keep-out
   own-monitor: VDD: drop 0.094% at the monitor's pin VDD on M1 at 152.8280 127.3360, 0.699344 V, at most 1.5%
   own-monitor: VSS: drop 0.015% at the monitor's pin VSS on M1 at 152.8280 130.3360, 0.000108 V, at most 1.5%
   own-monitor: PASS

Flat timing
-----------

``make own-flat-timing`` on the final databases of every level with the sign-off's parasitics at SS and FF
(the bank of rf_bank-16, the collector of operand_collector-16). It fails:

.. code-block:: text

   flat-timing: func slow: setup WNS -272.1 ps from u_reset_control.core_reset_n$_DFF_P_/QN to u_bank1/commit_tag[1]$_SDFF_PN0_/D
   flat-timing: func slow: setup across u_bank2 -109.7 ps, u_bank3 -269.2 ps, u_collector -59.8 ps (all from core_reset_n)
   flat-timing: func slow: hold WNS -28.0 ps from lr_data[64] to u_load_return_input.beat_data[64]$_DFF_P_/D
   flat-timing: func fast: setup WNS 14.2 ps from u_staging_buffer.g_sram[2].u_sram/rdata_out[57] to u_writer.wr_data[697]$_DFFE_PP_/D
   flat-timing: func fast: hold WNS -12.2 ps from u_bank2/u_queue.g_entry[2].word[576]$_DFF_P_/QN to u_bank2/commit_tag[0]$_SDFF_PN0_/D
   flat-timing: func fast: hold across u_collector -6.0 ps from u_collector/g_unit[1].u_unit.read_valid$_SDFF_PN0_/QN to u_issue_interface.op_read_id[10]$_SDFF_PN0_/D
   flat-timing: shift slow: setup WNS 234.8 ps; hold WNS -27.8 ps (lr_data); shift fast: hold WNS -21.1 ps (lr_data)

The reset into the banks is worse flat than through the banks' views (-199.6 ps), since flat timing follows the
reset to the banks' own registers. The hold miss inside bank 2 at FF (-12.2 ps) is the bank's own path seen with
the top's clock at its pin; the bank alone meets it.

Second sign-off pass
--------------------

With the pending rows and ``runs/signoff.csv`` brought to this run (the signal-layer, router-short and LVS rows
removed, since those checks pass), ``signoff run signoff/lancers_oc.toml -j 8`` again:

.. code-block:: text

   SIGNOFF OPEN lancers_oc (not signed off): 24 passed; open: ir, drc, slack, clocks, electrical, levels
