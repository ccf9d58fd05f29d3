Top: port flops, margin and timing repair
=========================================

The top was placed from the netlist that synthesis gives for the top RTL of
commit 308aab6 (47,394 cells, 12,437 flops) with the partition views of run
003, on a core of 593.9 x 220.1 um (815 rows, 2.7:1) that stands 2.16 um
inside the die. The margin keeps the edge rails and their vias inside the die
and is a whole number of rows, sites and M4/M5 tracks, so that the
partitions' pins stay on the top's tracks. The SDC was a copy of the top's
with an input delay on ``rst_core_n`` and ``rst_cfg_n``: without one the
stage stops on their three synchronizer inputs, as it must.

With the registered ready in the RTL the response queue path is gone. Three
ways of holding the port flops were then compared with ``make place-top``
and copies of its placement script:

- fixed beside their pins through the timing-driven placement (as committed)
- fenced into a 10 um band along the north, west and east edges
- left to the timing-driven placement, with ``repair_timing`` after
  ``repair_design``

Fixed on their pins, about 2,470 flops stack on the pins of the north edge,
and their logic piles up behind them: global routing ended with 78,701
tracks of overflow on 51,670 edges. The fence routes without overflow, but
without timing repair it ended at -862 ps, on ``u_dsp_match`` paths strung with slew
buffers. Left free, the flops follow their logic.

.. list-table::
   :header-rows: 1

   * - port flops (2.7:1, stages anywhere in their channels)
     - WNS
     - TNS
     - global-route overflow
     - above capacity
   * - fixed on pins, no timing repair
     - -288 ps
     - -188 ns
     - 51,670 edges
     - 19.5%, worst 412%
   * - 10 um band, no timing repair
     - -862 ps
     - -1,154 ns
     - none
     - 19.6%, worst 149%
   * - free, timing repair
     - -54 ps (-492 before repair)
     - -0.17 ns
     - none
     - 17.9%, worst 163%

The swings of the previous round come from the wires, not from the margin.
The crossbar's logic gathers at the middle of the strip, where all the
traffic between the west and east halves crosses, and spills into the
middle channel. Which cells spill, and how far, changes with any small
change of the floorplan, and ``repair_design`` only buffers for slew and
length, so the worst slack before repair ran from -125 to -650 ps over the
runs of this round. With ``repair_timing``, the runs that left the port flops
free or fenced and held the table-update stages at the channels' tops (run
005) ended between +6 and +48 ps.

The free placement leaves the port flops a median of 60 to 95 um from their
pins (90th percentile 210 to 285 um), and so does the band (84 um), whose
flops slide along the edge towards the middle. Starting them on their pins
without fixing them changed little: a median of 67 um, and one table-update
path at -152 ps. The port budgets are met either
way, but the flops are not beside their pins as the floorplan plans them;
this is left open. Hold, the clock tree and the skew at the port registers
were not judged.
