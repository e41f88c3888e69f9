Bank timing views against sign-off
==================================

The top times each bank through a Liberty view per corner, which ``flow/common/views.tcl`` writes from the
routed database (``make abstract-rf_bank``). On rf_bank-9 the session that wrote the slow view reported +45 ps
where the bank's sign-off read -28.5 ps. That sign-off figure was an internal path (queue to SRAM 1 write data),
which a view never holds, but the same session also misjudged the port paths. On rf_bank-13 it reported:

.. list-table::
   :header-rows: 1

   * - Worst slack
     - View session before the fix
     - View session after the fix
     - Sign-off
   * - setup at SS
     - +36.9 ps (``ready``)
     - +10.4 ps (``rd_data[185]``)
     - +10.7 ps (``rd_data[185]``)
   * - hold at SS
     - -25.5 ps
     - +18.7 ps
     - +19.9 ps
   * - setup at FF
     - +120.7 ps
     - +79.4 ps
     - +79.3 ps
   * - hold at FF
     - -40.3 ps (``rd_row[5]``)
     - +1.7 ps (``rd_row[5]``)
     - +1.9 ps (``rd_row[5]``)

Cause
-----

The session extracted the routed wires with ``extract_parasitics`` and never read them back. The extraction fills
the extractor's own store and leaves the timer's nets bare, so every arc of the view was written with wires of
zero delay:

::

   report_parasitic_annotation      (before the fix)
   Found 21474 unannotated drivers.

Three smaller differences from sign-off came on top. The technology LEF has no via resistance, and sign-off's
extraction gives each cut the kit's value (17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5). Every data input kept
the SDC's BUFx4 driving cell, and ``write_timing_model`` counts that cell's delay into the input's arcs, which
the top then counts again with its own driver (about 10 ps at SS and 4 ps at FF). The constraints were read
before the wires, so the register chosen for the mean clock arrival was not the one nearest the mean on the
extracted layout. That moved only the session's own report: a slow view written with the constraints read after
the wires came out identical.

Fix
---

``flow/common/views.tcl`` now gives the cuts the kit's via resistances from its ``setRC.tcl``, extracts, writes
``build/LEVEL/views/LEVEL_CORNER.spef`` and reads it back, and then reads the constraints with no driving cell on
any port. It reads the SPEF once more after the constraints, as sign-off does, and logs the annotation count.
The 66 drivers left unannotated are the clock tree's dummy loads and tie cells, whose outputs have no wire.

Comparison
----------

The paths were timed again in a session of their own on sign-off's layout and its SS and FF parasitics
(``build/signoff_rf_bank`` of rf_bank-13), with the constraints read as sign-off reads them. For an input the
figure is the setup or hold requirement at the pin against the clock edge at ``clk``: the internal data delay,
less the clock's delay from ``clk`` to the register, plus the library check and the reconvergence credit. For an
output it is the delay from the clock edge at ``clk`` to the pin. The view's value is its arc at the path's edge,
with 5 fF on outputs. The views after the fix were written from the same ``final.odb`` into a scratch folder.

.. list-table:: Slow views against sign-off at SS
   :header-rows: 1

   * - Port and check
     - Sign-off
     - Sign-off without derates
     - View before the fix
     - View after the fix
   * - ``wr_valid`` setup (to the input clock gate)
     - 196.8 ps
     - 185.5 ps
     - 163.3 ps
     - 187.4 ps
   * - ``rd_valid`` setup (to SRAM 0)
     - 225.2 ps
     - 199.7 ps
     - 130.4 ps
     - 204.3 ps
   * - ``rd_row[5]`` setup (to SRAM 0)
     - 148.6 ps
     - 126.7 ps
     - 51.8 ps
     - 131.1 ps
   * - ``rst_n`` setup
     - 115.0 ps
     - 92.2 ps
     - 67.3 ps
     - 96.4 ps
   * - ``rd_data[185]`` clock to output
     - 413.5 ps
     - 393.8 ps
     - 238.2 ps
     - 393.2 ps
   * - ``rd_hold`` clock to output
     - 356.7 ps
     - 339.7 ps
     - 261.2 ps
     - 330.6 ps
   * - ``ready`` clock to output
     - 398.6 ps
     - 379.6 ps
     - 319.7 ps
     - 384.0 ps
   * - ``commit_valid`` clock to output
     - 361.5 ps
     - 344.3 ps
     - 285.6 ps
     - 348.6 ps

