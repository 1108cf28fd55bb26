Whole sign-off run on trial8
============================

Run trial8 is the frozen RTL (``86956dc``) built with the flow at ``485c097``,
which keeps a buffer on every input pin. It follows trial6, whose sign-off run
failed only the port buffer item of the electrical check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 573 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Timing repair after the clock tree had removed the buffer that the repair
stage had put on ``rst_n``. The repair stage now adds a buffer wherever one is
missing and marks each pin's net so that no later repair removes it.

The sign-off command ran every check on the layout of trial8:

.. code-block:: text

   PASS  size         2 of 2 items passed, 67 s
   PASS  placement    4 of 4 items passed, 75 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  crossings    8 of 8 items passed, 224 s
   PASS  macros       19 of 19 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  rtl          6 of 6 items passed, 501 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  parasitics   3 of 3 items passed, 570 s
   PASS  electrical   13 of 13 items passed, 571 s
   PASS  slack        42 of 42 items passed, 581 s
   PASS  corners      11 of 11 items passed, 581 s
   PASS  lvs          7 of 7 items passed, 636 s
   PASS  power        4 of 4 items passed, 1144 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  mutants      2 of 2 items passed, 1352 s
   PASS  routing      6 of 6 items passed, 1356 s
   PASS  ir           2 of 2 items passed, 1393 s

Worst slack by mode and corner, from the run's figures, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +0.164
     - +0.022
   * - func
     - TT
     - +0.290
     - +0.015
   * - func
     - FF
     - +0.330
     - +0.009
   * - shift
     - SS
     - +0.013
     - +0.022
   * - shift
     - TT
     - +0.147
     - +0.015
   * - shift
     - FF
     - +0.223
     - +0.009

The worst shift path runs from ``rst_n`` through the reset bypass to
``snp_ready``, held by the reset's one-period bound less the port's budget. The
drop analysis at the bump feed points read 1.72% (12.1 mV) on VDD and 1.12%
(7.8 mV) on VSS at 0.70 V, against 2.4%. The maps are ``ir_VDD.png`` and
``ir_VSS.png`` (``make ir-maps``), drawn to the limit, and the highest drop lies
in the south-east over the R data path. The cells' power over the virus window
was 24.6 mW at the typical corner, with the specification's 20 mW of SRAM
power on top.

The own checks on the same layout: skew missed at the slow corner (94.4 ps with
derates, 66.7 ps without), SLVT 0.8% of 78,077 cells, 16 scan chains shifted in
the final netlist, the floorplan check clean, and the four-state reset check
passing on the RTL.

The checks on the constraints and the clock tree came last, after about an
hour, and the run ended with a pass:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3474 s
   PASS  constrained  19 of 19 items passed, 3474 s
   PASS  clocks       16 of 16 items passed, 3474 s
   PASS  sdc          23 of 23 items passed, 3476 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are in ``signoff.csv`` beside this record: power 44.6 mW
(20.0 mW of it SRAM), the drop 1.72%, the sign-off command's clock skew figure
53.1 ps, port skew 27.9 ps, clock slew 37.2 ps at typical, utilization 60.4%.
The block stays open on the project's own clock skew check.
