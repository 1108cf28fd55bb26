First placements
================

The first placements took the full RTL through synthesis, floorplan, scan
swap, global placement with chain stitching, repair and detailed placement
(``make detail``), with ideal clocks, 5% OCV and 35 ps setup uncertainty.

At 32 walkers the die was 301 x 120 um and the placed WNS +42 ps. At 24
walkers (the sizing choice) the die came to 290.25 x 116.10 um from 7,802 um2
of cells and 9,329 um2 of macros at 52.2%, and the placed design reached 57%.

.. list-table::
   :header-rows: 1

   * - figure
     - 32 walkers
     - 24 walkers
   * - placed WNS (ps)
     - +42
     - +37.7
   * - TNS (ps)
     - 0
     - 0
   * - hold (ps, ideal clocks)
     -
     - +5.2
   * - instances
     -
     - 65,475 (4,966 taps and end caps)
   * - SLVT share
     -
     - 4.5%

The worst paths all ended in walker state:

.. code-block:: text

   u_intake.alloc_walker[4] -> u_walkers.g_walker[18].u_walker.state[0]   24 levels  +37.7 ps
   u_cache.l2_line[0]       -> g_walker[10].state[0]                     26 levels  +38.1 ps
   u_fabric.slot1_id[4]     -> u_cache.filter_valid[39]                  26 levels  +109 ps

About 180 ps of the worst path is wire between the intake and a distant
walker, the fan-out that the specification names as a known risk. The placed
target (WNS no worse than -60 ps) was met with margin, so no RTL path was cut
for timing at this point.
