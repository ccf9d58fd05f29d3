Top: table-update stages and strip height
=========================================

These runs place the same netlist as run 004 (top RTL of commit 308aab6),
with the port flops free and ``repair_timing`` after ``repair_design``, at
three core heights: 815 rows (2.7:1, a strip of 50.5 um above the
partitions), 866 rows (2.54:1, 64.3 um) and 917 rows (2.4:1, 78.1 um).

The first runs failed on the table-update bus alone. Its two flop stages were
fenced into the whole height of their channels, so a flop could stand near
the channel's south end, 160 um below the bus pins on the west and east
edges::

    Startpoint: u_tu_pipe.tu_out[18]$_DFF_P_
    Endpoint: tu_out_data[18] (output port clocked by clk_core)
                                    -53.84   slack (VIOLATED)

Each stage is now held to the top 30 um of its channel (``TU_STAGE_HEIGHT``),
level with the pins, and every height met the clock.

.. list-table::
   :header-rows: 1

   * - core rows (ratio)
     - stages anywhere in the channel
     - stages at the channel top
     - above capacity (stages at top)
   * - 815 (2.7:1)
     - -53.8 ps, TNS -0.17 ns
     - +19.9 ps, TNS 0
     - 15.7%, worst 148%
   * - 866 (2.54:1)
     - not run
     - +48.2 ps, TNS 0
     - 8.6%, worst 121%
   * - 917 (2.4:1)
     - -39.9 ps, TNS -0.09 ns
     - +16.9 ps, TNS 0
     - 5.5%, worst 120%

Global routing ended without overflow at every height. At 2.7:1, 15.7% of
the die lies above what detailed routing can fill, the tightest spots at
148% in the channel between links 1 and 2 and along the partitions' north
edges, where the crossbar's logic crowds the middle of the strip. We chose
866 rows: the worst spot there (121%) is as tight as the partition's own, and
the die grows by 6% over 2.7:1.

Closing the channels to cells below the strip, so that the crossbar could not
spill into the middle channel, made things worse: +38.4 ps and 9.7% at 866
rows, and at 815 rows 7 edges of global-route overflow remained. The
channels stay open.

Detailed routing, the clock tree and hold were not run. The runs used a copy
of the top's SDC with an input delay on the two reset ports.
