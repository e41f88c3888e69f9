Top base-flow trial on the partitions' clock-tree views (lancers_oc-28)
=======================================================================

While the partitions were built again, the top's clock-tree and global-route steps were tried on views written
from the partitions' clock-tree databases (``4_cts.odb`` of rf_bank-20 and of the collector's rebuild, with
``flow/lancers_oc/abstract.tcl``, one corner a session), in a scratch build, three threads on cores 12 to 14,
``TOP_VIEWS=placed``. These views are not the final ones; the trial judges the steps, not the top's figures.

Clock tree (``flow/lancers_oc/cts_post.tcl`` with ``top_clock_shortcut_detours``):

.. code-block:: text

   clock tree: 648 clock pins of port registers on clk
   clock tree: 0 drivers of late port registers' branches stand 30 um or more from their load
   clock tree: round 0, mean 443.7 ps, 25 early leaf nets, 3 late port registers
   clock tree: 38 buffers put on early port-register leaves
   clock clk at slow: 3608 register pins, insertion delay 404.7 to 554.1 ps (mean 448.9), spread 149.4 ps
   worst slack max 1.85, worst slack min 8.51 (after the tree's repair, 1,383 hold buffers)

The detour step ran and found no driver to move on this tree; the tree of lancers_oc-27, on the final views, had
one (port skew +53.3 ps).

Global route: the route itself ended without overflow (1,103,618 um, 43 minutes). Setup before repair read
-122.1 ps and hold -19.4 ps. The repair then stopped in ``repair_design``'s incremental route, in each trial after about 22,000
nets into it:

.. list-table::
   :header-rows: 1

   * - Repair
     - Result
   * - ``groute_post.tcl`` with 20% slew and capacitance margins and 40 ps of setup
     - GRT-0183, heap underflow during 3D maze routing, on ``net16512``
   * - ``groute_post.tcl`` with 40 ps of setup, no slew or capacitance margin
     - GRT-0183 on ``net16413``
   * - the same, with the 14 nets' non-default rules taken off first
     - GRT-0183 on ``net16413``
   * - the flow's stock repair (``SKIP_INCREMENTAL_REPAIR=0``)
     - GRT-0183 on ``net16413``

Both nets are made by the repair itself. The stop does not come from the new repair sequence, since the stock
one stops on the same net. Run lancers_oc-27's stock repair on the final views had passed. The committed flow
keeps the 40 ps setup margin without slew and capacitance margins; it has no global-route result yet.
