Timing models against the routed block (trial8)
===============================================

The hand-off views were written again from the routed layout of run trial8
(``make views`` on a copy of its build, flow at commit ``477253a``), and each
corner's Liberty model was timed against the routed block itself
(``make model-compare``). The model is read as one cell in a wrapper that has
the block's ports and the interface constraints. The block is read flat, as
its final netlist with the extracted parasitics and the functional
constraints. Both are timed at SS, TT and FF, one corner in each session, and
the worst setup and hold path from and to each interface is compared.

The block's port delays count from a reference register inside it, the one
whose clock arrival lies nearest the mean. The wrapper's port delays count
from virtual clocks that arrive as that register does in the flat block (clk
at 238.8 to 284.5 ps at SS, 176.1 to 208.3 ps at TT and 141.8 to 163.9 ps at
FF, early to late), which is how a chip tree balanced to the block clocks the
neighbours. The model's own clock pins take the real clocks from the
constraints' input driver.

The first comparison at TT read the flat block's constraints before its
parasitics, so the reference register was chosen on unextracted wires, and the
view scripts did the same. Both now read the parasitics first, and the
hand-off SDC names reference registers chosen on extracted wires (for clk,
``u_walkers.g_walker[3].u_walker.partial_line[0][11]`` in place of
``u_walkers.g_walker[9].u_walker.table_base[13]``). The Liberty models did not
change, since the model writer sets the port delays aside.

.. list-table:: Model less block at TT, in ps, before and after the reference fix
   :header-rows: 1

   * - path
     - before
     - after
   * - inputs, setup
     - +3.4
     - +0.7
   * - inputs, hold
     - -5.2
     - -0.8
   * - outputs on clk, setup
     - -12.2 to -17.6
     - -7.8 to -8.1
   * - outputs on clk, hold
     - -8.5
     - -6.0 to -6.2

Worst slack of the flat block and the model's difference from it, in ps
(model less block), after the fix:

.. list-table::
   :header-rows: 1

   * - interface
     - path
     - check
     - SS block
     - SS diff
     - TT block
     - TT diff
     - FF block
     - FF diff
   * - miss
     - in
     - setup
     - 208.4
     - +0.7
     - 311.1
     - +0.7
     - 366.7
     - +0.8
   * - miss
     - in
     - hold
     - 32.3
     - -0.9
     - 21.6
     - -0.8
     - 16.1
     - -1.1
   * - miss
     - out
     - setup
     - 193.3
     - -11.1
     - 283.6
     - -7.9
     - 340.1
     - -10.0
   * - miss
     - out
     - hold
     - 145.1
     - -9.0
     - 102.6
     - -6.0
     - 79.0
     - -4.2
   * - reply
     - in
     - setup
     - 192.5
     - +0.7
     - 292.9
     - +0.7
     - 347.2
     - +0.8
   * - reply
     - in
     - hold
     - 44.8
     - -0.9
     - 26.9
     - -0.9
     - 19.4
     - -1.1
   * - reply
     - out
     - setup
     - 253.0
     - -11.2
     - 346.8
     - -8.0
     - 402.3
     - -6.5
   * - reply
     - out
     - hold
     - 61.7
     - -9.0
     - 40.9
     - -6.0
     - 30.0
     - -4.0
   * - AXI AR
     - in
     - setup
     - 158.4
     - +0.7
     - 298.5
     - +0.7
     - 379.3
     - +0.9
   * - AXI AR
     - in
     - hold
     - 39.5
     - -0.9
     - 29.2
     - -0.9
     - 25.1
     - -1.1
   * - AXI AR
     - out
     - setup
     - 203.0
     - -11.4
     - 348.1
     - -7.8
     - 417.5
     - -10.3
   * - AXI AR
     - out
     - hold
     - 57.7
     - -9.0
     - 38.1
     - -6.0
     - 27.3
     - -4.1
   * - AXI R
     - in
     - setup
     - 235.7
     - +0.7
     - 355.1
     - +0.7
     - 427.3
     - +0.8
   * - AXI R
     - in
     - hold
     - 31.3
     - -0.9
     - 22.7
     - -0.7
     - 15.7
     - -1.1
   * - AXI R
     - out
     - setup
     - 264.1
     - -11.1
     - 371.9
     - -8.1
     - 439.1
     - -10.2
   * - AXI R
     - out
     - hold
     - 93.7
     - -9.0
     - 63.0
     - -6.2
     - 46.1
     - -4.2
   * - snoop
     - in
     - setup
     - 284.8
     - +0.6
     - 347.6
     - +0.7
     - 382.0
     - +0.9
   * - snoop
     - in
     - hold
     - 33.3
     - -0.9
     - 22.8
     - -0.9
     - 14.9
     - -1.1
   * - snoop, ack
     - out
     - setup
     - 183.7
     - -11.1
     - 265.1
     - -7.9
     - 316.3
     - -10.0
   * - snoop, ack
     - out
     - hold
     - 54.9
     - -9.0
     - 35.8
     - -6.0
     - 25.3
     - -4.1
   * - APB
     - in
     - setup
     - 5,461.1
     - +0.1
     - 5,593.3
     - +0.3
     - 5,666.8
     - +0.3
   * - APB
     - in
     - hold
     - 51.6
     - -0.3
     - 36.8
     - -0.4
     - 24.7
     - -0.4
   * - APB
     - out
     - setup
     - 5,546.7
     - -13.6
     - 5,671.7
     - -10.1
     - 5,728.9
     - -8.0
   * - APB
     - out
     - hold
     - 185.0
     - -20.9
     - 124.1
     - -9.0
     - 87.2
     - -7.0
   * - resets, one-period bound
     - in
     - setup
     - 858.8
     - +424.0
     - 944.7
     - +315.2
     - 994.5
     - +252.3
   * - resets, recovery
     - in
     - setup
     - 1,087.1
     - +0.7
     - 1,105.0
     - +0.7
     - 1,114.0
     - +0.9

