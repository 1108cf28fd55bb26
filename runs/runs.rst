Runs
====

Every run that decided something, in order. Slack is at the slow corner for
setup and the fast corner for hold, in ps, from the flow's own timing report
of the stage named (placement figures with ideal clocks, later ones with the
built tree and, from routing on, extracted wires). Area is the standard cell
area from the flow's report. A record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `sizing <sizing.rst>`_
     - ``7cd0b09``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,802 at 24 walkers
   * - `place-w32 <place_first.rst>`_
     - ``7cd0b09``
     - detailed placement
     - +42
     - 0
     -
     -
     -
     -
   * - `place-w24 <place_first.rst>`_
     - ``6647b26``
     - detailed placement
     - +37.7
     - 0
     - +5.2
     -
     -
     - 18,698
   * - `backend-first <backend_first.rst>`_
     - ``4eb46ea``
     - GDS
     - +64.7
     - 0
     - +7.4
     - 4
     - 0
     - 19,878
   * - `trial1 <trial1.rst>`_
     - ``fa94306``
     - GDS
     - +43.5
     - 0
     - +8.9
     - 0
     - 0
     - 19,600 placed
   * - `trial2 <route_overflow.rst>`_
     - ``a255800``
     - global route
     - 
     - 
     - 
     - 1
     - 
     - 
   * - `trial3 <route_overflow.rst>`_
     - ``a3c75fc``
     - global route
     - 
     - 
     - 
     - 2
     - 
     - 
   * - `trial4 <route_overflow.rst>`_
     - ``ac3fa08``
     - GDS and views
     - +61.8
     - 0
     - +8.9
     - 2 (accepted)
     - 0
     - 
   * - `trial6 <freeze.rst>`_
     - ``f9dd092``
     - GDS, views and a whole sign-off run
     - +145.8
     - 0
     - +9.7
     - 0
     - 0
     - 19,640 placed, 20,801 final
   * - `trial8 <signoff_trial8.rst>`_
     - ``485c097``
     - GDS, views and a whole sign-off run
     - +153.2 (sign-off +164)
     - 0
     - +9.2 (sign-off +9.0)
     - 0
     - 0
     - 20,788 final
   * - `e1 <clock_skew.rst>`_
     - tree step variant on ``fff73fa``
     - GDS
     - +122.3
     - 0
     - +9.7
     - 1 (accepted)
     - 0
     - 20,706 final
   * - `e2 <clock_skew.rst>`_
     - tree step variant on ``fff73fa``
     - GDS
     - +147.3
     - 0
     - +9.0
     - 1 (accepted)
     - 0
     - 20,790 final
   * - `e4 <clock_skew.rst>`_
     - tree step variant on ``fff73fa``
     - GDS
     - +147.3
     - 0
     - +9.0
     - 1 (accepted)
     - 0
     - 20,790 final
   * - `e5 <clock_skew.rst>`_
     - tree step variant on ``fff73fa``
     - GDS
     - +103.0
     - 0
     - +10.1
     - 0
     - 0
     - 20,610 final
   * - `e6 <clock_skew.rst>`_
     - tree step variant on ``fff73fa``
     - GDS
     - +144.1
     - 0
     - +10.3
     - 0
     - 0
     - 20,569 final
   * - `e7 <route_overflow.rst>`_
     - ``c74e583`` flow, 5 threads
     - global route
     -
     -
     -
     - 5 (stopped)
     -
     -
   * - `r1 <route_overflow.rst>`_
     - ``c74e583`` flow, no reserve
     - GDS
     - +73.7
     - 0
     - +10.1
     - 0
     - 0
     - 20,638 final
   * - `r2 <clock_skew.rst>`_
     - ``a2bfc7a`` flow, 5 threads
     - GDS
     - +108.0
     - 0
     - +10.0
     - 0
     - 0
     - 20,612 final
   * - `trial9 <clock_skew.rst>`_
     - ``a2bfc7a``
     - GDS and a whole sign-off run (electrical failed)
     - +108.0
     - 0
     - +10.0
     - 0
     - 0
     - 20,612 final
   * - `trial10 <clock_skew.rst>`_
     - ``1aca68a``
     - GDS, sign-off electrical and slack
     - +113.5
     - 0
     - +10.1
     - 0
     - 0
     - 20,611 final
   * - `trial12 <clock_skew.rst>`_
     - test enable buffers on ``1aca68a``
     - GDS
     - +136.3
     - 0
     - +9.8
     - 0
     - 0
     - 20,419 final
   * - `trial13 <clock_skew.rst>`_
     - balance variant on ``1aca68a``
     - GDS
     - +136.3
     - 0
     - +8.5
     - 0
     - 0
     - 20,423 final
   * - `trial15 <clock_skew.rst>`_
     - balance variant on ``1aca68a``
     - GDS, sign-off electrical and slack
     - +131.3
     - 0
     - +9.8
     - 0
     - 0
     - 20,430 final
   * - `trial16 <clock_skew.rst>`_
     - balance variant on ``1aca68a``
     - GDS
     - +126.8
     - 0
     - +9.8
     - 0
     - 0
     - 20,452 final
   * - `trial17 <clock_skew.rst>`_
     - balance variant on ``1aca68a``
     - GDS
     - +132.0
     - 0
     - +9.8
     - 0
     - 0
     - 20,436 final
   * - `trial18 <clock_skew.rst>`_
     - ``44cf63b``
     - GDS
     - +126.5
     - 0
     - +9.8
     - 0
     - 0
     - 20,458 final
   * - `closing <signoff_closing.rst>`_
     - ``e0605e2``
     - GDS, views, a whole sign-off run and every own check
     - +126.5 (sign-off +144)
     - 0
     - +9.8 (sign-off +9.4)
     - 0
     - 0
     - 20,458 final
   * - `eco1-trial <eco1.rst>`_
     - ``45ff952``
     - ECO 1 layout stage on the release 1.0 database, three repair rounds
     - +11.6
     - 0
     - +9.8
     - not read
     - 0
     - 965 cells added, 152 removed
   * - `release-1.1 <eco1.rst>`_
     - ``b685040``
     - release 1.0 and ECO 1 to GDS and views, both sign-off runs and every own check; the ECO layout failed equivalence
     - +15.9 func, +7.3 shift (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0
     - 965 cells added, 152 removed
   * - `eco1-proved <eco1.rst>`_
     - ``187c644``
     - ECO 1 layout stage of the proved patch on the release 1.0 database, new cells up to 3% of a bin, three repair rounds
     - +16.1
     - 0
     - +9.8
     - not read
     - 0
     - 944 cells added, 147 removed
   * - `release-1.1b <eco1.rst>`_
     - ``c3a13ce``
     - release 1.0 and ECO 1 to GDS and views, both sign-off runs and every own check; ECO sign-off OPEN on nets rerouted
     - +18.9 func, +6.5 shift (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0
     - 944 cells added, 147 removed
   * - `eco1-layout2 <eco1.rst>`_
     - ``97b3d8b``
     - ECO 1 layout stage revised for nets rerouted: wiring-aware placement, load buffers, threshold swaps, reset bypass timed; the trial runs are in the record, section On the way
     - +8.6
     - 0
     - +9.1
     - not read
     - 0
     - 851 cells added, 147 removed
   * - `release-1.1c <eco1.rst>`_
     - ``97b3d8b``
     - release 1.0 and ECO 1 to GDS and views, both sign-off runs and every own check; SIGNOFF PASS on both
     - +23.1 func, +22.5 shift (sign-off)
     - 0
     - +9.2 (sign-off)
     -
     - 0
     - 851 cells added, 147 removed
   * - `recovery-base <recovery.rst>`_
     - ``1d4a857``
     - GDS, the release 1.1 flow on the folded RTL
     - +122.2
     - 0
     - +10.1
     - 0
     - not read
     - 20,611 final
   * - `recovery-r1 <recovery.rst>`_
     - flow variant on ``1d4a857``
     - GDS
     - +139.6
     - 0
     - +9.2
     - 0
     - not read
     - 20,251 final
   * - `recovery-r2 <recovery.rst>`_
     - flow variant on ``1d4a857``
     - GDS
     - +112.9
     - 0
     - +8.8
     - 0
     - not read
     - 20,191 final
   * - `recovery-r3 <recovery.rst>`_
     - flow variant on ``1d4a857``
     - GDS
     - +77.7
     - 0
     - +8.6
     - 0
     - not read
     - 20,196 final
   * - `recovery-r4 <recovery.rst>`_
     - flow variant on ``1d4a857``
     - GDS
     - +65.7
     - 0
     - +8.7
     - 0
     - not read
     - 20,085 final
   * - `recovery-r5 <recovery.rst>`_
     - flow variant on ``1d4a857``
     - GDS
     - +141.8
     - 0
     - -6.5
     - 0
     - not read
     - 20,067 final
   * - `recovery-r6 <recovery.rst>`_
     - ``2b81574``
     - GDS
     - +139.8
     - 0
     - +3.1
     - 0
     - not read
     - 20,102 final
   * - `release-1.2a <recovery.rst>`_
     - ``ffce32e``
     - GDS, views, a whole sign-off run and every own check; SIGNOFF FAIL on slack (shift) and electrical
     - +157.5 func, -92.7 shift (sign-off)
     - 0
     - +1.7 (sign-off)
     - 0
     - 0
     - 20,102 final
   * - `recovery-s2 <recovery.rst>`_
     - flow variant on ``ffce32e``
     - GDS, sign-off electrical and slack
     - +110.2
     - 0
     - +3.1
     - 0
     - not read
     - not read
   * - `recovery-s3 <recovery.rst>`_
     - flow variant on ``ffce32e``
     - GDS, sign-off electrical and slack
     - +86.8
     - 0
     - +3.2
     - 0
     - not read
     - not read
   * - `recovery-s4 <recovery.rst>`_
     - ``a9450d9``
     - GDS, sign-off electrical and slack
     - +99.6 (sign-off +152.3 func, +89.4 shift)
     - 0
     - +1.6 (sign-off +1.5)
     - 0
     - 0
     - 20,062 final
   * - `release-1.2 <recovery.rst>`_
     - ``a9450d9``
     - GDS, views, a whole sign-off run and every own check; SIGNOFF PASS
     - +99.6 (sign-off +152.3 func, +89.4 shift)
     - 0
     - +1.6 (sign-off +1.5)
     - 0
     - 0
     - 20,062 final
   * - `grade-start <grade1000.rst>`_
     - release 1.2's layout (``a9450d9``) timed at 1.000 ns
     - sign-off slack and electrical with the 1,000 MHz configuration
     - -23.7 (sign-off)
     - -124 (sign-off)
     - +1.5 (sign-off)
     - 0
     - 0
     - 20,062 final
   * - `grade-r1 <grade1000.rst>`_
     - flow variant on ``05f782b``
     - GDS, sign-off electrical, slack, power and drop
     - +62.6 (sign-off +71.9)
     - 0
     - +6.1 (sign-off +4.2)
     - 0
     - 0
     - 20,210 final
   * - `grade-r2 <grade1000.rst>`_
     - flow variant on ``3a484d3``
     - GDS, sign-off electrical and slack
     - +64.6 (sign-off +60.2)
     - 0
     - +6.0 (sign-off +2.3)
     - 0
     - 0
     - 20,244 final
   * - `grade-r3 <grade1000.rst>`_
     - flow variant on ``3a484d3``
     - GDS
     - +65.5
     - 0
     - +6.1
     - 0
     - 0
     - 20,252 final
   * - `grade-r4 <grade1000.rst>`_
     - flow variant on ``3a484d3``
     - GDS, sign-off electrical, slack, power and drop
     - +70.0 (sign-off +77.0)
     - 0
     - +6.1 (sign-off +3.3)
     - 0
     - 0
     - 20,229 final
   * - `grade-r5 <grade1000.rst>`_
     - ``0e0f4c9``
     - GDS, sign-off electrical, slack, power and drop
     - +69.9 (sign-off +78.4)
     - 0
     - +6.1 (sign-off +4.1)
     - 0
     - 0
     - 20,233 final
   * - `release-1.3a <grade1000.rst>`_
     - ``c5cfe73``
     - GDS, views and both sign-off runs; SIGNOFF FAIL on gatesim (tool) and the die area goal, stopped before the own checks
     - +69.9 (sign-off +78.4)
     - 0
     - +6.1 (sign-off +4.1)
     - 0
     - 0
     - 20,233 final
   * - `grade-r6 <grade1000.rst>`_
     - ``d6e49a1``
     - GDS, a whole sign-off run of the 1,000 MHz configuration; slack, electrical, power and drop of the 850 MHz one
     - +25.3 (sign-off +27.7 func at 1,000 MHz, +203.7 at 850 MHz)
     - 0
     - +6.1 (sign-off +2.6)
     - 0
     - 0
     - 20,246 final
   * - `grade-r7 <grade1000.rst>`_
     - flow variant on ``d599722``
     - GDS, own checks; 320 hold buffers at scan inputs
     - +25.3
     - 0
     - +9.1
     - 0
     - 0
     - 20,259 final
   * - `grade-r8 <grade1000.rst>`_
     - ``066241c``
     - GDS, sign-off slack, electrical, power, drop, placement and size
     - +25.3 (sign-off +27.1)
     - 0
     - +6.2 (sign-off +4.3)
     - 0
     - 0
     - 20,250 final
   * - `release-1.3b <grade1000.rst>`_
     - ``5354398``
     - clean clone, GDS, every own check; SIGNOFF OPEN at 1,000 MHz (27 passed, gatesim tool rows); stopped during the 850 MHz run
     - +25.3 (sign-off +27.1)
     - 0
     - +6.2 (sign-off +4.3)
     - 0
     - 0
     - 20,250 final
   * - `release-1.3 <grade1000.rst>`_
     - ``0ff9ab8``
     - release run: clean clone, GDS, both configurations whole, 15 own checks passed; SIGNOFF OPEN at 1,000 and at 850 MHz (27 passed each, gatesim tool rows)
     - +25.3 (sign-off +27.1; +203.1 at 850 MHz)
     - 0
     - +6.2 (sign-off +4.3)
     - 0
     - 0
     - 20,250 final
   * - `repair-t1 <reset_repair.rst>`_
     - ``66d55ca``
     - GDS, sign-off slack, electrical and power: slew failed at four scan enable pins, 55.52 mW
     - +26.3 (sign-off +32.7)
     - 0
     - +4.0 (sign-off +4.3)
     - 0
     - 0
     - -
   * - `repair-t3 <reset_repair.rst>`_
     - ``cb0eac4 and flow changes``
     - GDS, sign-off slack, electrical and power: register fence, 56.73 mW, set aside
     - +51.4 (sign-off +48.9)
     - 0
     - +6.1 (sign-off +3.9)
     - 0
     - 0
     - -
   * - `repair-t4 <reset_repair.rst>`_
     - ``cb0eac4 and flow changes``
     - GDS, sign-off slack, electrical and power: balance resizing, 55.33 mW, skew 75.4 ps, set aside
     - +26.9 (sign-off +27.7)
     - 0
     - +6.1 (sign-off +0.2)
     - 0
     - 0
     - -
   * - `repair-t6 <reset_repair.rst>`_
     - ``cb0eac4 and flow changes``
     - GDS, sign-off slack, electrical and power: smallest delay cells on the routes, 55.01 mW
     - +25.3 (sign-off +36.8)
     - 0
     - +1.1 (sign-off +1.7)
     - 0
     - 0
     - -
   * - `repair-t7 <reset_repair.rst>`_
     - ``cb0eac4 and flow changes``
     - GDS, sign-off slack, electrical and power: scan chain heads with the port hold margin, 55.008 mW
     - +25.3 (sign-off +36.9)
     - 0
     - +2.5 (sign-off +4.9)
     - 0
     - 0
     - -
   * - `repair-t8 <reset_repair.rst>`_
     - ``cb0eac4 and flow changes``
     - GDS, sign-off slack, electrical and power: power recovery, 54.64 mW, every target met
     - +18.0 (sign-off +28.0)
     - 0
     - +2.4 (sign-off +5.2)
     - 0
     - 0
     - 20,184 final
   * - `release-1.4 <reset_repair.rst>`_
     - ``6865832``
     - release run: clean clone, GDS, both configurations whole, 17 own checks passed; SIGNOFF OPEN at 1,000 and at 850 MHz (27 passed each, gatesim tool rows)
     - +18.0 (sign-off +28.0; +183.3 ps at 850 MHz)
     - 0
     - +2.4 (sign-off +5.2)
     - 0
     - 0
     - 20,184 final
