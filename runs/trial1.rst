First full pass on the current RTL
==================================

The RTL after the throughput, power-on reset and hazard changes (commit
``fa94306``) went from synthesis to GDS (``make backend BUILD=build/trial1``)
with the SRAM pair channels at 16 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 8,582 um2 of cells, 9,329 um2 of macros
   * - die
     - 297.0 x 118.8 um (432 rows), 52% starting utilization
   * - placed WNS (ideal clocks)
     - +3.1 ps, hold +2.6 ps
   * - after the tree and repair
     - +0.6 ps, hold +8.0 ps
   * - global route overflow
     - 0, and 0 after repair
   * - detailed route
     - 0 violations, 0 antenna violations
   * - final (extracted)
     - setup +43.5 ps, hold +8.9 ps, no slew, capacitance or fanout violation
   * - clock skew (own check)
     - 72.7 / 57.3 / 48.8 ps with derates at slow / typical / fast (44.9 / 36.8 / 32.4 ps without), insertion 316 / 235 / 189 ps
   * - SLVT share (own check)
     - 3.3% of 75,551 cells

The wider channels removed the overflow at the data macros' pin edges, and the
skew stayed under 80 ps at every corner. The whole sign-off run on this layout
is recorded in the sign-off record.
