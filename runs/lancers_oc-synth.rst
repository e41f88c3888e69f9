Top synthesis
=============

``make synth-lancers_oc`` synthesizes the top's own RTL (``rtl/common``, ``rtl/top``) at the slow corner with
the shared ASAP7 settings. The banks, the collector, the monitor and the staging SRAMs are read from their
Liberty views, so they stay as blocks.

::

   14797 cells, of which 14783 standard cells (1969.5 um2) and 14 blocks
   flops 3295, of which 8 DFFASRHQNx1 (the reset synchronizers)
   SLVT 3010 of 14783 standard cells (20.4%)

The count is 14% over the plan's 13,000 and well inside the 26,000 that sign-off allows for the top.

After the floorplan the scan swap replaced 3,219 flops by scan flops and kept the first stage of the two data
synchronizers off the chains:

::

   scan: swapped 3219 flops for scan flops, kept 2 off the chains
   scan:   kept u_ahb_slave.u_acknowledge_sync.stage1$_DFF_P_
   scan:   kept u_control_registers.u_request_sync.stage1$_DFF_P_

The eight reset synchronizer flops have no scan twin and stay plain, as the plan says.
