Global route at the data SRAM edges
===================================

After the throughput and intake changes, global routing no longer closed at
zero overflow, although detailed routing had closed with no violation on every
earlier layout. Each run left one or two gcell edges one track over their
adjusted capacity, always in a gcell cut by the edge of a data SRAM:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges over (first route / after repair)
     - places (x, y in um)
   * - trial1
     - 16 um pair channels
     - 0 / 0
     -
   * - trial2
     - RTL with the deepest-follow intake and the full miss buffer fix
     - 0 / 1
     - (148.8, 88.4), west edge of the west data SRAM
   * - trial3
     - 10 um between the tag and data SRAMs
     - 2 / not reached
     - (235.4, 92.3) and (165.9, 92.9), pin edges of the outer data SRAMs
   * - trial4
     - 3 um macro halos
     - 2 / not reached
     - (148.2, 83.8) and (164.7, 91.8), both edges of the west data SRAM

The router's report for each reads, for example:

.. code-block:: text

   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   comment: capacity:8 usage:9 congestion:1

A gcell of 0.57 um that the macro's edge cuts keeps only its M6 tracks for
horizontal wires (8 tracks), since the macro obstructs M1 to M4. The west data
SRAM faces its pins east into its pair's channel, so the lookup stage's wires
to its address and enable pins cross it on M6 and change layer at both of its
edges. Wider channels, a wider gap to the tag SRAM and wider halos each moved
the edge but did not remove it, and the earlier back-end runs found the same
with global-route adjustments from 0.2 to 0 on M2 to M4.

Since the router reports free tracks on every such edge, the flow now carries
up to two of them on to detailed routing (``overflow_accepted`` in the back-end
settings), and detailed routing must then close with no violation. Any edge
short of real tracks, or a third edge, still stops the stage. This departs from
the rule of starting detailed routing only at zero overflow, and stays open in
the README. Aligning the data SRAMs' edges to the gcell grid, or turning the
west data SRAM so that its pins face the lookup stage, are the candidate fixes.

The edges came back with the copied clock gates of the skew work: an attempt
with the SRAM clock buffers chosen by the timer (e7 in the clock skew record)
stopped at five edges after repair, each over its adjusted capacity by one
track with free tracks beside it:

.. code-block:: text

   comment: capacity:3 usage:4 congestion:1
   bbox = (181.2600, 92.9100) - (181.8300, 93.4800) on Layer -
   comment: capacity:10 usage:11 congestion:1
   bbox = (235.9800, 94.0500) - (236.5500, 94.6200) on Layer -

Both lie at the pin edge of a data SRAM (x = 181.44 and 236.74 um), in gcell
rows that an M6 strap pair crosses (pairs at y = 1.593 + 5.4 k um, here
93.39 um). Over a macro and in the gcell that its edge cuts, M6 is the only
horizontal layer left, and a strap row keeps three to eight of its tracks, so
the 5% reserve took a whole track out of each. The reserve on M4 to M7 is now
0 (M2 and M3 keep 5%), and global route again stops on any edge over capacity.
The same placement then routed with no edge over capacity, before and after
repair, and detailed routing closed with no violation (r2 in the clock skew
record):

.. list-table::
   :header-rows: 1

   * - layer reserve (M2, M3 / M4 to M7)
     - edges over, first route / after repair
     - detailed route violations
   * - 0.1 / 0.05 (e7)
     - 0 / 5
     - not reached
   * - 0 / 0 (r1)
     - 0 / 0
     - 0
   * - 0.05 / 0 (r2, kept)
     - 0 / 0
     - 0
