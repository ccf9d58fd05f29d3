Top: test trees, divider clock, added cells, outline and port flops
====================================================================

The top was taken again from its synthesized netlist of the current RTL
(47,062 cells) through every layout stage, with the partition views of run
011, on five threads. Run 011's whole sign-off had failed the top on slews
of the scan-enable tree and on the clock slew at the ``clk_cfg`` divider,
and left the die area goal open. The trials below changed only the top's
layout scripts and settings; the partition was not rebuilt.

Test trees
----------

The scan-enable tree of run 011 was built after the first placement and its
nets then changed under it: the timed placement moved the loads, and design
and timing repair, which see ``scan_en`` as constant in ``func``, took out
tree buffers and joined their loads to the level above. One net ended with
14 SE pins and four leaf buffers from x = 142 to 435 um. No repair timed
these nets in the shift mode on routed wires, so the miss first showed in
sign-off.

The trees of ``scan_en`` and ``test_mode`` are now built on the timed
placement, one branch for each of eight regions (a column for each
partition, split at the partitions' top), and their cells and nets are
``dont_touch``. Both port nets are ``dont_touch`` during the timed placement,
whose buffering had otherwise taken their loads first. Every layout stage ends
with a check of the tree pins in the shift mode, with ``test_mode``'s case
lifted, which fails the stage over 320 ps. It failed twice on the way, and
a third build came close:

- the first routed layout had 11 SE pins up to 354 ps, at the table-update
  flops in the channel between links 2 and 3, whose leaf spanned the channel
  and the partition's edge, so leaves are now held to a span of 60 um
- on extracted wires a join of BUFx4 passed the limit, and the routed
  layout's slew repair tried to buffer that ``dont_touch`` net and stopped
  (RSZ-3006), so branches and joins are now BUFx12f and that repair passes
  over ``dont_touch`` nets
- the trunk's arms of 137 um reached 306 ps on extracted wires, so an arm
  of a join over 80 um now gets a repeater halfway

::

    scan_en tree: 984 buffers, dont_touch
    test_mode tree: 22 buffers, dont_touch
    test-tree slew, scan_en in shift: 13476 pins, 0 over 320 ps, worst 158.5 ps at u_cfg_core.sts_host_tokens[32]$_DFF_P_/SE
    test-tree slew, test_mode in shift: 35 pins, 0 over 320 ps, worst 207.0 ps at test_mode_hop_2_114490/A

Divider clock and clock mux
---------------------------

The divider flop hung on the root buffer's net, whose wire runs to every
first-level buffer, and its clock pin had 103 ps of slew at TT against 60 ps.
It is now clocked through a BUFx4f placed beside it and fed from the
``clk_core`` port next to the root buffer, and that buffer and its net are
``dont_touch``. Its clock pin has 8.8 ps of slew at TT in sign-off. The
divider's clock arrives at 63 ps at SS on estimated wires after the tree,
against 97 ps in the build before, and the tree stage reports ``clk_core``
reaching the divider 166 to 178 ps before its last register, against 160 ps,
so the divided clock keeps about the timing it had.

The first sign-off check of this run, stopped after 32 minutes once the
functional mode had been timed, found one more slew at SS::

    u_clk_rst.u_cfg_clk_mux.u_cell/A2       0.320000    0.359772   -0.039772 (VIOLATED)

The clock mux's select comes from ``test_mode`` through an INVx1 of the
netlist's own. Its net is constant in every mode, so no repair sized that
inverter, and the tree stage's repair had moved the mux 77 um away from it.
The mux's inverting drivers are now INVx8 (SLVT, as the divider's own
inverter) and ``dont_touch``, and the flow's test-tree check follows
inverters as well as buffers, so it sees that pin.

Added cells
-----------

