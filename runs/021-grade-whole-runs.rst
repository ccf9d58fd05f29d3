The grade's whole runs, and the profile that schedules make signoff
=================================================================

Run 021 is the first whole sign-off run of the top's 1.06 GHz grade, after a
new whole run of the partition's grade on the same rounds (``make eco`` of
run 018, unchanged since). They ran one after the other, each alone on
the machine: the partition at commit 365889b (``signoff run
signoff/cfe_link_1g06.toml -j 4 --record``, by the make target of that
commit), the top at commit db38ff7 through the new stamped target (``make
signoff-top-grade SIGNOFF_FLAGS=--record``). The partition's stamp and mark
were written after it ended, once its report's input hashes had been
compared with the files (all equal) and with the stamp's list. The commits
between the two change only scripts, make rules and documents that neither
run reads. The machine's memory and busy cores were sampled every 30 s.

The grade's GDS
---------------

A fresh checkout gave the stream script a new date, so make streamed the
grade's GDS again, and the header dates in it changed. The partition grade's
report of run 018 then named other bytes than the GDS that the top places,
and the top's levels check compares the two. The stream now writes no dates
(two streams of one layout are byte-identical), and each GDS is redone only
when a content stamp of the script, the DEF and the cell layouts changes.
A first top run on the re-streamed GDS, with the old partition report, was
stopped after ten minutes for this reason.

Frozen grid and macros
----------------------

The grade's configuration of the top now also holds V7, M8, V8 and M9 to the
base, where only the grid lies (9 of 9 frozen items pass). The partition's
grid shares its layers with signals, so ``make eco-frozen`` compares each
level's grade DEF with its base for the VDD and VSS wiring and the macros'
places::

    VDD: 89284 shapes in the base, 0 lost, 0 new
    VSS: 85470 shapes in the base, 0 lost, 0 new
    macros: 6 in the base, 6 in the grade
    PASS: supply wiring of VDD, VSS and 6 macro places unchanged

``make test-eco-frozen`` sees the check fail on a copy with a memory moved
by 0.54 um and on one with a strap shifted by 24 nm.

Results
-------

===================== ======================================== =====================================================
                      partition grade (cfe_link_1g06)          top grade (cfe_top_1g06)
===================== ======================================== =====================================================
verdict               SIGNOFF PASS, 29 passed                  SIGNOFF OPEN (not signed off), 29 passed; open: goals
time, alone           28 min                                   165 min
setup at 943 ps       +18.7 ps at SS                           +6.4 ps at SS
hold                  +10.1 ps                                 +7.8 ps at FF
drop                  0.52% VDD, 0.54% VSS (at most 1%)        1.40% VDD, 1.36% VSS (at most 2%)
power, workload, TT   75.85 mW                                 367.4 mW
mutants, all/control  100% and 90%                             90% and 85%
changed / added cells 2.00% and 0.15% (at most 5% and 2%)      2.90% and 0.32%
levels                --                                       PASS: the partition grade's report of this run
===================== ======================================== =====================================================

