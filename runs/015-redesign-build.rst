Redesigned RTL through both levels
==================================

The dispatch and response redesigns (doc/spec.rst, sections on dispatch and
responses) were merged with the top's new power grid (run 012), its test
trees, divider clock and repair changes (run 013) and the 1.06 GHz scripts
(run 014), and both levels were built with ``make final`` on eight threads
at commit 2b29c36 (15 minutes). The partition's constraints now load its
dispatch and response outputs with 25 fF, the wire to the top's matcher, and
the top's ECO stage keeps 8 ps of hold margin. Later commits change no input
of the layout.

Bench
-----

The rates are judged by the bench itself, which fails below the
specification's bounds. ``tb/run_depths.sh`` runs the workload, read and
skid runs at ``RESP_SKID_DEPTH`` 2, 4 and 8, and all nine pass::

    RESP_SKID_DEPTH 2 workload: BENCH PASS
      FIGURE rx_flits_per_cycle 1.999
    RESP_SKID_DEPTH 2 read: BENCH PASS
      FIGURE tx_flits_per_cycle 1.141

The same figures at depths 4 and 8. In the sign-off command's own bench run
the figures are 2.000 and 1.165, and 10 replay cycles. The mutant draw of
the RTL catches 29 of 30 and 19 of 20 in the partition and 28 of 30 and 19 of
20 at the top (bars 26 and 14). Coverage is 100% of lines and 99.4% of
branches in the partition, 99.7% and 99.3% at the top.

======================== ================== ==================
figure                   run 011 (old RTL)  run 015
======================== ================== ==================
rx_flits_per_cycle       1.435              2.000
tx_flits_per_cycle       0.917              1.165
partition, synthesized   41,790 cells       44,143 cells
top, synthesized         47,063 cells       46,251 cells
======================== ================== ==================

Layout
------

The flow's final figures (all corners in one session):

================================ ============= =============
figure                           cfe_link      cfe_top
================================ ============= =============
setup at SS                      +3.6 ps       -19.9 ps
hold at FF                       +14.5 ps      +7.6 ps
cells without fill and taps      50,291        68,964
SLVT share                       4.9%          8.3%
router markers                   0             0
================================ ============= =============

The top's cells by kind after synthesis's 44,134: timing repair 10,832,
hold 4,894, port buffers 4,697, design repair 3,043, test trees 1,009 and
clock tree 355. The test-tree slew check passed at every stage (worst
170 ps in shift).

Two changes were judged on a trial build beside it. The top's worst setup
paths started at partition outputs: ``u_link2/dsp_pending[7]`` left the
partition 445 ps after the clock, from a BUFx2 port buffer driving 26 fF
with 218 ps of slew, sized for the constraints' 10 fF. With 25 fF on the
dispatch and response outputs the partition sizes those buffers, and the
top's final setup in the flow went from -23.6 to -7.0 ps. Sign-off then read
hold misses of 1.5 to 3.3 ps at FF on a few port and register-block paths on
the build before, which the flow's 2 ps ECO margin had passed, so the margin
became 8 ps as in the partition. That added 1,454 hold cells and took the
flow's final setup to -19.9 ps.

Sign-off
--------

``signoff run signoff/cfe_link.toml -j 6 --record`` took 29 minutes and
recorded 16 figures in ``runs/signoff.csv``::

    FAIL  routing      5 of 8 items passed, 776 s
        fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: VDD and _010373_ at 8.861 3.252 um, ...
    PASS  slack        54 of 54 items passed, 861 s
    FAIL  gatesim      22 of 24 items passed, 1141 s
        fail final/test=errors: fails from seed1: BENCH FAIL
    PASS  ir           2 of 2 items passed, 1206 s
    PASS  mutants      2 of 2 items passed, 1426 s
    PASS  clocks       15 of 15 items passed, 1732 s
    SIGNOFF FAIL cfe_link (not signed off): 26 passed; failed: gatesim, routing

Setup is +8.2 ps at SS and hold +14.0 ps at FF in func. IR drop is 0.62%
on VDD and 0.65% on VSS, on 74.0 mW at TT. The gate-level errors run fails
on a check that the bench gained after the RTL freeze (a replayed packet
that an IRTRY had acknowledged: link 2, FRP 99, acknowledged at 103), while
the RTL passes it in both simulators; its cause is not found. The routing
markers sit where one net passes between the VDD rail and the pin of the
first receive regfile, and the router reported none.

``signoff run signoff/cfe_top.toml --only slack,electrical,power,ir -j 4``::

    PASS  power        3 of 3 items passed, 1166 s
    FAIL  electrical   19 of 20 items passed, 2995 s
        fail pending/*: nothing fails under the pending row cfe_top:electrical: remove the row
    FAIL  slack        53 of 54 items passed, 2996 s
        fail setup/func/SS: -0.006954 ns (at least 0), u_link3/dsp_pending[6] to u_dsp_match.group_free[1]$_DFF_P_/D; 3 of 27205 endpoints miss

Every slew, capacitance and fanout limit is met, and the electrical failure
is only the pending row, which has since been removed. Hold passes in every
mode. Three setup endpoints miss by up to 7.0 ps, on paths from the
partitions' ``dsp_pending`` outputs to the matcher's booking registers. The
IR drop on VDD read 9.1 mV (1.30%); the run had not ended on VSS when this
record was written.

Not run on this build: the top's clocks, routing, DRC, LVS, mutants and
gate-level checks (the top's clocks check had not ended after 75 minutes
in run 013), the project's scan-shift, reset and flat-timing checks, the
1.06 GHz rounds and ``make signoff`` from a clean clone. The partition's
whole run was stopped twice by the machine running out of memory beside
other runs.
