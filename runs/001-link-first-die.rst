Link partition on the first die
===============================

This record is taken from the figures of the previous round. The partition
was placed on the die of the first plan, 110.0 x 143.1 um, from the netlist
of 40,832 cells (9,760 flops) that the link RTL of commit c0e3ec1 gives
(``make place-link``).

Placement met the clock with little room, but the die was far too full.
Cells, taps and macros took 72.7% of the core against the specification's
52%, because the first plan counted about 27,000 cells where synthesis gives
40,832. Global routing had no overflow, but 4.3% of the die lay above the
detailed router's capacity, worst 118% at (80, 110) um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization
     - 72.7%
   * - WNS / TNS (SS, 5% OCV, ideal clocks)
     - +34.6 ps / 0
   * - worst endpoints
     - ``u_rx.u_queue.withheld``, ``u_rx.u_queue.stale``, ``u_rx.u_check.write_ptr``
   * - above detailed-routing capacity
     - 4.3% of the die, worst 118%
   * - scan
     - 4 chains of 2,440 flops

The scan limit of 2,000 flops a chain cannot be met with four chains and
9,760 flops. The floorplan check fails on it, and the miss is kept open.
The die was resized in run 003.
