Frozen RTL, first whole sign-off
================================

Run trial6 took the frozen RTL (commit ``f9dd092``) from synthesis to GDS and
the hand-off views, and then through one whole sign-off run in both modes at
every corner (``signoff run`` with the build of this run).

Two changes ahead of it came from the sign-off runs on trial1 and trial4. The
crossings check found the raw reset pins reaching thousands of registers,
because synthesis had merged the reset synchronizer's test bypass multiplexer
into the logic it fed, with the pin kept in a redundant term. The bypass is now
an OR of the pin into the synchronized reset, which passes the pin in test mode
(a low pin has already cleared the synchronizer) and reaches no logic otherwise.
A first answer kept the synchronizers as modules of their own in synthesis,
which passed the crossings, but every gate-level run of that netlist failed in
the sign-off command at its first APB read, while the simulator ran the same
netlist through the reset run cleanly and both equivalence checks proved it. The
synchronizers are flattened again.

.. list-table::
   :header-rows: 1

   * - figure
     - trial4
     - trial6
   * - synthesized cells
     - 59,447
     - 59,141 (17,685 um2 with the macros' Liberty area)
   * - placed WNS / hold (ps, ideal clocks)
     -
     - +60.1 / +2.5
   * - after the tree and repair
     -
     - +137.8 / +8.1
   * - global route overflow (first, after repair)
     - 2, 2
     - 0, 0
   * - detailed route violations
     - 0
     - 0
   * - final setup / hold (ps, extracted)
     - +61.8 / +8.9
     - +145.8 / +9.7
   * - final cell area (um2)
     -
     - 20,801 (60%)
   * - SLVT share
     -
     - 0.9% of 78,484 cells
   * - clock skew, slow / typical / fast, with derates (ps)
     - 72.7 / 57.3 / 48.8
     - 94.0 / 75.8 / 67.4
   * - the same without derates (ps)
     - 44.9 / 36.8 / 32.4
     - 66.7 / 55.3 / 51.1

The skew at the slow corner misses the 80 ps target in this run. The tree
builder reports its own skew as 34.6 ps, with 24.5 ps more expected from
routing, and the register that is earliest (a walker's ungated flop) and the
latest (a walker's flop behind its clock gate, u_walkers.g_walker[8]
fetch_place_q) show that the gated branches are balanced coarsely against the
free ones. The 5% derates add about 27 ps on 306 ps of insertion delay. A
tighter tree bound (20 ps) was tried earlier and gave the same skew with 57 ps
more insertion delay, and forbidding skew on purpose changed nothing in the
tree. The item stays open.
