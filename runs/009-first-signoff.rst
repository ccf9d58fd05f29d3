First sign-off of the routed levels
===================================

The sign-off command ran on the final layouts of runs 007 and 008: first the
checks of slack, electrical limits, clocks, placement and routing, then a
whole run of the partition and the same checks on the top. Each pending row
of an item that now passes fails as "nothing fails under the pending row";
those rows are listed at the end and are not counted as faults here.

The first check of the partition ran on the build before the fixes of run 007
(setup +30.8 ps, hold -33.3 ps in the shift mode)::

    fail hold/shift/SS: -0.033278 ns (at least 0), scan_en to u_rx.u_queue.size[25][0]$_DFFE_PP_/SE
    fail slew/func/SS: 10 pins over; worst rebuffer5144/A 0.3419 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

A whole run on the build before that found the GDS unfit for LVS: 370,434
cells "not at its place in the GDS". The stream script gave KLayout the
technology LEF alone, so every flipped cell was placed about the wrong corner.
It now reads every LEF, and LVS passes.

.. list-table::
   :header-rows: 1

   * - item
     - partition, first check
     - partition, whole run
     - top, first check
   * - slack
     - 51 of 54 (shift hold -33 ps)
     - 52 of 54 (shift hold -7.6 ps at FF)
     - func: setup -1.5 ps, hold -8.4 ps at SS; capture: setup -2.38 ns
   * - electrical
     - 15 of 19 (slew, scan_en buffer)
     - all items pass
     - not finished
   * - clocks
     - all items pass
     - all items pass
     - not finished
   * - placement
     - all items pass
     - all items pass
     - all items pass
   * - routing
     - 4 markers at a regfile pin
     - 4 markers at a regfile pin
     - not finished
   * - lvs, drc, grid, ir, power
     - not run
     - all items pass
     - not run
   * - equiv, rtl, crossings, sdc, constrained
     - not run
     - all items pass
     - not run
   * - gatesim
     - not run
     - 12 of 24 (final netlist from seed 3)
     - not run
   * - structure
     - not run
     - 5 of 6 (test_mode unread)
     - not run

The whole run of the partition took 30 minutes with four jobs (with eight, an
earlier whole run ran out of memory beside other work on the machine). Its
setup slack was +47.0 ps and its hold slack -7.6 ps, on the shift mode's paths from scan_en to eight SE pins at FF
(-1.2 ps at TT). The shift repair runs at SS and FF on estimated wires, and
routing took the last few picoseconds. Four router markers remain at the
fakeregfile pin of run 007. DRC ran on 45 of the die's 221 windows and found
nothing outside the rules that stock blocks break too (17,242 markers in ten
such rules).

The gate-level simulation of the final netlist fails every test from seed 3
on, 5 ns into the run::

    fail final/test=workload: fails from seed3: BENCH FAIL, after: ERROR @5: link 1 sets InitAck before it received Init

Seeds 1 and 2 pass, and equiv and rtl prove the final netlist equal to the
RTL, so the failure lies in how the netlist starts or is clocked in a
simulation without delays, not in its logic. Two suspects were not checked:
a start state that the random seed sets and the synthesized netlist does not
reach, and races between the memories' clock, three buffers above the
registers' leaves, and the registers that feed and read them.

The top's check had not ended when this record was written; the figures in
its column are read from its timing reports. In the functional mode setup
misses by 1.5 ps at SS and hold by up to 8.4 ps, on the table-update inputs
(``tu_in_data`` to ``u_tu_pipe.west_q``), whose hold budget is 0 ps from the
mean clock arrival and which the route stage did not repair. 329 pins break
the slew limit at SS, 267 of them SE pins of the scan-enable tree at up to
1.61 ns: the shift mode's ``repair_design`` after the tree saw one violation on
estimated wires, so the routed nets of that tree are far longer than the
estimate, and the top's route stage has no repair yet. In the capture mode
setup misses by 2.38 ns on the two reset inputs, whose input delay is 30% of
the 10 ns scan period against a ``set_max_delay`` of 980 ps that does not
scale with the period.

The record item is open until a run with ``--record`` is committed, and
mutants, bench and coverage pass. The workload draws 70.6 mW.

The pending rows that now fail as passed are, for the partition: antenna,
placement, grid, equiv, lvs, crossings, parasitics, electrical, corners,
power, macros, ir, rtl, drc and clocks. For the top: placement.
