The top's VSS drop under the partitions, and the grade's workload period
========================================================================

Run 017 left two sign-off failures whose causes were known: the top's VSS
drop (2.11% against 2.0%) in the bottom row under link 0, and the
partition grade's power and IR checks, whose configuration ran the workload
at 0.98 ns. This run fixes both, the first by a grid stage after routing.

The partition grade's workload
------------------------------

``signoff/cfe_link_1g06.toml`` now has a ``[power]`` table whose workload
passes ``+period_ns=0.943`` to the bench, which takes the first
``+period_ns`` it is given, ahead of the 0.98 ns that the sign-off command
adds. ``signoff run signoff/cfe_link_1g06.toml -j 3 --record`` (commit
852f34c) then read 75.9 mW on the workload and passed power and IR, but
ended **SIGNOFF FAIL** on the two pending rows that were still listed::

    FAIL  power        3 of 4 items passed, 976 s
            fail pending/*: nothing fails under the pending row cfe_link_1g06:power: remove the row
    FAIL  ir           2 of 3 items passed, 1269 s
            fail pending/*: nothing fails under the pending row cfe_link_1g06:ir: remove the row

With the rows removed, the same command on the same layout gave
**SIGNOFF PASS cfe_link_1g06: 29 passed** (about 45 minutes beside the
top's rebuild): setup +18.7 ps at 943 ps, hold +10.1 ps, 75.9 mW, 1.999%
of cells changed and 0.152% added. ``signoff/cfe_top_1g06.toml`` gets the
same workload, the partition at its grade power (75.9 mW) and the bumps of
the base's configuration, which it had lacked: without them the top's
grade would have been fed over every M9 strap.

The top's VSS drop
------------------

Read from run 017's final database: the eight rows under each partition
(y = 2.16 to 4.32 um) have an M6 pair of their own and the core's M7 straps
every 10.8 um, but the core's first M8 pair put its 2 um VDD strap over
those rows (y = 1.52 to 3.52 um) and its VSS strap over the partition
(4.52 to 6.52 um), which the core's M7 straps do not reach. So VDD's M7
straps joined M8 there and VSS's did not exist: the grid stage's log had
said so all along::

    [WARNING PDN-0178] Remaining channel (13.6720, 2.1510) - (575.8160, 4.2480) on M7 for nets: VSS

VSS current in those rows ran along the 0.288 um M6 strap to the channels
between the partitions, up to 64 um. The IR map of run 017 shows it: the
worst VSS nodes lie in those rows under every partition (10 to 14.8 mV),
while the rest of the die reads at most 9.26 mV on VSS and 9.52 mV on VDD.

The kit's M8 spacing table asks 1.0 um next to a 2 um strap along a long
run, so no second 2 um strap fits beside VDD's in those rows. Those rows
now get an M8 pair of their own, 0.8 um wide and 0.5 um apart (the
spacing for that width), VSS at y = 2.2 to 3.0 um and VDD at 3.5 to
4.3 um, and the core's 2 um pairs start one pitch (6 um) higher, so that
the pair on the partitions' pin line stays where it was.

The change was judged before any layout run: the grid of run 017's final
database was drawn again with each variant (the flow's grid commands on a
copy of the database), and sign-off's own IR script from run 017's run
folder was replayed on it with run 017's instance power:

======================================= ============ =========== ==========
grid                                    VSS worst    VSS rows    VDD worst
======================================= ============ =========== ==========
run 017's, drawn again (check)          14.77 mV     14.77 mV    9.52 mV
M8 pair under the partitions            9.27 mV      2.03 mV     9.53 mV
a 0.4 um VSS strap below the core       not judged   not judged  not judged
======================================= ============ =========== ==========

The 0.4 um strap below the core was only drawn with the open OpenROAD
build, whose pdngen still reported the channel (as an error there), so that
variant was not replayed; the other two were drawn by the flow's router. The first row reproduces the sign-off
figure of run 017 (2.110%), so the
replay stands for the solver. The new worst nodes (1.32% on VSS, 1.36% on
VDD) lie on the partitions' pin line, as in run 012.

First try, at the grid stage (commit fe34041): ``make final`` rebuilt the
top from the grid stage on. The new shapes changed global routing
throughout, and the rebuilt rounds ended at -27.6 ps of setup at SS in the
flow (one register end behind ``u_link3/dsp_data[171]``) and -19.8 ps at
``eg3_req_data`` outputs, and hold at -0.9 ps at FF, where run 017's had
ended at +1.5 ps and +3.7 ps. Not taken.

Second try (commit 6413cbc): the grid stage draws the grid as before, and
a new stage after the fourth ECO round (``flow/top/regrid.tcl``) takes the
grid off the routed database, pins included, draws it again with the pair,
names the nets that the router's check finds cut by the new shapes, and
routes only those again::

    supply shapes before: 174706
    supply shapes after: 174754
    markers after the new grid: 4
    nets to route again: 4: net31750 net31822 net31828 net31976
    router violations: 0

The grid stage's database is bit for bit the one kept from run 016 (the
grid stage did not change in run 017). The final layout has run 017's
figures in the flow: setup +1.5 ps at SS, hold +3.7 ps at FF, 69,869 cells of the top's
own, SLVT 7.2%.

The layout picture ``doc/cfe_top_final.png`` was drawn again from this
layout (``make picture-final``).

The 1.06 GHz rounds on the new base
-----------------------------------

``make eco`` (5 min 32 s) ran both rounds again. The partition's round is
unchanged. The top's round starts from the new final database and ends at
+0.5 ps of setup at SS in the flow (run 017: +0.8 ps) and +12.0 ps of hold
at FF, with 2.90% of cells changed and 0.32% added; each level's netlist
was proved equivalent to its base's.

``signoff run signoff/cfe_top_1g06.toml --only
slack,electrical,frozen,power,ir -j 3`` (its own ``--out``, 62 minutes
beside the base's whole run) gave **SIGNOFF PARTIAL cfe_top_1g06: 5
passed**: setup +6.4 ps and hold +7.8 ps at 943 ps, 367.6 mW on the
workload at 0.943 ns with the partitions at 75.9 mW, and a drop of 1.40% on
VDD and 1.36% on VSS. The specification's power table had estimated
367.8 mW by scaling. The grid, frozen for the grade, thus holds the grade's
current within the top's 2%. The top's grade has had no whole run: one
takes about three hours and 30 GB, and two of them do not fit beside each
other on this machine.

The own checks
--------------

``make own-checks`` on the new layouts (2 min 30 s) passed: scan shift
(four own chains a level, 2,588 to 2,589 flops in the partition and 3,145
at the top, spread 0.0%), the reset simulation of both levels, flat timing
(+2.1 ps of setup at SS and +8.4 ps of hold at FF in func) and the layout
targets, but for the two cell counts that stand in ``signoff/pending``.

The top's whole sign-off run
----------------------------

``signoff run signoff/cfe_top.toml -j 4 --record`` on the new layout
(commit ba364c8, 3 h 23 min, the grade's checks, ``make eco``, the own
checks and CI beside it at times) gave **SIGNOFF FAIL cfe_top (not signed
off): 27 passed; failed: ir; open: goals**::

    PASS  power        3 of 3 items passed, 2107 s
    FAIL  ir           2 of 3 items passed, 3057 s
            fail pending/*: nothing fails under the pending row cfe_top:ir: remove the row
    PASS  electrical   19 of 19 items passed, 4458 s
    PASS  slack        54 of 54 items passed, 4461 s
    PASS  drc          3 of 3 items passed, 5780 s
    PASS  clocks       18 of 18 items passed, 11662 s
    PASS  routing      6 of 6 items passed, 12189 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 1.4246e+05 (at most 1.35e+05) [open: ...]

Both drop items passed: 1.36% on VDD (9.53 mV) and 1.32% on VSS
(9.26 mV), as the replay had read. The one failed item is the rule that a
pending row under which nothing fails must go: the row ``cfe_top:ir`` had
been left in for this run, and was removed after it. Setup is +8.1 ps and
hold +7.9 ps, as in run 017, and the top draws 356.6 mW. With the row gone,
the top's only open item at sign-off is its outline goal; no whole run has
been made since the row was removed.

Most of the run's time went to three single-threaded clock audits at SS
(about 40 minutes each, one after the other) and to the router's check,
whose tiles took about a minute each once they ran alone (20 to 38 minutes
each in run 017, beside other checks).

CI
--

``env HOME= bash .ci/run`` on a clean clone of commit 3f37205, beside the
top's run: 10 passed, 0 failed, 18 min 53 s. A first try beside the top's
run was stopped by our memory watchdog at 2 GB free; the second peaked at
44 GB used.
