First back end
==============

The clock tree, repair at both corners, routing, the ECO round, fill and GDS
ran end to end on the placed 24-walker design (``make backend``), on a die of
290.25 x 116.10 um.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 11,677 sinks, latency 247 to 274 ps, tree skew 26.9 ps
   * - repair after the tree
     - 7,957 hold buffers, mostly on scan paths from one flop's output to the next flop's scan input
   * - global route
     - 0 overflow, then 1 to 4 gcell edges over capacity after repair
   * - ECO round
     - hold +1.2 to +7.4 ps, 1,419 buffers, DRC 0
   * - final (extracted)
     - setup +64.7 ps, hold +7.4 ps, 19,878 um2 (61%)

Every overflowing edge lay at a data SRAM edge (x = 150.5, 167.6, 224.6 and
241.1 um), in gcells of 3 to 8 tracks. Each data macro has about 270 pins on
M4 along its channel side, and the 10 um channel of each mirrored pair also
holds about five hold buffers for each SRAM input. Global-route adjustments of
0.2, 0.1, 0.05 and 0 on M2 to M4 all left 1 to 6 edges over.

The clock skew check read 85.4 ps at the slow corner with derates (59.7 ps
without), against 80 ps. A tree bound of 20 ps in place of 40 ps gave the same
skew with 57 ps more insertion delay, so the bound stayed at 40 ps.

Fix for the next run: each pair's channel widened from 10 to 16 um.
