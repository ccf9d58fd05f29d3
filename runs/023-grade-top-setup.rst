The grade top's setup mended, the grade's whole runs, the own checks' cases
==========================================================================

Run 023 mends the 1.06 GHz top's setup miss of run 022, runs the grade's
whole sign-off runs and the base partition's again, and mends two
broken-input cases of the own checks that the mended RTL's layout had
outgrown. The base layouts of both levels and the grade partition are
those of run 022: the grade partition's round was run again with the
changed script and came out byte for byte the same (DEF, netlist, SPEF,
timing views, GDS).

The grade top
-------------

In run 022 the grade top's round ended at -5.0 ps (-5.1 ps flat) on
``u_dsp_match.group_free[2]``, behind three BUFx3 on the wire from
``dsp_pending[3]`` of ``u_link3``. The round locks every placed cell before
its repair, so that only new and resized cells are legalized, and the
repair sizes no locked cell: it could only buffer, and found no buffer
that paid.

- The round now unlocks the cells on up to 20 paths an end under its setup
  target for the repair (``UNLOCK_PATHS``, set only at the top; clock gates
  stay locked), and locks again those that the repair left as they were.
  41 cells were unlocked, and the repair sized three of the wire's buffers.
- Routed, the round read +4.3 ps of setup at SS, but the rerouted nets
  moved their neighbours' wires, and four loads of two nets away from the
  changes read 320.0 to 322.2 ps of slew against 320 (``load_slew16944/A``
  was at 319.7 ps in the base).
- A second round, with the settings of the base top's last round, buffers
  each load over a slew bound. With the bound at 320 ps it mended those
  four and put a third net over (``rebuffer6892/A``, 319.5 ps before and
  327.8 ps after the reroute, its wire 0.7 um longer). With the bound at
  310 ps it added 34 buffers, rerouted 49 nets with no router violation,
  and left no slew miss.
- A finish stage (the base's finish script) writes the netlist and each
  corner's parasitics; the grade top's files are under ``eco1g06/final``.

=================== ================ ================= =====================
stage (grade top)   setup at SS (ps) hold at FF (ps)   note
=================== ================ ================= =====================
base at 943 ps      -13.3            +12.1
threshold swaps     -4.8             not read          365 cells swapped
size repair         +10.1            +3.8              estimates
hold repair         +10.1            +12.1             25 hold buffers
round 1 routed      +4.3             +12.1             4 slew misses
round 2 routed      +2.7             +12.1             34 slew buffers
finish              +2.7             +12.1             SS, TT and FF
flat timing         +2.7             +10.4             both netlists
=================== ================ ================= =====================

The round's changes stay within the limits: 0.53% of the top's cells
changed and 0.09% added (1.56% and 0.18% in the partition); the supply
wiring and the macros' places equal the base's, and both rounds' netlists
are proved equivalent to the base's (``make eco-changes eco-frozen
eco-equiv``).

Own checks
----------

``make own-checks-grade`` passed: scan shift and the four-state reset
simulation at both levels, flat timing in every mode (+2.7 ps of setup at
SS and +10.4 ps of hold at FF in func), and the layout targets with the
listed cell counts and utilization. The row ``flat.top_1g06.setup`` is out
of ``signoff/pending``.

Two of the own checks' cases on broken inputs failed on the mended RTL's
layout, although nothing ran them since it was made:

- The scan shift case that moves 300 flops between chains was a sed
  script naming synthesis nets of an earlier netlist. On the new netlist it
  broke two chains instead, so the check failed with a trace error and not
  with the spread that the case expects. It now finds its flops by tracing
  the chains (``chain_unbalanced.py``), and gives "spread 20.7%, over 10%".
- The layout check's case that counts fill as logic took the partition's
  utilization to 97.8%, but the open row ``layout.link.utilization`` listed
  the miss as open, so the check passed. The cases now run without the
  open items (``CHECK_PENDING`` empty), and a missing file of open items
  fails the check (a new case).

``make own-check-cases`` runs every own check's cases, and ``make
signoff`` runs it after the own checks: 26 cases passed on the layouts of
runs 022 and 023.

Sign-off
--------

The whole runs ran through their stamped targets (``make
build/signoff-stamps/NAME.done SIGNOFF_FLAGS=--record``) at commit b25b1d8:
the grade partition alone, then the grade top, with the base partition
started by the schedule's gate once the top had passed its DRC check.

::

    SIGNOFF PASS cfe_link_1g06: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cfe_top_1g06 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS cfe_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade top's only open item is the die area, 142,458 um2 against at
most 135,000, the base's outline, which the grade keeps
(``cfe_top_1g06:goals:die_area_um2`` in ``signoff/pending``).

================== ============================== ==========================
figure             cfe_top_1g06                   cfe_link, cfe_link_1g06
================== ============================== ==========================
setup              +14.4 ps at SS in func         +29.1 ps, +16.9 ps
hold               +6.6 ps at SS in shift and     +13.9 ps, +10.3 ps
                   capture, +9.5 ps at FF in func
drop               1.41% VDD, 1.37% VSS (9.9 mV)  as run 022
power (TT, load)   368.6 mW at 943 ps             73.9 mW, 76.2 mW
clock slew         46.6 ps                        --
rtl                full proof: 12,745 registers,  as run 022
                   2,934 outputs, 2,046 macro
                   inputs, with scan_en at 0
DRC, LVS           0 violations; LVS by tracing   pass
change limits      0.54% changed, 0.09% added     1.56%, 0.18% (grade)
coverage, mutants  99.7% and 99.3%; 27 of 30 and  as run 022
                   17 of 20
run time           199 min                        34 min, 35 min
================== ============================== ==========================

The partitions' figures equal run 022's, as their layouts do. The grade
partition ran alone, the grade top alone for its first 83 minutes, and the
base partition beside it from then on (28 GB free at its start). Sign-off
reads the grade top's setup 11.7 ps better than the flow and flat timing
(+2.7 ps), and its functional hold at FF 0.9 ps worse than flat timing
(+10.4 ps); it times the partitions through their Liberty views, as in run
022. The
figures are in ``runs/signoff.csv``, whose ``cfe_top`` rows are still
those of run 019.

Not run
-------

The base top's whole run (about three hours, which can't overlap the grade
top's on this machine) did not fit in this session. ``make signoff`` in
the same build folder starts it from the stamps of this run's inputs; the
other three whole runs have verdicts on them and are not run again. The
base top's figures in the README therefore come from the flow, the own
checks and run 022's slack check alone, or name run 019.