The top's one open item is the outline goal, which it shares with the base
and which its frozen check holds (``cfe_top_1g06:goals:die_area_um2`` in
``signoff/pending``)::

    OPEN  goals        7 of 8 items passed, 0 s
            fail die_area_um2: 1.4246e+05 (at most 1.35e+05) [open: the grade keeps the base's outline, ...]
    SIGNOFF OPEN cfe_top_1g06 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Against the checks of run 018 on the same rounds, the figures are the same
but for power (75.9 mW and 367.6 mW then), whose workload now loads the
kept profiles first (run 020). The bench's inbound rate reads 2.000 at both
levels. The workload's rtl check at the top is a full proof; in the
partition 169 of 32,584 compare points (the receive CRC's ``flit1_full``
registers) rest on 64 random runs of 20,000 cycles, as in run 016.

Profile
-------

The profile below is made by ``scripts/profile_by_check.py`` from the
samples of ``scripts/machine_profile.sh`` during the top grade's run. A
check's span is the first and last minute in which its folder was written.
The least free memory and the most busy cores are the machine's while the
check was active, not the check's own share.

346 samples over 173 minutes; least memory free 4.6 GB at minute 7

=========== ====== ====== ================ ===========
check       first  last   least free (GB)  most cores
=========== ====== ====== ================ ===========
coverage         0      4             19.6         6.3
gatesim          0     16              4.6         8.1
layout           0      0             39.4         3.1
netlist          0      5             17.7         6.5
crossings        0     51             27.8         6.3
design           0      1             37.6         6.0
frozen           0      1             37.6         6.0
liberty          0      0             39.4         3.1
mutants          0     68              4.6         8.1
parasitics       0      3             32.4         6.3
placement        0    159             26.2         6.0
routing          0    165             17.7         6.5
rtl              0     10              4.6         8.1
timing           0    155              7.8         6.5
bench            1      2             37.0         6.3
simulator        1      1             37.6         6.0
grid             2     22             17.7         6.5
power            3     42             27.9         5.0
equiv            4      4             19.6         5.7
activity         5     12             14.2         6.5
drc             10     72             22.7         6.3
macros          22     51             28.6         4.0
ir              42    159             26.2         4.4
=========== ====== ====== ================ ===========

The run has three phases:

- Minutes 0 to 12: two netlist builds of about 11 GB each (the rtl and
  gate-level checks and the mutants' netlist) beside the command's own
  process (14 GB). Only 4.6 GB stayed free, the least of the run. A first
  minutes' run with two jobs (stopped at minute 8) had the same two builds
  side by side at 12 and 8 GB, with 11.8 GB free and falling.
- Minutes 12 to 72: power, macros, crossings, mutants and DRC on four to six
  cores, with at least 22.7 GB free.
- Minutes 72 to 155: the three clock audits one after another on one core,
  with 29.2 GB free in all 161 samples, then the SDC, IR, placement and
  routing items. The IR and placement checks had written their files by
  minute 42 and minute 2 but reported only at minute 159.

The partition's run (28 minutes alone) left at least 25.4 GB free, so it
peaks at about 21 GB. The top's run reads its partition's report in its
first minute and again in its power check (minute 42), and no file of the
partition's run was opened at its end, so a partition's run must end
before its top starts.

The schedule of ``make signoff`` follows: the base's partition first, then
the base's top, with the grade's partition in that top's clock audits
(after its DRC check, with 26 GB free), then the grade's top. A second top
can't overlap the first: its first twelve minutes took about 42 GB alone,
and the first holds 15 GB or more throughout. From the measured parts (clean build 26 min, partition
28 min, tops 165 and 196 min) that is about six and a half to seven hours,
against the five and a half hours aimed at. Each whole run is a make target
on a stamp of what it reads, so a run stopped by a session's end is rerun
alone in the next session.

The base's partition again
--------------------------

After the grade, the base's partition ran whole through its stamped target
(``make signoff-link-base SIGNOFF_FLAGS=--record`` at commit 0a922f9,
alone), on the present bench and the base GDS streamed without dates. It
gave ``SIGNOFF PASS cfe_link: 28 passed`` in 29 minutes: setup +13.4 ps at
SS, hold +14.3 ps at FF, drop 0.49% and 0.51%, 73.6 mW, mutants 100% and
90%. Its least free memory was 23.2 GB, so a partition peaks at 21 to
24 GB, and the grade's partition in a top's clock audits (29.2 GB free)
would leave about 5 GB. The base's top was not run again.

Resume
------

A fresh clone of commit 8a0409b, linked to the same build folder, ran
``make final grade-link grade-top`` in 55 s: it streamed only the base's two
GDS files again, whose stamps were new, and rebuilt no layout. A second call
took 10 s and ran no tool. The stamps of the two grade runs came out
unchanged, and their marks were newer than the stamps, so a ``make
signoff`` there would keep both verdicts.

CI (``env HOME= bash .ci/run`` on a clean clone of commit 1df52eb, alone)
passed 13 of 13 steps in 18 min 16 s, with the rate probe's new step.

What was not run
----------------

- ``make signoff`` has not run whole, and no clean clone has run these
  whole runs. The base's top was not run again: its last whole run (019)
  judged the bench before run 020 changed it, and a GDS streamed with
  dates, so the next ``make signoff`` reruns it.
- The schedule's gate was tried on a stand-in command only; no two real
  whole runs have yet run side by side under it. With the base partition's
  peak, its margin is about 5 GB, not 8.
- The top's least free memory, 4.6 GB, is under the 5 GB margin, with
  nothing else of weight running; it comes from the sign-off command's own
  first phase, and the schedule keeps everything else off it.
- The first top run on the re-streamed GDS (commit 365889b) was stopped at
  minute 10 and gave no verdict.
