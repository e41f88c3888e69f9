Top trial on the RTL with the bank's error-hit ports (lancers_oc-23)
====================================================================

A first look at the top on the RTL of commit d255abc, through the clock tree and the global route, in a working
folder of its own. It is not the top's build: the bank's views are those of run rf_bank-18, but the collector's
are written from its first ECO variant (``eco``, before the timing rounds), since the clean collector's final
variant was not built yet, and the run used six threads on cores 0 to 5 instead of the flow's twelve (``make
TOP_VIEWS=final TOP_CPUS=0-5 TOP_THREADS=6`` with the partitions' view files held as they were).

Synthesis, floorplan, placement and the clock tree ran through. The global route itself met every layer's
capacity, and its repair then added 129 buffers for slew, 191 for setup and one hold buffer, after which the
incremental global route stopped with congestion:

.. code-block:: text

   Total          6969980       1796986           25.78%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 129 buffers in 99 nets.
   [INFO RSZ-0040] Inserted 191 buffers.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion reports of the first global route's later passes (iterations 10 and 15, 245 and 215 regions) lay over
the collector in the band between the bank rows and the channel below it, x 200 to 320 um and y 96 to 156 um. The repair's final congestion was not written,
so the cause is not settled, and the trial differs from the flow's run in the collector's views and the thread
count. The next run of the top takes the clean collector's final views at the flow's thread count, and judges
the band's congestion after the repair from its report before any detailed route.
