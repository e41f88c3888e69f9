Top run lancers_oc-13: signals up to M7, on both partitions' routed views
========================================================================

Run lancers_oc-13 builds the top from synthesis to the global route on the routed bank's views (run rf_bank-14,
eco variant) and, for the first time, the routed collector's views (run operand_collector-15, insertion delay
361.5 ps at SS), with signals on M2 to M7 only, as the requirements give them (``MAX_ROUTING_LAYER = M7``,
``global_route -congestion_iterations 100``), the M7 pairs of the top's grid 5.4 um apart (trial lancers_oc-12)
and the port registers' leaves delayed toward the mean after the tree. Eight threads on cores 7 to 14, commit
0e8ce34. It was stopped in the global route, which did not converge.

Clock tree
----------

The collector's clock pin now joins the tree builder's macro tree by its view's insertion delay, where on its
placed view it had been hung at the registers' mean. After the tree:

.. code-block:: text

   clock tree: 648 clock pins of port registers on clk
   clock tree: round 0, mean 533.1 ps, 26 early leaf nets, 0 late port registers
   clock tree: round 1, mean 536.5 ps, 2 early leaf nets, 0 late port registers
   clock tree: round 2, mean 536.7 ps, 0 early leaf nets, 0 late port registers
   clock tree: 28 buffers put on early port-register leaves
   clock clk at slow: 3734 register pins, insertion delay 502.9 to 680.7 ps (mean 536.7), spread 177.8 ps
   partition u_bank0: pin 316.3 ps, view's insertion delay 250.5 ps, flops at 566.8 ps
   partition u_bank1: pin 258.7 ps, view's insertion delay 250.5 ps, flops at 509.3 ps
   partition u_bank2: pin 348.6 ps, view's insertion delay 250.5 ps, flops at 599.1 ps
   partition u_bank3: pin 291.1 ps, view's insertion delay 250.5 ps, flops at 541.6 ps
   partition u_collector: pin 212.6 ps, view's insertion delay 361.5 ps, flops at 574.1 ps

The port-register step (``top_clock_delay_port_leaves`` in ``flow/lancers_oc/clock_tree.tcl``) puts a BUFx4
after the driver of each leaf whose port registers lie more than 25 ps before the registers' mean, up to three
rounds. On lancers_oc-11's tree it took the load-return input registers from 455.8 ps to within 25 ps of the
mean with 36 buffers; here 28 buffers sufficed.

The first pass through the tree's repair ended at -297.8 ps of setup (from +1.35 ps after setup repair). Hold
repair had put HB4xp67 delay cells on ``lr_data`` between the north-edge ports and their input buffers in the
west strip, over bank 0, and the step that moves cells off the macros moved them straight down to bank 0's
bottom edge, 95 um away, where each drove 23 fF back up to the strip:

.. code-block:: text

   1   23.7   94.5   78.1 1153.5 ^ lr_data[234] (in)
   1   23.3  547.7  358.3 1511.8 ^ hold13988/Y (HB4xp67_ASAP7_75t_R)
   1    8.1   65.7  138.5 1650.2 ^ input262/Y (BUFx2_ASAP7_75t_L)
   -297.8   slack (VIOLATED)

The same probably cost lancers_oc-11 its -129.9 ps on ``lr_data``. ``flow/lancers_oc/off_macros.tcl`` now moves a
hold buffer that stands on a macro beside its nearest load off the macros. With that, the tree's repair ends at
-11.5 ps of setup and +7.5 ps of hold (67 hold buffers).

Global route
------------

The denser M7 pairs took 7% of M3 and M5 (M3 1,142,655 and M5 878,304 tracks against 1,232,276 and 946,880),
and the global route did not converge. Overflowed edges in its congestion reports, every five extra
iterations:

.. code-block:: text

   iteration    5    10    15    20    25    30    35    40    45
   edges      772   303   307   132   152   113   126   121   137

Two thirds of the last edges lay in the channel between bank 3 and the collector's south-east corner (x 260 to
270 um, y 90 to 110 um), where the dispatch bus's 1,536 output buffers stand and the staging data pass east;
each edge was over by one track. The iterations grew from about one to three minutes each, and the run was
stopped after 45 (about two hours). The next run (lancers_oc-14) keeps the pairs 10.8 um apart.

Staging read data
-----------------

On the placed top (the same netlist, the trial with pairs 10.8 um apart) the staging read paths to the east
write-bus copy had +35.5 ps, with 540 ps in the wire from ``rdata_out`` across the band; on lancers_oc-11's
extracted layout the same kind of wire took about 750 ps (-101.6 ps at SS) while its global route had read
+0.56 ps. Timed with a late net derate of 1.5 the placed estimate gives 752.5 ps and -176.6 ps. The SRAM model
has no drive resistance and repair saw no slew miss on those nets, so nothing split them. The flow now times the
512 staging read nets, and the repeater chains on them, 1.4 times late (``flow/lancers_oc/derate.tcl``), so that
repair splits them; sign-off reads the constraints without it.
