Closing run
===========

The closing run is one ``make signoff`` on a clean clone of commit
``e0605e2``, with an empty build folder and no ``HOME``. It rebuilt the block
from synthesis to GDS and the hand-off views, ran the whole sign-off command
with ``--record``, and then every own check. Its layout is the frozen RTL
(``86956dc``) with the clock gate copies, test enable buffers, timer-chosen
SRAM taps and the clock balance of the repair round (clock skew record).

.. code-block:: text

   PASS     layout (370 s)
   PASS     views (105 s)
   PASS     macro-libs (0 s)
   PASS     signoff (3026 s)
   PASS     ir-maps (5 s)
   PASS     four-state (1 s)
   PASS     virus-macros (1 s)
   PASS     scan-shift (5 s)
   PASS     clock-skew (29 s)
   PASS     vt-mix (2 s)
   PASS     model-compare (15 s)
   PASS     check-placed (90 s)
   PASS     check-cases (39 s)
   PASS     check-backend-cases (8 s)
   PASS     check-cases-sim (14 s)
   signoff: 15 passed, 0 failed, 0 pending

The sign-off command's verdict:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 665 s
   PASS  gatesim      24 of 24 items passed, 673 s
   PASS  power        4 of 4 items passed, 1129 s
   PASS  mutants      2 of 2 items passed, 1380 s
   PASS  drc          3 of 3 items passed, 1424 s
   PASS  ir           2 of 2 items passed, 1453 s
   PASS  clocks       16 of 16 items passed, 3017 s
   PASS  sdc          23 of 23 items passed, 3018 s
   N/A   lock         there is no ../shared/lock, so nothing was compared
   SIGNOFF PASS ptw: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone outside the project's own
folder tree. It passes in the working copy (``signoff lock``) and in CI's
function step.

Worst slack by mode and corner, from the run's figures, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +0.144
     - +0.027
   * - func
     - TT
     - +0.273
     - +0.016
   * - func
     - FF
     - +0.326
     - +0.009
   * - shift
     - SS
     - +0.023
     - +0.027
   * - shift
     - TT
     - +0.152
     - +0.016
   * - shift
     - FF
     - +0.223
     - +0.009

The worst setup path at SS in ``func`` runs from ``u_intake.alloc_valid`` to a
walker's state, and the worst in ``shift`` from ``rst_n`` through the reset
bypass to ``snp_ready``, as in trial8. The worst hold at FF is an R data input
(``m_axi_rdata[192]``) into the R skid buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - trial8
     - closing
   * - own clock skew, SS / TT / FF with derates (ps)
     - 94.4 / 75.3 / 67.4
     - 70.8 / 51.1 / 41.5
   * - the same at SS without derates, insertion delay (ps)
     - 67.1, 306.8
     - 45.3, 277.1
   * - sign-off clock skew, port skew, clock slew at TT (ps)
     - 53.1, 27.9, 37.2
     - 26.1, 11.9, 33.0
   * - global-route edges over capacity (first, after repair)
     - 0, 0 (two accepted)
     - 0, 0 (none accepted)
   * - hold buffers in the final netlist
     - 11,515
     - 6,083
   * - placed cells, utilization
     - 78,077, 60.4%
     - 72,937, 59.5%
   * - SLVT share
     - 0.8%
     - 0.8%
   * - power at the virus's activity (TT)
     - 44.6 mW
     - 46.2 mW
   * - drop VDD / VSS at 0.70 V
     - 1.72% / 1.12%
     - 1.66% / 1.45%
   * - mutants caught, all / control
     - 28 of 30 with three survivors
     - 29 of 30, 20 of 20

The power rose with the new virus stimulus (misses accepted in 67% of cycles
instead of 30%), and the VSS drop with it. The drop maps and the worst regions
are in the power virus drop record. The figures are in ``signoff.csv`` beside
this record. SRAM timing and power rest on typical-only views, so the slack
through the SRAMs, the power and the drop are estimates.

Release bars
------------

The sign-off command then ran once more with ``--release`` on the same build
(``signoff run signoff/ptw.toml --release``), where nothing may be open. Its
record check compared the figures with the ``signoff.csv`` that the closing
run had written:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3370 s
   PASS  clocks       16 of 16 items passed, 3372 s
   PASS  constrained  19 of 19 items passed, 3372 s
   PASS  sdc          23 of 23 items passed, 3373 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ptw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