Inputs agree within 1.1 ps at every corner. The model's setup and hold arcs
carry the block's own derates, and its clock-to-output arcs carry none, so the
chip's derate applies to them once, as in the flat block.

Every output reads 4.0 to 20.9 ps less slack through the model. The flat
analysis removes the clock reconvergence pessimism that the launching
register's clock path shares with the reference register's, and a model has no
clock path in common with the outside, so it cannot take that credit:

.. code-block:: text

   flat, SS, apb_pready hold:  -13.1  139.7   clock reconvergence pessimism
   flat, SS, apb_pslverr hold: -21.4  131.4   clock reconvergence pessimism
   model, SS, apb_pslverr hold:  0.0  152.8   clock reconvergence pessimism
   flat, SS, apb_pslverr arrival 316.7, model 316.9

The credit is 9.8 ps on the clk outputs at SS, 6.7 at TT and 4.9 to 8.6 at FF,
and 7.3 to 21.4 ps on the APB outputs. Without it, every output agrees within
2 ps. The APB hold difference at SS is the largest because the model's worst
path ends at ``apb_pslverr``, whose flat path gets 21.4 ps of credit, while
the flat worst ends at ``apb_pready`` with 13.1 ps. The model errs on the safe
side by this amount, so nothing was changed.

The resets under their one-period bound differ by 252 to 424 ps. The bound is
a ``set_max_delay -ignore_clock_latency`` from ``rst_n`` and ``presetn``. In
the flat block the input delay still counts from the reference register's
arrival, and the worst path ends at the test bypass gate of the core reset
synchronizer (an internal path endpoint, since the gate's output is constant
with ``test_mode`` at 0). Through the model, the bound drops the wrapper's
clock latency, and the reset arcs are recovery checks against the clock pin
that already subtract the block's capture latency. The bound is therefore the
block's own and is checked on the block. Without it, the same recovery check
at the synchronizer's first flip-flop reads within 0.9 ps through the model.

Clock figures of the flat block, rising edge at the register clock pins,
counted from the constraints' input driver on ``clk``:

.. list-table::
   :header-rows: 1

   * - corner
     - latency with derates (ps)
     - without derates (ps)
     - model's clock tree path (ps)
     - worst hold inside (ps)
   * - SS
     - 225.3 to 316.1
     - 237.1 to 301.0
     - 238.0 to 302.0
     - +22.6
   * - TT
     - 166.0 to 237.2
     - 174.7 to 225.9
     - 175.5 to 226.8
     - +15.4
   * - FF
     - 130.2 to 191.9
     - 137.1 to 182.8
     - 138.0 to 183.8
     - +9.2

The model's clock tree path carries no derate and agrees with the flat
latency without derates within 1 ps. The worst hold inside the block lies on
a scan input between two walker flip-flops at every corner, and is within
0.6 ps of the sign-off command's hold figures for trial8 (+22.0, +14.8 and
+9.0 ps).

Not run or not checked: the shift mode (the models are written in the
functional mode only), the scan ports, and the eighteen pins that have no arc
in the models (``scan_en`` and ``test_mode``, held at 0, the constant AXI
fields ``m_axi_arburst``, ``m_axi_arlen`` and ``m_axi_arsize``, and the inputs
``m_axi_rresp[0]`` and ``snp_data[1:0]``, which reach no register). The SRAM
views are typical only, so the SS and FF models hold typical SRAM timing and
every figure on a path through a macro is an estimate. No chip-level tree was
built against the models. The comparison is to be run again on the closing
layout with ``make model-compare BUILD=...``.
