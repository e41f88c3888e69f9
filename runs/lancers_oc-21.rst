Top run lancers_oc-21: a drop round planned by script, tried on the first build's fourth round
=============================================================================================

The first build met the drop limit only after a round planned by hand from sign-off's drop maps
(``eco_round6.tcl``, run lancers_oc-18), which names that build's cells and cannot replay on a clean build. This
run tried its scripted successor, ``flow/lancers_oc/eco_drop.tcl`` (commit 36dcf36, ``make eco6-lancers_oc``), on
the same input: the first build's fourth-round layout (``eco5``), outside the clean build, in a variant of its own
(``drop_test``), with four threads.

The plan reads sign-off's drop analysis of the layout (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv`` and
``power/instances.tsv``) and the grid's stacks from the database (each via from M2 up). On each rail segment
between two stacks, or past the last one, whose worst cell is over the target (1.4%), it moves the cells with the
largest power times distance to the nearer stack beside that stack, until that sum falls by the segment's rise
over the target with 0.05% to spare. It leaves the clock tree, cells under 1 uW, cells more than 10 um from a
stack and cells with under 30 ps of setup, and guides the moved cells' nets that span more than 30 um.

Input map
---------

Sign-off with ``--only power,ir`` on the fourth round, first from a copy of the configuration outside
``signoff/``, which counted the partitions with their Liberty power alone (101.7 mW), then with the project's
configuration (``-D layout=...``), which counts each partition with its own run (415.2 mW). Both read the same
worst cells, since the partitions feed from their own stacks:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.6771 % (at most 1.5), 11.7 mV at rebuffer16182 (162.918, 139.05)
        fail drop/VSS: 1.5247 % (at most 1.5), 10.7 mV at output2070 (288.603, 101.52)

The plan was made on the first map.

Plan
----

.. code-block:: text

   eco drop: 10 rail segments over 1.4%
   eco drop: VDD rail at 139.050 um, x 154.288 to 348.688: 1.677% (least 0.108%), 2 cells take 34% of its share
   eco drop: VDD rail at 101.790 um, x 283.888 to 294.688: 1.573% (least 0.484%), 7 cells take 23% of its share
   eco drop: VDD rail at 101.790 um, x 316.288 to 327.088: 1.568% (least 0.490%), 6 cells take 21% of its share
   eco drop: VDD rail at 169.290 um, x 337.888 to 348.688: 1.558% (least 0.189%), 4 cells take 17% of its share
   eco drop: VSS rail at 101.520 um, x 282.8 to 293.6: 1.525% (least 0.343%), 5 cells take 18% of its share
   ...
   eco drop: 36 cells move, 47 nets take guides of their own

The cells are those that the hand round chose (the repeaters ``rebuffer16182`` and ``rebuffer16266`` west of the
collector, the dispatch output buffers in the channels' rows below and above it) and a few more, among them seven
cells of the west band's rows at y 164 to 168 um, whose rails have no stack between x 23.6 and 142.4 um. The plan's
own timing estimate of the moved cells' nets is not a judge: it read setup -750.8 ps and hold -52.1 ps, with no
setup violator listed, where the routed result below met both.

Route and result
----------------

.. code-block:: text

   eco: 36 cells placed or resized
   eco: 72 nets lose their wires
   eco: 47 nets take guides of their own
   Number of violations = 3247, 237, 150, 85, 1, 1, 0                       (1 h 01 min, four threads)
   eco after: setup at slow 12.6 ps, hold 4.8 ps, port skew -36.0 ps          (before: 12.0 ps, 5.1 ps, -35.9 ps)
   PASS  ir           2 of 2 items passed
        pass drop/VDD: 1.4416 % (at most 1.5), 10.1 mV at u_bank1 (320.268, 225.315)
        pass drop/VSS: 1.4699 % (at most 1.5), 10.3 mV at u_bank2 (113.196, 47.392)
   figures: power_mw=415.23

The worst cells are now the banks' own pins, as in the first build's signed-off layout (1.46% and 1.47%, run
lancers_oc-19), and the worst of the top's own cells read 1.40% on VDD (``output912``) and 1.39% on VSS
(``output946``), both in the row below the collector. This run was not signed off in full: only power and the drop
were judged. On a clean build the round runs after the fourth, on that build's own map.
