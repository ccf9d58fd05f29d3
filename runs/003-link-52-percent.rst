Link partition sized for 52%
============================

The partition was resized from the netlist that synthesis gives for the link
RTL of commit 308aab6 (unchanged since c0e3ec1): 40,832 cells, 9,760 of them
flops, run as ``make place-link`` with 616 rows and 2362 sites.

The core is sized so that cells with their scan flops, taps and macros fill
52% of it, at 1.3:1. The macro arrangement and the pin sides are as before.

.. list-table::
   :header-rows: 1

   * - part
     - area (um2)
   * - 40,832 cells after the scan swap
     - 7,022
   * - 2,843 taps and endcaps
     - 83
   * - four 8.36 x 33.6 um regfiles and two 16.72 x 84.0 um retry banks
     - 3,933
   * - sum
     - 11,037
   * - core of 127.548 x 166.32 um (2362 sites, 616 rows)
     - 21,214

That is 52.0% at the floorplan. The die adds 0.54 um all round, 128.628 x
167.4 um (1.30:1). Buffers from ``repair_design`` take the placed design to
53.1%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 001 (110.0 x 143.1 um)
     - run 003 (128.6 x 167.4 um)
   * - utilization, placed
     - 72.7%
     - 53.1%
   * - WNS / TNS
     - +34.6 ps / 0
     - +36.1 ps / 0
   * - global-route overflow
     - none
     - none
   * - above detailed-routing capacity
     - 4.3% of the die, worst 118%
     - 1.7% of the die, worst 118%
   * - wire length (global route)
     - 434,766 um
     - 442,101 um

The worst path is logic, not wire: 26 stages from
``u_rx.u_queue.reclaim_ptr[0]`` through the token adders to
``u_rx.u_check.host_tokens[4]``.

::

    Startpoint: u_rx.u_queue.reclaim_ptr[0]$_SDFF_PP0_
    Endpoint: u_rx.u_check.host_tokens[4]$_SDFF_PP0_
                                     36.10   slack (MET)
    [INFO GRT-9011] Tightest area (13.7, 98.0) (16.0, 100.3) um: 118% of what
    detailed routing can fill; 1.7% of the die is above 100%.

The tightest spot lies beside the pins of the third receive regfile, where
the pin strip meets the receive logic. The floorplan check passes everything
but the chain length (4 chains of 2,440 flops against 2,000), which stays
open. Hold, clock tree and detailed routing were not run.
