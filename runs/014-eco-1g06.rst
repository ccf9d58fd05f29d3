1.06 GHz grade by timing ECO
============================

The grade runs ``clk_core`` at 943 ps instead of 980 ps on the frozen
netlist. Each level got one round of ``eco/round.tcl`` on its final
database, the partition first, and the top's round read the partition's
views of its own round. Every figure below is at SS unless a corner is
named. "Flow" figures are the round's own timing on its extracted wires, and
"sign-off" figures come from
``signoff run signoff/LEVEL_1g06.toml --only slack,electrical,frozen -j 3``.

The first make call of this run found the base's stamps out of date and
built both levels again from this branch's files, in 12 minutes. The worst
paths below were read from that build and agree with those read from the
build folder before it (+0.7 and -25.0 ps).

Worst paths at 943 ps
---------------------

``make eco-paths-link eco-paths-top`` timed the base at the grade's period.
The partition still met setup, by 0.7 ps, with 10 ends under 15 ps. Its
worst paths run through logic that is already SLVT, launched and captured by
RVT scan flops, whose clock-to-output is the largest step::

    u_rx.u_queue.starts[3][232]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)   136.75   351.64
    ...
    u_rx.u_queue.withheld[8]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)                 1076.46
    0.69   slack (MET)

The top missed by 25.0 ps, with 20 ends under 0 and 160 under 20 ps. Its
worst paths start at partition outputs, whose clock-to-output in the
partition's view is about 385 ps::

    u_link3/dsp_pending[1] (cfe_link)                384.49   532.81
    ...
    u_dsp_match.grant_len[1][1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   1244.37
    -24.97   slack (VIOLATED)

Inside the partition such an output is a scan flop, an inverter and the
port buffer, all RVT (clock-to-output 105 to 142 ps). The top's report lists
the 46 partition outputs that start its paths under 40 ps
(``block_starts.txt``): 42 bits of ``dsp_data``, ``dsp_hdr`` and
``dsp_pending``, ``dsp_group[1]``, ``dsp_valid``, ``rsp_ready`` and one
``scan_out`` bit. The round of the partition therefore speeds up those
outputs as well as its own critical paths.

Partition, round 1
------------------

The round swapped the cells on the worst path to each end under 15 ps one
flavour faster, twice (41 cells, then 6), which took setup from +0.7 to
+12.1 ps. It then swapped every cell from the 46 listed outputs back to their
registers, RVT to LVT and LVT to SLVT (134 and 90 steps). Setup repair by
sizes and then buffers changed nothing: the repair took back its own steps
on the last two ends. Hold repair added 16 buffers in the shift mode and
none in capture or func. Only the new buffers were legalized. Their 32 nets,
and the nets of the swapped cells, whose wires the incremental global route
drops, were routed again with no router marker. The round took 31 s on three
threads, and its GDS and views another 32 s.

======================== ======== ========== ======
change                   cells    share      limit
======================== ======== ========== ======
threshold swaps          177      0.37%
other sizes, moves       0        0
changed in all           177      0.37%      5%
added (hold buffers)     16       0.03%      2%
======================== ======== ========== ======

Of the swaps, 62 are scan flops and 115 gates. The SLVT share went from 5.0%
to 5.3%.

Top, round 1
------------

With the partition's round 1 views the top started at -13.2 ps, with 4 ends
under 0 and 30 under 10 ps: the faster partition outputs gave it 11.8 ps.
The round aimed at 10 ps. Two passes of swaps (149 cells, then 2) took it to
+5.8 ps. Sizes and buffers again gained nothing. Hold repair added 4 buffers
in shift, 1 in capture and 2 in func, and the router left no marker. On the
new extracted wires the flow read +10.6 ps. The round took 2 min 25 s, and
its GDS and views another 1 min 29 s.

======================== ======== ========== ======
change                   cells    share      limit
======================== ======== ========== ======
threshold swaps          149      0.21%
other sizes, moves       0        0
changed in all           149      0.21%      5%
added (hold buffers)     7        0.01%      2%
======================== ======== ========== ======

Of the swaps, 34 are scan flops and 115 gates. The SLVT share went from 11.1%
to 11.3%.

Results
-------

============================== ============ ============ ============ ============
figure                         link, base   link, 1g06   top, base    top, 1g06
============================== ============ ============ ============ ============
setup at 980 ps, sign-off      +41.5 ps     --           +13.7 ps     --
setup at 943 ps, flow          +0.7 ps      +12.1 ps     -25.0 ps     +10.6 ps
setup at 943 ps, sign-off      --           +23.6 ps     --           +13.3 ps
hold, FF, sign-off             +11.8 ps     +11.8 ps     +10.4 ps     +10.3 ps
slack items, sign-off          --           54 of 54     --           54 of 54
electrical items, sign-off     --           19 of 19     --           10 of 19
frozen items, sign-off         --           5 of 5       --           5 of 5
SLVT share                     5.0%         5.3%         11.1%        11.3%
============================== ============ ============ ============ ============

The base columns at 980 ps are run 011's. The flow's figure for the top's
base is with the base partition views. Sign-off reads more setup slack than
the flow, as it did for the base (+41.5 against +37.7 ps and +13.7 against
+12.0 ps at 980 ps), by 11.5 ps for the partition's round and 2.7 ps for the
top's. The top's worst end at sign-off is a path from a top flop into the
partition's ``rsp_hdr[30]``. The sign-off runs took 6 min 45 s for the
partition and 43 min 28 s for the top.

The top's electrical check fails on the slews of the scan-enable tree, as
the base's did in run 011: 201 pins over 320 ps at SS and 8 at TT and FF, in
every mode, the worst 1.156 ns at ``scan_en_tree0_730731/A`` (1.159 ns in run
011). The round touched none of those nets. The scan-enable tree and its
repair belong to the base's flow, so the grade takes the mended tree from the
rebuilt base.

The frozen check compared each level with its base DEF and kept the logic,
the pins, their order, the outline and the clock tree. It counted 177 and
149 resized cells, 16 and 7 added, none moved or removed, and 153 and 1,602
nets whose wires differ from the base's. A run of the partition's placement,
frozen and goals checks gave the goals ``eco_changed_pct`` 0.37 and
``eco_added_pct`` 0.033 against 5 and 2. The goal ``period_ns`` takes its
figure from the timing checks, which that run left out, and the run above
gave 0.943.

Flat timing
-----------

``make eco-flat-timing`` runs the team's flat check across the hierarchy on
both rounds' netlists and SPEF, at 943 ps in func. It passes in all three
modes at SS and FF (2 min 38 s)::

    check    worst ps     total ps  violating   registers only
    setup       -19.7       -491.7         55             12.1     (SS, func)
    hold         11.6          0.0          0             11.6     (FF, func)

Register paths across the hierarchy keep +12.1 ps of setup and +11.6 ps of
hold, and no partition's hold changes between flat and alone. The 20 worst
of the 55 ends under zero, all that the report lists, are the top's
``eg3_req_data`` and ``eg3_req_hdr`` outputs. The flat run counts their
budget from one register inside ``u_link3`` (its clock at 312.8 ps), not
from the top's own mean arrival, and the check does not judge them. The
base's flat run at 980 ps, made in the same way, reads -1.1 ps there on one
end, with +12.4 ps on register paths.

Equivalence
-----------

Each round's netlist was proved equal to the base's final netlist, register
by register (``make eco-equiv``), in 4 s for either level. The partition's
round was also proved equal to the RTL (exit 0, 19 s). The same proof of the
top's round against its RTL ended undecided (exit 2) after 6 minutes, and
after 9 minutes when its synthesis stages were given the partition's box.
The base's final top netlist ends the same way (exit 2, 7 minutes), so
neither revision of the top has a proof against its RTL, and the grade's top
rests on the proof against the base's netlist. ``make test-eco-equiv`` turns
one AND gate of the partition's round into an OR, and the proof against the
base then fails (exit 1).
``make test-eco-changes`` runs the change count on copies of the partition's
base with every tenth cell swapped (8.45% changed) and with every thirtieth
cell doubled (3.33% added), and both fail.

Hand-off
--------

The rounds were run again from the committed scripts (``make eco``, 5 min
11 s, with the change counts and the proofs) and gave the same DEF and
netlists, bit for bit, as the runs that sign-off judged. ``make handoff``
then gathered the views of both revisions and both levels in 2 min 56 s.

Layout checks
-------------

``signoff run signoff/cfe_link_1g06.toml --only routing,drc,lvs`` passed
(15 min 17 s): routing 6 of 6 items, DRC 3 of 3 on 45 of the die's 221
windows, LVS 7 of 7 with the memories taken as their LEF pins. The top's
routing and LVS (``--only routing,lvs``, 19 min 7 s) passed 6 of 6 and 7 of
7, with the partitions traced to their pins, and its DRC (``--only drc``,
67 min) passed 3 of 3 on 288 of the die's 1,440 windows. The new buffers and
the fill placed again around them left no fault in these checks.

What failed, and what was not checked
-------------------------------------

- No round failed. The size and buffer steps of both rounds ended without a
  gain, and the top's RTL proof ended undecided, as above.
- The top's electrical check fails on the scan-enable slews that it
  inherits from the base.
- The whole sign-off of either level at the grade was not run: IR drop,
  clock slew and port skew, power, the project's scan shift and reset
  simulations, and DRC outside the sampled windows.
- The SRAM paths rest on typical-only views, as in the base.
