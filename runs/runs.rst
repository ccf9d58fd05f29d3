Runs
====

Every figure is at the slow corner (SS, 5% OCV) with ideal clocks and the
placement's wire estimates, read after legalization and a global route of the
placed cells; overflow is what the global route ended with. Hold and DRC wait for the clock tree and detailed routing.
Runs 001 and 002 are taken from the figures of the previous round.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area / utilization
   * - 001
     - cfe_link
     - global route
     - +34.6
     - 0
     - not run
     - 0
     - not run
     - 110.0 x 143.1 um, 72.7%
   * - 002
     - cfe_top
     - global route
     - -616
     - -393,626
     - not run
     - 22 to 32% of the die above capacity
     - not run
     - 520.0 x 193.1 um
   * - 003
     - cfe_link
     - global route
     - +36.1
     - 0
     - not run
     - 0
     - not run
     - 128.6 x 167.4 um, 53.1%
   * - 004, port flops fixed
     - cfe_top
     - global route
     - -288
     - -187,915
     - not run
     - 51,670 edges
     - not run
     - 598.2 x 224.4 um, 74%
   * - 004, port flops in a band
     - cfe_top
     - global route
     - -862
     - -1,154,150
     - not run
     - 0
     - not run
     - 598.2 x 224.4 um, 75%
   * - 004, port flops free, timing repair
     - cfe_top
     - global route
     - -53.8
     - -166
     - not run
     - 0
     - not run
     - 598.2 x 224.4 um, 75%
   * - 005, 815 rows
     - cfe_top
     - global route
     - +19.9
     - 0
     - not run
     - 0
     - not run
     - 598.2 x 224.4 um, 75%
   * - 005, 866 rows
     - cfe_top
     - global route
     - +48.2
     - 0
     - not run
     - 0
     - not run
     - 598.2 x 238.1 um, 70%
   * - 005, 917 rows
     - cfe_top
     - global route
     - +16.9
     - 0
     - not run
     - 0
     - not run
     - 598.2 x 251.9 um, 66%
   * - 005, 866 rows, closed channels
     - cfe_top
     - global route
     - +38.4
     - 0
     - not run
     - 0
     - not run
     - 598.2 x 238.1 um, 70%
   * - 005, 815 rows, closed channels
     - cfe_top
     - global route
     - +7.9
     - 0
     - not run
     - 7 edges
     - not run
     - 598.2 x 224.4 um, 74%
   * - 006
     - cfe_link
     - global route
     - +49.5
     - 0
     - not run
     - 0
     - not run
     - 128.6 x 167.4 um, 53.2%
   * - 006
     - cfe_top
     - global route
     - +6.0
     - 0
     - not run
     - 0
     - not run
     - 598.2 x 238.1 um, 70%
