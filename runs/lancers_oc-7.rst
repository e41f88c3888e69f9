Top floorplan for the new pin windows
=====================================

Run ``lancers_oc-6`` stopped in global routing at 268,481 overflow, because the banks' read buses met the
collector's pin columns sideways through 6 um channels. The partitions were then given new pin plans. Each bank
puts its read window at its own east end, the corner nearest the die's centre in every orientation, and the
collector takes banks 0 and 1 on the north-west of its edge, banks 2 and 3 on the south-west, and the dispatch bus
on the south-east, east and north-east. The top was placed on the placed partitions' views
(``make abstract-lancers_oc``, ``TOP_VIEWS=placed``) and judged by a short global route of three extra iterations
on ``3_place.odb`` at each step, with the overflow regions read by bus and by place.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Overflow
     - Where it stood
   * - 1
     - new pin windows, 10 um channels, collector 2 um east of the monitor's halo
     - 86,704 (M6 39,219)
     - 25,488 in cells with no capacity. Over the collector, write-bus segments joining bank 1's and bank 3's
       write pins, which face each other across it
   * - 2
     - the writer's register split into one copy for banks 0 and 1 and one for banks 2 and 3 (RTL), 11.5 um
       channels, a 20 um strip west of banks 0 and 2
     - 60,972
     - the strip moves the banks' read windows 13 um further east than the collector, so bank 0's jog falls from
       21 to 8 um. Dispatch over bank 3 at 10 wires a micron on M7, and the south copy's tree across the collector
   * - 3
     - M8 rows over the banks at 21.6 um instead of 10.8
     - 59,955
     - M6 gained 1.2% of its resource only
   * - 4
     - M6 and M7 adjustments of 0.15 and 0.10, dispatch pins spread over the free M7 tracks from the collector's
       first south dispatch pin, write-bus registers moved into strips along the channels before legalization
     - 47,545
     - bank 3's vertical overflow gone (5,577 to 117). Over the collector, write-bus trees from the inverters
       and buffers that drive the registers' outputs, which stayed in the middle of the band
   * - 5
     - the routed partitions' views, every driver between a write-bus register and the banks' pins moved with it
     - 46,741
     - drivers now 0 to 12 um inside the band, and a tree from there still crosses the collector's lower rows
   * - 6
     - staging SRAMs end at the band's north edge, and the strips are the channels themselves
     - not read
     - the short global route did not finish; the flow's own global route was started on this placement

The second copy of the write-bus register put 415 flops on the longest of the top's ten chains, so the top's own
flops got an eleventh chain on scan bit 74, with the ``hclk`` chain moved from bit 73 to 74.

Regions were tried first for the write-bus registers (``INCLUSIVE``): global placement left 32 of 1,078 outside,
and detailed placement failed its region check (DPL-0033) with them there. The registers and their drivers are
instead moved before legalization (``flow/lancers_oc/legalize.tcl``).

Not run
-------

The trials used three extra iterations of global routing, not the flow's thirty, and no repair.
