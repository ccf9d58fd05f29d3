Top on the first die
====================

This record is taken from the figures of the previous round. The top was
placed from a netlist of 61,000 cells (19,261 flops) that synthesis wrote
from older top RTL, on a die of 520.0 x 193.1 um with the core equal to the
die.

The worst path ran from ``u_link2/rsp_ready`` through the response queue's
write enables in the strip, -616 ps. The partition's ready steered every
entry of the response queues across the strip, and ``egG_rsp_gnt`` did not
come from a pin flop. Both were mended in the RTL (commit 308aab6).

Placement timing moved far on small floorplan changes. A margin of 0.54 um
between core and die took the worst slack from -68 to -500 ps, while without
it the edge rails and their vias reached outside the die. Port flops fixed
beside their pins raised the global-route overflow from 1,760 to 51,000
edges. A die 230 um tall removed the overflow but ended at -227 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS
     - -616 ps / -394 ns
   * - above detailed-routing capacity
     - 22 to 32% of the die, worst 307% at the partitions' north edges
   * - repair at placement
     - ``repair_design`` only
   * - unconstrained
     - ``rst_core_n`` and ``rst_cfg_n`` had no input delay

The cause of the swings was found in runs 004 and 005.