.. list-table:: Fast views against sign-off at FF
   :header-rows: 1

   * - Port and check
     - Sign-off
     - Sign-off without derates
     - View before the fix
     - View after the fix
   * - ``wr_valid`` hold (to ``beat_valid``)
     - 37.4 ps
     - 26.3 ps
     - 27.8 ps
     - 24.9 ps
   * - ``rd_valid`` hold (to the check SRAM)
     - 81.3 ps
     - 70.5 ps
     - 84.4 ps
     - 69.0 ps
   * - ``rd_row[5]`` hold (to SRAM 3)
     - 90.8 ps
     - 80.3 ps
     - 98.6 ps
     - 78.8 ps
   * - ``rst_n`` hold
     - 77.5 ps
     - 68.5 ps
     - 70.9 ps
     - 67.3 ps
   * - ``rd_data[185]`` earliest clock to output
     - 200.4 ps
     - 210.9 ps
     - 132.7 ps
     - 221.6 ps
   * - ``ready`` earliest clock to output
     - 184.8 ps
     - 194.5 ps
     - 169.7 ps
     - 205.5 ps
   * - ``rd_valid`` setup (to SRAM 7)
     - 151.6 ps
     - 135.8 ps
     - 83.6 ps
     - 137.1 ps
   * - ``rd_data[185]`` clock to output
     - 231.8 ps
     - 220.7 ps
     - 131.7 ps
     - 223.3 ps

Before the fix the views were short by the bank's wires: up to 175 ps on the read data at SS, 95 ps on the read
command's setup, and their clock tree paths read 117 to 192 ps at SS instead of 161 to 218 ps. After it, every
arc lies within 5 ps of sign-off timed without its derates, at both corners and on the ten inputs and eight
outputs compared, which add ``wr_data``, ``wr_mask``, ``wr_row``, ``write_age``, ``inject_arm``, ``rd_data[0]``,
``wr_credit``, ``single_count[0]`` and ``inject_done`` to those in the tables. The exceptions are ``rd_hold``'s
clock to output at SS, 9.1 ps short, and the earliest clock to output.

What remains
------------

- ``write_timing_model`` sets the derates aside while it writes, so the views carry no OCV. The top's derates
  reach the clock-to-output arcs, which a small session with the slow view confirmed (``ready`` grew by 5%), but
  not the setup and hold checks of the inputs. Against sign-off, the inputs' setup arcs are 9 to 21 ps short at SS
  and 7 to 15 ps at FF, and their hold arcs 16 to 23 ps short at SS and 7 to 12 ps at FF. Both errors are
  optimistic at the top.
- The view has one clock-to-output table for the earliest and the latest arrival, from the latest path. After the
  top's early derate, the earliest output arrival still reads 16 to 19 ps late at SS and about 10 ps late at FF,
  which is optimistic for hold at the top's registers that take the bank's outputs.
- The views' clock tree paths grow by 22 to 44 ps: the slow view's from 116.8 to 192.0 ps to 161.2 to 217.7 ps,
  the fast view's from 65.9 to 106.8 ps to 96.2 to 130.0 ps. The top's tree, balanced on the old views, needs
  balancing again on the new ones.

Flat timing across the levels sees all of these. The placed views of ``flow/lancers_oc/abstract.tcl`` time on
estimated wires that reach the timer, but they keep the BUFx4 on the data inputs, so their input arcs carry the
driver as well. Only the slow and fast views were written again, the typical view and the abstract were not, and
the top was not timed on the new views.
