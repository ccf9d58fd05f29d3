The whole sign-off runs of the present layouts
==============================================

Run 026 runs the own checks of both revisions and the four whole sign-off
runs on the layouts of run 025, with the bench of commit 8896da2 and the
constraints of commit 218b395. Nothing in the RTL, the bench, the
constraints, the flow or the configurations changed in this run.

Layout
------

``make final eco`` was run on the constraints without the exception that
matched no path. A run stopped in the session before had already made the
top's stages up to its second round again on those constraints; this one
made the third to seventh rounds, the finish, the views and the grade
top's rounds. The grade partition's round was not run again, since the
base top's worst paths, which it reads, had not changed. The finish's
reports give the figures of run 025:

=================== ================ ================= =====================
stage               setup at SS (ps) hold at FF (ps)   note
=================== ================ ================= =====================
base, finish        +3.4             +6.3              three corners loaded
base, flat timing   +14.5            +9.4              both netlists
grade, finish       -9.8             +6.3              943 ps
grade, flat timing  +1.2             +9.5              both netlists
=================== ================ ================= =====================

The finish's report loads the three corners together and reads the
constraints before the parasitics; sign-off's slack check below is the
figure that counts.

Own checks
----------

``make own-checks``, ``make own-checks-grade`` and ``make own-check-cases``
passed: scan shift at both levels (2,665 cycles in the partition, 3,255 at
the top), the four-state reset simulation, flat timing in every mode and
corner, and the layout targets with the open items of ``signoff/pending``
(the top's own 70,035 cells in the base and 70,260 in the grade; the
partition's utilization of 57.1% and 57.2%). Each own check failed on its
broken inputs, as it must.

Sign-off
--------

The whole runs ran through their stamped targets (``make
build/signoff-stamps/NAME.done SIGNOFF_FLAGS=--record``) at commit 37b8597.
As in run 024, with the 32 GB swap file, they overlapped against the
schedule of ``mk/signoff.mk``: both partitions together, then each top as
soon as its partition had passed, the grade top 22 minutes after the base
top. The partitions took 37 and 38 minutes, the tops 186 and 184; the four
ran from 05:20 to 09:23 UTC. The own checks ran beside the tops'
single-threaded audits. The lowest free memory sampled by hand was 3 GB,
with 4 GB in swap, and no process was killed.

::

    SIGNOFF PASS cfe_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cfe_link_1g06: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cfe_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN cfe_top_1g06 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The one open item of both tops is the die area, listed in
``signoff/pending``::

    fail die_area_um2: 1.4246e+05 (at most 1.35e+05) [open: 142,458 um2 (598.212 x 238.14 um, 866 rows) ...]

================== ============================== ==============================
figure             cfe_top (980 ps)               cfe_top_1g06 (943 ps)
================== ============================== ==============================
setup              +23.1 ps at SS in func         +4.8 ps at SS in func
hold               +6.8 ps at FF in func          +7.3 ps at FF in capture and
                                                  shift
drop               1.37% (9.56 mV, VDD)           1.41% (9.85 mV, VDD)
power (TT, load)   357.8 mW                       369.3 mW
clock slew (TT)    47.6 ps                        48.0 ps
rtl                full proof: 12,747 registers,  full proof, as the base
                   2,934 outputs, 2,046 macro
                   inputs, with scan_en at 0
DRC, LVS           0 violations; LVS by tracing   0 violations; LVS by tracing
frozen             not applicable                 0 changes in logic, pins,
                                                  pin order, outline, clock
                                                  tree, V7 to M9
ECO size           not applicable                 2.40% of cells changed, 0.32%
                                                  added (at most 5% and 2%)
coverage, mutants  99.7% and 99.3%; 27 of 30 and  as the base
                   17 of 20
run time           186 min                        184 min
================== ============================== ==============================

The slack figures are the worst of the timing reports of the nine modes and
corners. The command's record (``--record``) wrote the figures of all four
runs to ``runs/signoff.csv``.

The partition's figures equal run 024's (+29.1 ps of setup and +13.9 ps of
hold, 0.65% of drop, 73.9 mW). The grade partition's are +16.8 ps and
+10.3 ps, 0.68% and 76.2 mW; its round changed 1.65% of its cells and added 0.18%.

Open
----

The die area of both tops (142,458 um2 against at most 135,000), the
partition's utilization at both grades and the cell counts of both levels
and grades stay open, each in ``signoff/pending`` with its figure and
cause. The grade top's setup margin is thin: +4.8 ps in sign-off's slack
check, on the path from ``u_link3`` into the request crossbar's group 0
stage (``eg_req_param[34]``), which reads +2.7 ps in flat timing; flat
timing's worst path is an output, ``eg0_rsp_link_ready[1]``, at +1.2 ps.
