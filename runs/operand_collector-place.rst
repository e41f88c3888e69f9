Collector placement
===================

The collector was synthesized to 19,424 cells and 3,260 um², 5,552 of them flops. After the scan swap, the
buffer on each of its 3,714 signal ports and repair, placement measured 23,363 cells and 4,039 um², above the
plan's 3,820 um² estimate, which left out the port buffers (about 325 um²). The width stays at 150.01 um for
the 1,544 dispatch pins, two M5 tracks apart, and the height is 55.62 um, which puts the placed collector at
51.4%. The core is 1.08 um inside the die on every edge, so that the M5 and M6 straps end short of the pins and
leave every track at the edges to them.

The first pin placement stopped with:

::

   [ERROR FLW-0921] pins: 256 pins need 511 free M5 tracks on the top edge between 124.53 and 149.012 um, and 510 are free

Bank 1's bus is placed backwards from the north-east corner, and the start position counted the pins but not
the gaps between its three groups. The gaps are now counted.

Setup repair after global placement found 194 failing endpoints at -66.7 ps and closed them with 150 resized
cells, 134 of them swapped to a faster threshold voltage. Legalization left 4 endpoints failing, which the
repair on the legal placement closed.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup worst slack
     - TNS
     - Hold worst slack (fast, before the tree)
     - SLVT
   * - operand_collector-1
     - -5.8 ps
     - -13.8 ps
     - -30.9 ps
     - 0.5%
   * - operand_collector-2
     - +0.6 ps
     - 0
     - -30.9 ps
     - 0.5%

The worst path was the dispatch multiplexer, from its registered unit select to ``dsp_data`` (6 levels,
450 ps outside). The global route of operand_collector-2 then overflowed, and the pins were rearranged into
lane-pair columns (``runs/operand_collector-groute.rst``).