Every stage now ends with a table of cells by the names that the steps give
them. In the build before, the ECO's shift-mode hold repair padded ends that
met hold narrowly as well as those that missed (1,230 buffers for 15
failing endpoints), and its setup repair added 1,499 buffers for 14
endpoints. Hold is now padded only at endpoints that miss the margin (0 ps
after the tree, 2 ps on routed wires), and routed setup is mended by sizing
and swaps alone, before the routed cells are locked, since the repair
resized no locked cell. In the final build the first ECO round went from
-58.8 ps to +3.6 ps of setup at SS::

    [INFO RSZ-0051] Resized 75 instances: 67 up, 0 up match, 0 down, 8 VT
    [INFO RSZ-0046] Found 188 endpoints with hold violations.
    shift hold buffers: 199
    [INFO RSZ-0046] Found 29 endpoints with hold violations.
    func hold buffers: 29
    new or resized cells: 332

.. list-table:: Cells of the top's own, by kind
   :header-rows: 1

   * - kind
     - placement, before
     - placement, run 013
     - clock tree, before
     - clock tree, run 013
     - final, before
     - final, run 013
   * - synthesis (47,062 synthesized)
     - 46,157
     - 45,993
     - 46,153
     - 44,760
     - 46,147
     - 44,760
   * - clock tree
     - 0
     - 0
     - 378
     - 370
     - 378
     - 370
   * - port buffers
     - 0
     - 0
     - 4,609
     - 4,613
     - 4,609
     - 4,613
   * - test trees
     - 623
     - 1,007
     - 568
     - 1,008
     - 568
     - 1,008
   * - design repair
     - 2,952
     - 3,141
     - 2,845
     - 2,977
     - 2,959
     - 3,011
   * - timing repair
     - 12,266
     - 12,209
     - 9,809
     - 9,659
     - 11,308
     - 9,659
   * - hold
     - 20
     - 11
     - 4,186
     - 2,584
     - 5,620
     - 2,823
   * - total
     - 62,018
     - 62,361
     - 68,548
     - 65,971
     - 71,589
     - 66,244

The hold cells fell by 2,797 and the top by 5,345 cells (7.5%). The test
trees have 440 cells more than before, since their leaves are now compact.
Most of the rest is the timed placement's own buffering, which the table
counts as timing repair (12,209 cells at placement), and the port buffers
that sign-off asks for. A placement that kept none of the timed placement's
buffers had about 5,000 cells fewer at the tree's stage, but on the 806-row
outline its global routing overflowed by 48,193 tracks, and it was not tried
on 866 rows. The partition's 6,116 added cells were not touched.

Two more changes came out of the trials. After legalizing at the tree's
stage a few cells in the crowded strip moved far, taking setup from -52 to
-506 ps on 806 rows, so setup is repaired once more on the legal placement.
On 866 rows that pass took setup from +24 to +46 ps in one build and from
+49 to +30 ps in the final one, so there it gains nothing sure. Repair cells
that stand inside a table-update region now join its group before
legalizing, since the legalizer keeps cells of no group out of a region;
what this gained was not measured on its own.

Outline
-------

806 rows give the die of the size goal, 598.2 x 221.9 um (2.70:1, 132,800
um2, a 48.1 um strip). With everything above, that outline placed at -269 ps
of setup before the tree and -77 ps after it (866 rows: +46 to +64 ps and
+30 to +46 ps over the builds of this run), and the tree's stage added 5,125
hold buffers (866 rows: 2,573 to 2,689). Global routing then overflowed by
3,715 tracks, all at the strip's centre, where the crossbar's traffic
between the west and east halves crosses. With no routing reserve it routed
globally with 3 tracks over, but at -372 ps of setup and -164 ps of hold on
global routes (866 rows: -117 to -216 ps of setup), and routing was stopped
there. Turning off the repairs' buffering against crosstalk, which no limit
asks for, left the 280 um table-update nets on INVx1 drivers at -900 ps, and
was dropped. The top keeps 866 rows and ``DIE_RATIO`` 2.5; the die area goal
stays open.

Port flops
----------

The 3,011 flops that take or give a port's data through buffers and
inverters alone lie a median of 50.5 um from their pins, 90th percentile
244 um (51.9 and 243.6 um on the layout of run 011). They stay with the timed
placement, for the reasons of run 004, and the specification records why.

