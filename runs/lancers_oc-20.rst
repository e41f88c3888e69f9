Top placement and global route on the rewritten views, a trial (lancers_oc-20)
==============================================================================

The partitions' timing views now table each setup and hold check over the input edge and give the early arrival
on their outputs at TT and FF (``flow/common/views.tcl``, commits dea3bc1 and 20acf8e). Before the clean build's
top was to be built on such views, this trial asked whether the top's flow still places, builds its tree and
routes globally on them as it did on the scalar views. Views: the clean build's bank (run rf_bank-17) and the
first build's collector layout (run operand_collector-19), both written by the new script; the top at commit
20acf8e, six threads on cores 0 to 5 (``TOP_CPUS=0-5 TOP_THREADS=6``), through ``5_1_grt.odb``. Its placement is
therefore not the clean build's, which runs twelve threads on the clean collector.

.. code-block:: text

   [INFO RSZ-0038] Inserted 774 buffers in 456 nets.                        (placement, slew and capacitance)
   worst slack max -23.21 / worst slack min -84.24                          (tree built, before repair)
   worst slack max -1.92 / worst slack min -6.44 / tns max -3.50            (after the tree's repair)
   [INFO GRT-0303] Global routing runtime = 00:29:59                        (0 overflow after 26 extra iterations)
   [INFO GRT-0018] Total wirelength: 1130723 um
   [INFO RSZ-0038] Inserted 190 buffers in 131 nets.                        (repair_design on the global route)
   setup: -646.440 -> -46.059 ps at u_writer.wr_data[784]                   (repair_timing, 193 buffers, 267 resized)
   hold:  -178.871 -> -11.246 ps at u_issue_interface.input_valid           (repair_timing -hold)

For comparison, the first build's base stage on the scalar views (run lancers_oc-14) read -1 ps and 0 ps after
the tree, 0 overflow after 25 extra iterations with 1,120,469 um, and -13 ps setup and -81 ps hold after the
global route's repair. The rewritten views therefore cost the flow nothing it could not repair at these stages;
the setup miss left at global route is of the size that the first build's scripted ECO rounds closed. The trial
was stopped at the start of its detailed route, to leave the cores to the clean build.
