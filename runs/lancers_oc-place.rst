Top placement and setup repair
==============================

``make place-lancers_oc`` places the top on the floorplan of ``runs/lancers_oc-floorplan.rst``, stitches its
scan chains, repairs setup after resizing, legalizes, and repairs setup once more on the legal placement
(``flow/lancers_oc/repair.tcl``). ``build/lancers_oc/placed.odb`` is the result, and
``build/lancers_oc/place_summary.txt`` its summary.

Result
------

::

   cells 17837 (2503.7 um2), macros 14 (82832.3 um2), taps 57.3 um2
   core 388.31 x 257.31 um, utilization 85.46%
   threshold voltages: LVT 7868, RVT 7806, SLVT 2163 (12.1%)
   setup at slow: worst slack 14.5 ps, TNS 0.0 ps; hold at fast: worst slack -6.7 ps
      14.5  11  u_load_return_input.beat_tag[1]$_DFF_P_/QN -> u_staging_buffer.g_sram[7].u_sram/wmask_in[31]
      42.0   4  u_monitor_interface.alarm$_SDFF_PN0_/QN -> alarm
      52.7   2  u_collector/dsp_data[489] -> dsp_data[489]
     228.3  10  u_ahb_slave.request_address[2]$_DFFE_PP_/QN -> u_control_registers.read_data[15]$_SDFFCE_PN0P_/D

The utilization counts the macros, which are 97% of the placed area. The top's own cells take 2,504 um2 of
about 8,500 um2 of free rows. The nine chains of clk flops hold 352 or 353 flops each and the hclk chain 94.
No cell stands in the monitor's halo, and M1 to M5 are blocked over it except the M4 corridor to its pins.

``signoff run signoff/lancers_oc.toml --early build/lancers_oc/placed.odb --out build/signoff_early_top``
gives ``SIGNOFF PARTIAL`` with lock, placement, constrained, exceptions and sdc passed.

Global placement
----------------

The first placement, with placeholder abstracts, diverged: the overflow fell to 0.33 at iteration 330 and then
rose to 0.93 while the wire length grew tenfold.

::

      330 |   0.3365 |  4.984816e+05 | ...
      460 |   0.8679 |  4.884961e+06 | ...
     2090 |   0.9301 |  5.034982e+06 | ...

Nearly all of the top's cells belong in the band west of the monitor, about 3,000 um2 of rows beside the
staging SRAMs. A smaller step (``-max_phi_coef 1.02``) diverged the same way. On a 128 x 128 bin grid the run
at a density of 0.55 stopped at 0.25 and reverted, and one at 0.7 converged to 0.10 in 361 iterations. The flow
now places at 0.65 on that grid (``GLOBAL_PLACEMENT_ARGS``), and the SRAM row was raised into the channel under
bank 0 to give the band another 9 um of height.

Legalization
------------

The legalizer then failed on 212 cells, port buffers of ``lr_data`` and repair buffers left over bank 0 up to
70 um from a row. ``flow/lancers_oc/off_macros.tcl`` now moves each cell that stands on a macro or its row
halo straight to the macro's edge nearer the band before legalization (``PRE_DETAIL_PLACE_TCL``) and in the
final repair. It moved 1,679 cells in the first run with the real abstracts and 24 in the final repair.

Timing
------

With placeholder abstracts and the test controls left free for the flow's hold repair, every worst path began
at ``scan_en``, a 25-stage tree to 3,200 scan enables with 350 ps of input delay. In the flow those paths now
get the tester's 11 cycles, as in the shift mode, and so do the scan ports (``constraints/lancers_oc/func.sdc``).

On the partitions' first abstracts the worst path was the core reset to bank 3:

::

   -192.1   5  u_reset_control.core_reset_n$_DFF_P_/QN -> u_bank3/rst_n
                      879.0 ^ u_bank3/clk (rf_bank)
              -456.6  422.4   macro clock tree delay

``write_timing_model`` had given each placed partition the delay of its unbuffered clock net (2.4 ns late,
457 ps early at the slow corner) as its clock tree, with the clock ideal. The views of a partition without a
tree now drop those arcs, so that both levels time the clock as ideal until their trees are built.

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS at fast (ps)
     - SLVT
     - Note
   * - lancers_oc-2
     - placeholder
     - -346.3
     - -198,305
     - -8.8
     - 13.0%
     - ``scan_en`` at 350 ps into every scan enable
   * - lancers_oc-3
     - abstracts
     - -230.9
     - -7,698
     - -405.1
     - 10.8%
     - the clock net's delay read as the partitions' clock tree
   * - lancers_oc-4
     - abstracts
     - +15.0
     - 0
     - -7.8
     - 8.2%
     - views without clock tree paths, scan ports on the tester's cycle
   * - lancers_oc-5
     - abstracts
     - +14.5
     - 0
     - -6.7
     - 12.1%
     - the monitor derated by 10%

Open
----

- Hold is not repaired before the clock tree; -6.7 ps at the fast corner remains.
- The partitions' views come from their placed databases with an ideal clock, and a partition's clock pin
  still shows the whole clock net's capacitance (302 fF on a bank). The top's port budgets and clock balance
  need the views of the partitions after their trees.
- The staging write mask path (14.5 ps) runs from the beat's tag and half-row through the 64-way selection of
  the arrival state to 32 mask pins of each SRAM, and is the first to watch after the tree.
