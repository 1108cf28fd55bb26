Walker count from the first synthesis
=====================================

The specification sets ``WALKERS`` after the first synthesis to the value
within 24 to 48 whose synthesized cell count lies nearest 48,000. Synthesis ran
at the slow corner with registers kept (``make sizing``, RTL at commit
``7cd0b09``, before the throughput changes).

.. list-table::
   :header-rows: 1

   * - WALKERS
     - cells
     - registers
     - cell area (um2)
   * - 24
     - 53,731
     - 11,764
     - 16,930
   * - 28
     - 58,060
     -
     - 17,543
   * - 32
     - 63,024
     - 13,404
     -
   * - 36
     - 67,425
     -
     - 18,812
   * - 40
     - 72,981
     -
     - 19,499
   * - 44
     - 77,627
     -
     - 20,110
   * - 48
     - 81,518
     -
     - 20,716

Each walker costs about 1,180 cells on a base of about 25,000, so even the
smallest allowed count lies 12% above the planned 48,000. ``WALKERS`` is set
to 24, and the size is reported as it is. Nothing was padded or cut.
The cell area column is the synthesis report's, which counts the macros'
Liberty area as well.