Sign-off
--------

``signoff run signoff/cfe_top.toml --only electrical,clocks,slack,routing
--out build/signoff-closure -j 5`` ran on the final layout of this run.
Electrical and slack ended as follows::

    FAIL  electrical   19 of 20 items passed, 2664 s
        fail pending/*: nothing fails under the pending row cfe_top:electrical: remove the row
    FAIL  slack        51 of 54 items passed, 2665 s
        fail hold/func/FF: -0.003265 ns (at least 0), u_axi_regs.prof_data[1]$_DFFE_PP_/QN to u_cfg_core.cmd_wdata[1]$_DFF_P_/D; 6 of 27018 endpoints miss, by 0.008898 ns in all
        fail hold/capture/FF: -0.001538 ns (at least 0), tu_in_data[207] to u_tu_pipe.west_q[207]$_DFF_P_/D; 1 of 27012 endpoints miss, by 0.001538 ns in all
        fail hold/shift/FF: -0.001538 ns (at least 0), tu_in_data[207] to u_tu_pipe.west_q[207]$_DFF_P_/D; 1 of 39500 endpoints miss, by 0.001538 ns in all

Every electrical limit is met, the scan-enable slews among them; the only
failure is the pending row of run 011's slew miss, which must go.

Its timing sessions, one mode and corner each, read (worst over the
reports; slew limit 320 ps)::

    func/SS     setup +7.5 ps     hold +2.1 ps    no slew over
    func/TT     setup +129.8 ps   hold +1.7 ps    no slew over
    func/FF     setup +177.5 ps   hold -3.3 ps    no slew over
    capture/FF  setup 4.88 ns     hold -1.5 ps    no slew over
    shift/SS    setup 4.77 ns     hold +1.5 ps    no slew over, worst 318 ps at rebuffer18566/A

Hold misses at FF by up to 3.3 ps on five paths from the register port's
``clk_cfg`` flops into ``u_cfg_core`` (``prof_data``, ``prof_addr`` to
``cmd_wdata``, ``cmd_addr``) and on ``tu_in_data[207]``. The flow's own
reading, with all corners in one session, was -3.7 ps at FF; the ECO padded
only ends under its 2 ps margin, on the slow corner's latency up to the
divider (run 008). A larger ECO margin, such as the partition's 8 ps, or
hold timed one corner a session, should close them; neither was run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - run 013
   * - die
     - 598.2 x 238.1 um, 2.51:1
     - 598.2 x 238.1 um, 2.51:1 (806 rows tried, not closed)
   * - slew in shift, test trees
     - 201 pins over 320 ps, worst 1.159 ns
     - none over; flow's check 158.5 ps (``scan_en``), 207.0 ps (``test_mode``)
   * - clock slew at the divider, TT
     - 103.2 ps
     - 8.8 ps (worst clock pin 43.4 ps)
   * - setup, func, SS
     - +13.7 ps
     - +7.5 ps
   * - hold, worst mode and corner
     - +10.4 ps
     - -3.3 ps, func at FF
   * - cells of the top's own
     - 71,589
     - 66,244
   * - SLVT share of those cells
     - 11.1%
     - 5.3%
   * - setup endpoints within 40 ps, SS, flow's view
     - not counted
     - 564
   * - port flops, median distance to pin
     - 51.9 um
     - 50.5 um
   * - global-route overflow, router markers
     - none, 0
     - none, 0

``make check-floorplan-top`` and ``make check-layout`` pass on this layout;
the layout check lists the top's 66,244 cells as the open size row.

Not checked in this run: the partition, the sign-off checks other than
electrical, clocks, slack and routing (among them IR drop, which another
branch takes on), the verdicts of the clocks and routing checks and the
port-register skew, gate-level simulation and equivalence of the new
netlist, and a layout picture. The rows of ``cfe_top:clocks`` and
``cfe_top:electrical`` in the pending list name the misses of run 011 and
were left as they are.
