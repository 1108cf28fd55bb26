Power virus drop
================

The drop maps ``ir_VDD.png`` and ``ir_VSS.png`` come from the closing run's
static drop analysis (``make ir-maps``, from the sign-off command's voltage
tables), drawn in 2 um bins to the 2.4% budget, so that red would mean the
budget is reached. Macros are black.

The analysis takes the cell power of the ``virus`` run's window (1,585 to
6,289 ns) at the typical corner, 0.70 V, and the specification's SRAM power for
an access every cycle at 850 MHz, whatever the virus's own access rate.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - power each
   * - fakeram_256x128 (data)
     - 4
     - 3.0 mW
   * - fakeram7_64x256 (tag)
     - 1
     - 3.0 mW
   * - fakeram_256x64 (miss buffer)
     - 2
     - 1.5 mW
   * - fakeram7_256x34 (filter)
     - 2
     - 1.0 mW

The virus's activity in that window, as its run printed it in the closing run
(the sign-off command's bench in Verilator for the port figures, ``make
virus-macros`` in the simulator for the rest):

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - bound
   * - misses accepted per cycle
     - 0.671
     - 0.60
   * - snoops accepted per cycle
     - 1.000
     - 0.99
   * - lines returned per cycle
     - 0.802
     - 0.75
   * - data bits toggling between lines
     - 0.500
     - 0.40 to 0.60
   * - walker-cycles busy
     - 0.942
     - 0.90
   * - accesses per cycle: data, tag, miss buffer 0 / 1, filter
     - 0.032, 0.822, 0.658 / 0.320, 1.000
     - 0.025, 0.75, 0.50 / 0.20, 0.99

The bounds and the reasons why the data macros see few accesses under the virus
are in the specification, section Verification, Power virus. The power was
46.2 mW at TT, of which 20.0 mW SRAM, 5.7 mW clock and 0.1 mW leakage.

The feed points are twelve bumps on a 50 um grid, alternating VDD and VSS,
each with six feed points on the M9 straps under it:

.. code-block:: text

   bump VDD at 23.50 34.40     bump VSS at 23.50 84.40
   bump VSS at 73.50 34.40     bump VDD at 73.50 84.40
   bump VDD at 123.50 34.40    bump VSS at 123.50 84.40
   bump VSS at 173.50 34.40    bump VDD at 173.50 84.40
   bump VDD at 223.50 34.40    bump VSS at 223.50 84.40
   bump VSS at 273.50 34.40    bump VDD at 273.50 84.40

The worst 25 um regions of each rail, with the drop at 1.25 times the power,
which the resistive grid scales linearly (limit 3%):

.. code-block:: text

   VDD worst drop 11.65 mV (1.66% of 0.7 V)
   VDD region x 250-275 um, y 0-25 um: 11.65 mV, 1.66% (2.08% at 1.25 times)
   VDD region x 225-250 um, y 0-25 um: 10.09 mV, 1.44% (1.80% at 1.25 times)
   VDD region x 250-275 um, y 25-50 um: 10.02 mV, 1.43% (1.79% at 1.25 times)
   VSS worst drop 10.17 mV (1.45% of 0.7 V)
   VSS region x 200-225 um, y 0-25 um: 10.17 mV, 1.45% (1.82% at 1.25 times)
   VSS region x 225-250 um, y 0-25 um: 9.11 mV, 1.30% (1.63% at 1.25 times)
   VSS region x 175-200 um, y 50-75 um: 8.21 mV, 1.17% (1.47% at 1.25 times)

The worst regions lie over the R data path in the south-east, below the data
SRAMs, between the bump rows at y = 34.4 um and the south edge. At 1.25 times
the virus's power the worst drop is 2.08% on VDD and 1.82% on VSS, against 3%.
These figures rest on the specification's SRAM power and typical-only SRAM
views, so they are estimates.
