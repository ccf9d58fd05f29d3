The top's whole run without the drop's row, a clean rebuild, and two bench checks
==================================================================================

Run 018 left the top's whole run failing only on a stale pending row, and
the top's grade and ``make signoff`` from a clean clone without a run. This
run repeats the top's whole run on the same layout, rebuilds both revisions
from a clean clone to see that they are the ones judged, and answers two
survivors of the top's mutant draw with bench checks.

The top's whole run
-------------------

``signoff run signoff/cfe_top.toml -j 4 --record`` on run 018's layout
(commit 48760a0, 3 h 16 min, alone but for the clean rebuild below and the
tries listed under Memory) gave **SIGNOFF OPEN cfe_top (not signed off): 28
passed; open: goals**::

    PASS  mutants      2 of 2 items passed, 3966 s
    PASS  slack        54 of 54 items passed, 4594 s
    PASS  drc          3 of 3 items passed, 4648 s
    PASS  ir           2 of 2 items passed, 4785 s
    PASS  clocks       18 of 18 items passed, 11299 s
    PASS  routing      6 of 6 items passed, 11727 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 1.4246e+05 (at most 1.35e+05) [open: ...]

Every figure equals run 018's, and ``--record`` left ``runs/signoff.csv``
unchanged: setup +8.1 ps at SS and hold +7.9 ps at FF in func, 356.6 mW at
TT on the workload, a drop of 1.36% on VDD (9.53 mV) and 1.32% on VSS, and
142,458 um2 of die. The outline goal is the one open item. It has been
missed at the goal's height three times (runs 005, 012 and 013), and its
pending row now names all three. The top is the best routed database we
have, and the grade's rounds and the hand-off views go on from it.

The three clock audits at SS again took most of the time, 35 to 37 minutes
each, one after the other (15:27 to 17:12 in a run that started at 14:08).

A clean rebuild
---------------

``make final eco`` on a fresh clone of commit 48760a0, with an empty build
folder, took 26 min 18 s beside the top's whole run. Its databases,
netlists, SPEF, timing views and the rounds' change counts are the same,
byte for byte, as those in the build folder that the whole runs judged, at
both levels and in both revisions. The GDS files have the same records,
and differ only in the dates that each library and structure header holds
(a record-by-record comparison that skips those two record types, which
reports a difference between the base's and the grade's partition GDS).
So a whole run on the developer's build judges what a clean ``make
signoff`` would build at that commit.

Memory
------

The machine has 47 GB. The top's grade was started 36 minutes after the
base's whole run, when the base had left its first memory peak (5 GB free at
its eighth minute). Our watchdog stopped the grade's run eight minutes in,
at 2 GB free, during its mutant proofs and gate-level builds. CI
(``.ci/run``) was stopped likewise three times beside the base's run: during
its mutant proofs (1 GB free), during its DRC and routing checks, and during
its clock audits, when the base alone left 30 GB free. Neither a second top
run nor CI fits beside a top run, so ``make signoff`` runs the four
configurations as before, the partitions side by side and the tops one
after the other, and takes more than seven hours. That is longer than a
working session here, so it has not been run whole.

Two survivors of the top's mutant draw
--------------------------------------

The whole runs of runs 018 and 019 drew the same 30 mutants at the top and
left six survivors (90% and 85% against 85% and 70%). Four were explained
before. The other two are answered in the verification notes (section
"Survivors 19 and 107 of the top"):

- 19, a term of ``is_request`` stuck at 1 in one decode position of link 2.
  The lines run now sends 26 packets with codes that are neither requests
  nor control packets on every link, some with their own LNG. A copy with
  the fault in the package fails it (24 packets without ``dsp_err``). The
  drawn copy passes every run with the RTL's cycle counts, because that
  decode's error flag only chooses between two hashes that agree for every
  packet it changes. It is left as a survivor with that reason, without a
  proof.
- 107, ``group_busy`` stuck at 0 in ``dsp_match``. A probe bound into each
  partition checks the specification's booking rule from ``dsp_grant`` and
  ``dsp_beats``. The sign-off command refuses a bench that reaches inside the
  design, so the probe runs from ``tb/run_booking.sh``, which CI now runs
  with ``tb/run_depths.sh``. Copies with ``group_busy`` or ``link_busy``
  held at 0 fail seven of the twelve runs, each with the probe's message
  first::

      ERROR @973: group 3 granted to link 0 at cycle 973, inside the 4 slots that link 1's grant of cycle 971 booked

  Both survivors stay in the sign-off command's own score, since its bench
  holds the new case but not the probe.

The probe now also follows each grant to the partition's dispatch port. The
beats, ``dsp_first``, ``dsp_last`` and ``dsp_group`` of each packet must
match what ``dsp_beats`` announced, and in a stream with no held beat each
packet must start in its booked slot. That sees the open ``found_size``
survivor of our own draw (bit 2 of a stored size lost in the walk of group
2). A copy with it fails the errors and lines runs::

    ERROR @980: link 2: first beat of the packet of group 2 granted in cycle 971 came in cycle 980, expected 979 with no header read on dsp_beats

The partition's control survivor 98 of the sign-off command's draw
(``size_hold`` written without a push in the walk of group 0) stands with a
written reason. A copy gave outputs equal to the RTL's in every cycle of
all twelve runs, in both simulators.

The rate at other seeds
-----------------------

With the probe's runner, the workload run was also made with seeds 1 to 10
in the four-state simulator. Nine seeds read 1.983 to 2.000 flits a cycle
on the lowest link. Seed 2 reads 1.975 and fails the bench's bound::

    ERROR @6457: lowest inbound rate 1.975 flits a cycle, below 1.98

Verilator's seeds 1 to 10 read 1.983 to 2.000 (run 015), and the sign-off
bench 2.000. The two simulators draw different traffic from one seed. The
cause of the low seed has not been analysed, and the miss stands in
``signoff/pending`` as ``bench.top.rx_rate``.

What was not run
----------------

- The top's grade has still had no whole run. One was started alone after
  CI, at commit d97d9e7 (``signoff run signoff/cfe_top_1g06.toml -j 4
  --record``), and stopped after 61 minutes. It could not end before this
  record had to land, and CI could not run beside it. By then 18 checks
  had passed, among them slack (54 of 54 items), electrical, frozen,
  corners, parasitics, mutants, gate-level simulation, equivalence, LVS,
  the grid and crossings. Macros, power, IR, DRC, routing, the clocks and
  the SDC checks had not reported.
- ``make signoff`` was not run whole, for the reasons under Memory.
- Survivor 19 as drawn has no equivalence proof.
- With the new case in the bench, CI (``env HOME= bash .ci/run`` on a clean
  clone of commit d97d9e7, alone, 18 min 57 s, 12 passed) ran the sign-off
  command's design, bench, coverage and mutant checks of both levels. The
  scores are those of the whole runs: 90% and 85% at the top with the same
  six survivors, 100% and 90% in the partition, and coverage of 99.7% and
  99.3% at the top, 100% and 99.4% in the partition. The gate-level runs
  have not been made with the new case.
- The booking probe ran with seeds 1 and 3 on the RTL (all pass) and seed 2
  (only the workload run's rate bound fails, as without the probe), and the
  copies with seed 1 only. Slot timing after a held beat, and the first
  beat of a header-read packet on an idle link, are not judged, because the
  documents give no exact cycle for them.
- The booking probe's runner is in CI, but the probe is outside the sign-off
  command's bench.
