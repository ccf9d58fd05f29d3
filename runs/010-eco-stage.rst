ECO stage on the routed layouts
===============================

Run 009 left the partition 7.6 ps short of hold in the shift mode, on
``scan_en`` to eight SE pins, although the flow's shift-mode repair had run
after the tree and on global routes. We timed one of those pins in the router
after reading the functional constraints and then the shift mode's, as the
repair does, and once with the shift mode's alone::

    func, then shift:  corner FF: hold WNS 11.3 ps
    shift alone:       corner FF: hold WNS -6.8 ps   (scan_en to u_tx.u_ctrl.timer[4]/SE)

The functional constraints hold ``scan_en`` at 0 by case analysis, and the
shift mode's constraints set no case on it, so the case stayed in force when
they were read over it. No scan-enable path had ever been timed or repaired
by the flow. ``read_mode_constraints`` now unsets the case before the shift
mode is read, and every stage switches modes through it.

The last violations are mended by a new ECO stage on the routed database,
with each layout's own extracted wires. Routed cells are locked. Hold is
repaired in the shift and capture modes, then setup and hold in func, and
only new and resized cells are legalized. The nets of those cells, and the
nets that carry a router marker, lose their wires and are routed again.

Partition
---------

The ECO added 216 hold buffers in the shift mode, 28 in capture and one in
func, and routed 491 nets again. The five markers at the receive regfile's
pin (net ``_09849_``) went with the rerouting of that net. The sign-off
checks of slack, electrical limits and routing
(``signoff run signoff/cfe_link.toml --only slack,electrical,routing``) then
passed every item; their only failures were the pending rows that no longer
had a miss.

============================ ============== =================
item                         run 009        run 010
============================ ============== =================
setup, func, SS              +47.0 ps       +41.5 ps
hold, worst mode and corner  -7.6 ps        +11.8 ps
router markers               5              0
slew, capacitance, fanout    pass           pass
============================ ============== =================

Top
---

The top was routed as before, without repair on global routes, and came out
at -28.5 ps of setup at SS and -13.2 ps of hold at FF in func (-5.6 ps in
shift). Its first ECO ran design repair, as the partition's does, and that
buffered 5,151 nets, 4,800 of them because they run into or over the
partitions, not because they broke a limit (185 did). Routing 14,472 nets
again left 116 markers and setup at -235.7 ps, on dispatch beats whose wires
now detoured::

    u_link3/dsp_data[212] -> load_slew16456 -> ... -> u_req_xbar.g_group[2].u_stage.eg_req_data[212]/D
    -235.74   slack (VIOLATED)

The same repair on global routes, before detailed routing, buffered 24,196
nets and overflowed (GRT-0232). The ECO stage therefore gives each net over a
slew limit one buffer, halfway between driver and loads, and the top runs
design repair nowhere after the tree. Two causes of the limits misses of run
009 were mended upstream. ``test_mode`` is held by case analysis in every
mode, so no repair buffered it, and its slew reached 1.5 ns; it now gets a
tree of four buffers at placement. Scan-enable leaves drove 24 loads and
reached 370 ps of slew on routed wires; they now drive 16.

The first ECO round buffered 46 nets and added 1,751 hold buffers in shift,
114 in capture and 409 in func, rerouting 7,345 nets with no marker. Setup
was then -9.4 ps at SS on three endpoints in the dispatch matcher. A second
round, run by the same script on the first one's database, resized those
paths and added 43 hold buffers, rerouting 562 nets.

============================ ============ ============ ============
top, extracted, flow's view  routed       ECO round 1  ECO round 2
============================ ============ ============ ============
setup, func, SS              -28.5 ps     -9.4 ps      +0.7 ps
hold, func, FF               -13.2 ps     +12.2 ps     +12.2 ps
hold, shift, FF              -5.6 ps      +12.2 ps     +12.2 ps
router markers               0            0            0
============================ ============ ============ ============

The whole flow from synthesis takes about 2 minutes for the partition and
10 minutes for the top on four threads (eight in detailed routing).

Own checks
----------

On these layouts ``make own-checks`` passes: the scan shift simulation
through all 4 and 20 chains, the four-state reset simulation of both
levels, flat timing across the hierarchy in all three modes at SS and FF
(register paths +0.7 ps setup at SS and +29.9 ps hold in func; hold inside
the partitions is the same flat as alone), and the layout check, where the
cell counts are listed misses (47,695 and 73,707 cells without fill and taps
against about 27,000 and 18,000).

Not checked in this run: the whole sign-off runs, recorded in run 011.
