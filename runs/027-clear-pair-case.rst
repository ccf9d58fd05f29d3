The ClearErrorAbort pair case
=============================

Run 027 adds the clear_pair_ack case to the end of the bench's rrp run and
runs the sign-off command's bench, coverage and mutant checks with it. No
layout was made: the RTL, the constraints, the flow and the configurations
are those of run 026.

The case
--------

A one-line fault in the receive check (``rx_check``: in error abort the
second flit of a word acknowledged when its RRP differed from that of the
good IRTRY before it, instead of when it was the same) passed every run of
the bench. The verification notes (IRTRY pair in one word) give the case,
why the earlier cases missed the fault, and the runs on a copy of the RTL
with it: the rrp run fails on the copy with seeds 1 to 4 in Verilator and
with seed 1 in the four-state simulator at ``RESP_SKID_DEPTH`` 8, and passes
on the RTL. The twelve runs without the case pass on the copy (seed 1).

Sign-off checks
---------------

``signoff run signoff/cfe_link.toml --only lock,design,bench,coverage,mutants
-j 6`` and the same for ``cfe_top`` with ``-j 5``, side by side, each with an
``--out`` of its own (signoff 1.6d, SIGNOFF PARTIAL, as these checks alone give):

=========== ====== ========== ==================== =====================
level       bench  coverage   mutants, all         mutants, control
=========== ====== ========== ==================== =====================
cfe_link    12/12  100% lines 30 of 30 (2 proved   18 of 20 (survivors
                   99.4% br.  equivalent)          99 and 107)
cfe_top     12/12  99.7%      27 of 30 (1 proved,  17 of 20
                   99.3% br.  1 set aside)
=========== ====== ========== ==================== =====================

The top's survivors are 7, 13, 19, 92, 101 and 107, as in run 026; the
command's draw holds no mutant of the faulty line. The bench figures are
those of run 026: ``bench_rx_flits_per_cycle`` 2, ``bench_issue_peak`` 4,
``bench_tx_flits_per_cycle`` 1.141, ``bench_replay_start_cycles`` 10. The
mutant check took 417 s for the partition and 1,324 s for the top.

Not run
-------

The gate-level runs of the new case on the synthesized and final netlists,
and the whole sign-off runs, were not made with this bench; the stamped
whole runs of run 026 are of the bench before it.
