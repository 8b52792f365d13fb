Run table
=========

Placed figures are before the clock tree, with ideal clocks; hold is before
repair. Overflow and DRC figures come with global and detailed routing, which
have not been run.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level, revision
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - e812f17
     - pool_slice, base
     - detailed placement
     - -3.2
     - -30.1
     - -7.3 / -11.7
     - not routed
     - not routed
     - 3,010
     - 03-placement
   * - e812f17
     - pool_slice, final
     - detailed placement
     - -5.9
     - -65.6
     - -9.5 / -11.0
     - not routed
     - not routed
     - 3,413
     - 03-placement
   * - e812f17
     - resolve_engine, base, 4 lanes
     - detailed placement
     - -3.0
     - -7.9
     - -9.0 / -9.1
     - not routed
     - not routed
     - 7,054
     - 01-first-synthesis
   * - e812f17
     - perentie_tbr, base, 4 lanes
     - detailed placement
     - -4,143.8
     - -4,143.8
     - +10.4 / +1.2
     - not routed
     - not routed
     - 3,533
     - 03-placement (failed)
   * - 79335ac
     - resolve_engine, base
     - detailed placement
     - -1.2
     - -1.2
     - -8.8 / -9.0
     - not routed
     - not routed
     - 6,068
     - 03-placement
   * - 79335ac
     - perentie_tbr, base
     - detailed placement
     - +4.6
     - 0
     - +10.5 / +1.2
     - not routed
     - not routed
     - 3,365
     - 03-placement
