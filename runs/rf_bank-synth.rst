Bank synthesis and the SLVT share
=================================

The first bank synthesis mapped with all three threshold voltages (``ASAP7_USE_VT = LVT RVT SLVT``). ABC
took SLVT cells for 38% of the logic, and after placement and repair the share was still 30.5%, against the
specification's 25% at most:

::

   synth_stat:  SL 5393 38.1%   L 3853 27.2%   R 4915 34.7%
   place:       threshold voltages: LVT 5962, RVT 4865, SLVT 4754 (30.5%)

ABC picks the fastest cell of equal area, so it spends SLVT on paths that do not need it. Synthesis now maps
with SLVT barred (``SYNTH_DONT_USE`` in ``flow/common/dont_use.mk``), and repair may still swap to SLVT where a
path misses. A later revision of the bank RTL, mapped with SLVT allowed, came to 20% at synthesis and 15.9%
after placement, so the bar is a margin for the clock tree and hold repair more than a cure.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Cell area after synthesis
     - SLVT at synthesis
     - SLVT after placement
     - Setup worst slack after placement
   * - rf_bank-1
     - SLVT allowed, first RTL
     - 2,101 um²
     - 38.1%
     - 30.5%
     - +32 ps
   * - rf_bank-2
     - SLVT allowed, later RTL
     - 2,382 um²
     - 20.0%
     - 15.9%
     - +26 ps
   * - rf_bank-3
     - SLVT barred, same RTL as rf_bank-2
     - 2,380 um²
     - 0%
     - 0.1%
     - +7 ps (wider outline)
   * - rf_bank-6
     - SLVT barred, current RTL
     - 2,394 um²
     - 0%
     - 0.0%
     - +8 ps

On the same RTL the bar left the cell area unchanged. The slack after placement fell by about 20 ps, though
rf_bank-3 also had a new outline, so the two causes are not separated. Repair has needed no SLVT cell so far.
The collector is mapped the same way and has 0.5% SLVT after placement.
