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
