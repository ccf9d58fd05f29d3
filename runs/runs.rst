Runs
====

Up to run 006 every figure is at the slow corner (SS, 5% OCV) with ideal
clocks and the placement's wire estimates, read after legalization and a
global route of the placed cells; overflow is what the global route ended
with. From run 007 on, the layouts are routed: setup is the worst at SS and
hold the worst of SS and FF, on extracted wires with the clock tree, and DRC
counts the router's markers. Runs 001 and 002 are taken from the figures of
the previous round.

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
   * - 007
     - cfe_link
     - GDS
     - +38.0
     - 0
     - +10.6 (FF)
     - 0
     - 5 markers at a regfile pin
     - 128.6 x 167.4 um, 55%
   * - 008, M8/M9 straps 0.8 um apart
     - cfe_top
     - GDS
     - -102.8
     - -950
     - -8.9 (FF)
     - 0
     - 34 markers between supply straps
     - 598.2 x 238.1 um, 70% placed
   * - 008, final
     - cfe_top
     - GDS
     - -3.0
     - -3
     - -5.9 (FF)
     - 0
     - 0
     - 598.2 x 238.1 um, 70% placed
   * - 009, sign-off (whole run)
     - cfe_link
     - GDS
     - +47.0
     - 0
     - -7.6 (shift, FF)
     - 0
     - 4 markers at a regfile pin
     - 128.6 x 167.4 um
   * - 009, sign-off (first checks)
     - cfe_top
     - GDS
     - -1.5
     - see run 009
     - -8.4 (SS)
     - 0
     - not finished
     - 598.2 x 238.1 um
   * - 010, ECO stage
     - cfe_link
     - GDS
     - +41.5 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0
     - 128.6 x 167.4 um, 54.8%
   * - 010, first ECO with design repair
     - cfe_top
     - GDS
     - -235.7
     - -18,890
     - +7.8 (FF)
     - 0
     - 116 markers
     - 598.2 x 238.1 um
   * - 010, two ECO rounds, slew buffers by net
     - cfe_top
     - GDS
     - +0.7
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 598.2 x 238.1 um, 70.4%
   * - 011, whole sign-off
     - cfe_link
     - GDS
     - +41.5
     - 0
     - +11.8 (FF)
     - 0
     - 0 (DRC pass)
     - 128.6 x 167.4 um, 54.9%
   * - 011, whole sign-off
     - cfe_top
     - GDS
     - +13.7
     - 0
     - +10.4 (FF)
     - 0
     - 0 (DRC pass)
     - 598.2 x 238.1 um
   * - 012, new grid, ECO on the previous flow
     - cfe_top
     - GDS
     - -116.7
     - not read
     - not read
     - 939 congested edges
     - 88,498 markers
     - 598.2 x 238.1 um
   * - 013, test trees, divider buffer, repairs
     - cfe_top
     - GDS
     - +7.5 (sign-off)
     - 0
     - -3.3 (FF, sign-off)
     - 0
     - 0
     - 598.2 x 238.1 um
   * - 014, 1.06 GHz rounds
     - both
     - GDS
     - +23.6 and +13.3 at 943 ps (sign-off)
     - 0
     - +11.8 and +10.3 (FF)
     - 0
     - 0
     - unchanged
   * - 015, redesigned RTL
     - cfe_link
     - GDS
     - +3.6
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - 128.6 x 167.4 um, 56.8%
   * - 015, redesigned RTL
     - cfe_top
     - GDS
     - -19.9
     - not read
     - +7.6 (FF)
     - 0
     - 0
     - 598.2 x 238.1 um
   * - 016, closure at 980 ps
     - cfe_link
     - GDS
     - +4.4
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - 128.6 x 167.4 um
   * - 016, closure at 980 ps
     - cfe_top
     - GDS
     - +1.4
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 598.2 x 238.1 um
   * - 016, 1.06 GHz rounds
     - both
     - GDS
     - +11.0 and -5.7 at 943 ps
     - 0 and -11.5
     - +10.3 and +11.9 (FF)
     - 0
     - 0
     - unchanged
   * - 017, last slew pin
     - cfe_top
     - GDS
     - +1.5
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 598.2 x 238.1 um
   * - 017, 1.06 GHz rounds
     - both
     - GDS
     - +11.0 and +0.8 at 943 ps
     - 0 and 0
     - +10.4 and +12.0 (FF)
     - 0
     - 0
     - unchanged
   * - 018, grid pair under the partitions at the grid stage (not taken)
     - cfe_top
     - GDS
     - -27.6
     - -27.6
     - -0.9 (FF)
     - 0
     - 0
     - 598.2 x 238.1 um
   * - 018, grid pair drawn after routing
     - cfe_top
     - GDS
     - +1.5
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 598.2 x 238.1 um
   * - 018, 1.06 GHz rounds
     - both
     - GDS
     - +11.0 and +0.5 at 943 ps
     - 0 and 0
     - +10.4 and +12.0 (FF)
     - 0
     - 0
     - unchanged
   * - 019, top's whole sign-off run on run 018's layout
     - cfe_top
     - sign-off
     - +8.1
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 598.2 x 238.1 um
   * - 019, clean clone, ``make final eco``
     - both
     - GDS
     - same databases as run 018
     - --
     - --
     - 0
     - 0
     - unchanged
   * - 020, workload rate with the kept profiles loaded first (bench only)
     - both
     - --
     - --
     - --
     - --
     - --
     - --
     - unchanged
   * - 021, grade's whole sign-off runs on run 018's rounds
     - both
     - sign-off
     - +18.7 and +6.4 at 943 ps
     - 0 and 0
     - +10.1 and +7.8 (FF)
     - 0
     - 0
     - unchanged
   * - 022, mended RTL, ``make final eco``
     - cfe_link
     - GDS, flow
     - +22.3 at 980 ps, +6.8 at 943 ps
     - 0 and 0
     - +14.5 and +10.4 (FF)
     - 0
     - 0
     - 57.1% without fill
   * - 022, mended RTL, ``make final eco``
     - cfe_top
     - GDS, flow
     - +6.8 at 980 ps, -5.0 at 943 ps
     - 0 and -7.9
     - +12.1 and +11.6 (FF)
     - 0
     - 0
     - 598.2 x 238.1 um
   * - 023, grade top's rounds again
     - cfe_top
     - GDS, flow
     - +2.7 at 943 ps
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - unchanged
   * - 023, grade's whole sign-off runs
     - both
     - sign-off
     - +16.9 and +14.4 at 943 ps
     - 0 and 0
     - +10.3 and +6.6
     - 0
     - 0
     - unchanged
   * - 024, register port's opening flops, ``make final eco``
     - cfe_top
     - GDS, flow
     - +15.1 at 980 ps, +11.0 at 943 ps
     - 0 and 0
     - +4.0 and +4.1 (FF, three corners loaded)
     - 0
     - 0
     - 598.2 x 238.1 um
   * - 024, whole sign-off runs on the first layout
     - both
     - sign-off
     - +29.1, +16.8; tops +23.0 and +28.0
     - 0
     - +13.9, +10.3; tops +8.1 and +8.1
     - 0
     - 0
     - tops FAIL on four port buffers and one exception
   * - 025, top port nets kept, ``make final eco``
     - cfe_top
     - GDS, flow; sign-off checks alone
     - +23.1 at 980 ps, +4.8 at 943 ps (sign-off's slack check alone)
     - 0
     - +6.8 and +7.3 (sign-off's slack check alone)
     - 0
     - 0
     - 598.2 x 238.1 um
   * - 026, own checks and whole sign-off runs on run 025's layouts
     - both
     - sign-off
     - +29.1, +16.8; tops +23.1 and +4.8
     - 0
     - +13.9, +10.3; tops +6.8 and +7.3
     - 0
     - 0
     - partitions PASS; tops OPEN on die area alone
   * - 027, the clear_pair_ack case: bench, coverage and mutant checks only
     - both
     - no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - bench, coverage and mutants pass at both levels
