The mended RTL laid out again, and the own checks of both revisions
===================================================================

Run 022 lays out the RTL after twelve faults that verification found in the
link and the top were mended, each with a case in the testbench that failed
on the previous RTL and passes now. The faults, their causes and the failing
lines are in the commit messages of the mends. The layouts were made new
from synthesis (``make final eco``) with the scripts of run 021, apart from
the two changes below, and the 1.06 GHz rounds were made again on them.
``make signoff`` now runs the own checks on both revisions.

RTL and bench
-------------

============================================ ================= ===============
mend                                         case              run it ends
============================================ ================= ===============
walker bounded by the commit pointer         queue_wrap        ready
header store entry freed at a restart        restart_store     read
control packets over one flit are bad        control_length    errors
a short cfg_enable pulse in start-up         enable_pulse      resets
StartRetry run ended by any other flit       start_run_break   retry
no come-up while work of a session is left   restart_buffer,   errors, skid
                                             restart_responses
replayed packet left whole at a restart      replay_restart    resets
IRTRY FRP and RRP from one copy              irtry_pointers    rrp
RRP held through a restart                   restart_rrp       rrp
matcher: a pair passed over 20 times leads   response_wait     read
divider stop pipe in four copies             unit bench        (CI)
============================================ ================= ===============

The sign-off bench takes at most twelve runs and no bench text that reaches
inside the block, so each case is the last phase of one of the twelve runs
and also runs alone by name. The clock and reset fault needs random power-up
states, which a four-state simulation does not give, so it has a unit bench
(``tb/run_clk_rst.sh``) that forces every flop of the clock and reset logic
and the register block to a value drawn from a seed: 3 of 2,000 states
failed before and none after, and none of 1,000,000 at seed 21 in this run.
That mend makes an early stop unlikely, not impossible, as the
specification's Resets section says.

In the four-state simulator every run passes at seeds 1 and 2, the
workload, read and skid runs at skid depths 2, 4 and 8, and the workload
reads 2.000 flits a cycle on every link at seeds 1 to 10 and depths 2, 4 and
8 (``tb/run_rate.sh``). The sign-off command's design, bench, coverage and
mutant checks (``--only lock,design,bench,coverage,mutants -j 3``) passed at
both levels:

========= ===== ======== ============ =============
level     lines branches mutants      control
========= ===== ======== ============ =============
cfe_link  100%  99.4%    30 of 30     18 of 20
cfe_top   99.7% 99.3%    27 of 30     17 of 20
========= ===== ======== ============ =============

The partition's two survivors, 99 and 107 in ``rx_queue``, are equivalent
for every input that keeps to the protocol; the reasons are in the
verification notes. The top's survivors are the known ones of the
transmitter's reset values, the package's read decode and the dispatcher's
``group_busy`` (7, 13, 19, 92, 101 and 107 of its draw).

Layout
------

Synthesis gives 45,248 cells (10,404 flops) in the partition and 47,652
(12,761) at the top, against 44,143 and 46,251 planned. The partition's
flow closed at once: +22.3 ps of setup at SS and +14.5 ps of hold at FF
after its finish. The top needed two changes.

- The ECO stage stopped on a test tree: a join of ``test_mode`` drove 229 um
  of routed wire, 338.8 ps of slew at SS in shift against 320. Two arms of
  about 150 um had one repeater each, halfway, which the legalizer had
  moved out of a partition onto the strip's edge. A join's arms are now cut
  by evenly spaced repeaters into pieces of at most 60 um (``TEST_TREE_HOP``,
  80 before). The worst test-tree pin then read 180.6 ps.
- The grid drawn again after the fourth round cut 1,034 nets, and routing
  them again took the worst setup from +20.1 ps to -21.2 ps (``u_link3``'s
  ``dsp_data`` into the request stages). Three rounds now follow the grid:
  two for setup and hold, with the third round's settings, then one for
  slews. The first left -6.2 ps on a response header input, the second
  +9.7 ps.

=============== ================ ================= ==================
stage (cfe_top) setup at SS (ps) hold at FF (ps)   cause
=============== ================ ================= ==================
fourth round    +20.1            +11.4
grid again      -21.2            +9.4              1,034 nets rerouted
fifth round     -6.2             +11.6
sixth round     +9.7             +11.8
seventh round   +9.7             +12.1             slews only
finish          +6.8             +12.1
=============== ================ ================= ==================

The 1.06 GHz rounds: the partition's ends at +6.8 ps of setup at SS and
+10.4 ps of hold at FF. The top's ends at -5.0 ps on two endpoints, both
on ``u_link3``'s ``dsp_pending`` into the dispatcher's ``group_free``, a
path of 240 ps of buffered wire from the east partition. A second round
with the same settings was tried and ended at -5.0 ps as well, so it was
not kept. The miss stands in ``signoff/pending`` (``flat.top_1g06.setup``).
Both rounds keep within the change limits (0.53% and 1.56% of cells
changed) and the frozen grid and macros, and are proved equal to the base.

Own checks
----------

``make own-checks`` and ``make own-checks-grade`` ran on the final and the
round databases:

=============== ========================== ===================================
check           base                       1.06 GHz grade
=============== ========================== ===================================
scan shift      pass                       pass
reset, 4 states pass                       pass
flat timing     pass: setup +12.4 ps,      fails: setup -5.1 ps at SS in func
                hold +12.1 ps              (2 endpoints), hold +10.4 ps
layout targets  pass, open: partition      pass, open: the same items
                cells and utilization      of the grade
                (57.1%), top cells
=============== ========================== ===================================

The partition's utilization, 57.1% of the core without fill against 52%
within 5 points, is new: the outline is the one that the top's floorplan
fixes, and the mended RTL synthesizes to 1,105 more cells.

Sign-off
--------

The partition's whole runs ran through their stamped targets (``make
build/signoff-stamps/NAME.done SIGNOFF_FLAGS=--record``), one after the
other, at commit 7ca23c5, on the layouts that ``make final eco`` built at
commit 7fbadea. Beside the base's run the own checks
and the top's slack check ran, and beside the grade's nothing else.

::

    SIGNOFF PASS cfe_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cfe_link_1g06: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================== ============================ ============================
figure             cfe_link                     cfe_link_1g06
================== ============================ ============================
setup              +29.1 ps at 980 ps           +16.9 ps at 943 ps
hold               +13.9 ps                     +10.3 ps
drop               0.65% VDD, 0.63% VSS         0.68% VDD, 0.66% VSS
power (TT, load)   73.9 mW                      76.2 mW
rtl                10,234 of 10,404 registers   the same as the base
                   proved, 170 of 32,734 points
                   on 64 random runs
run time           37 min                       32 min
================== ============================ ============================

The top's slack check alone (``signoff run signoff/cfe_top.toml --only
slack -j 2``, beside the partition's base run, 43 min) passed on the new
base layout: +33.6 ps of setup and +8.4 ps of hold. It reads the
partition through its Liberty views, so it is not flat timing, which reads
+12.4 ps.

Not run
-------

The tops' whole sign-off runs, base and grade, did not fit in this
session; ``make signoff`` in the same build folder runs them from the
stamps of this run's inputs. The top's rtl, LVS, DRC, IR and power figures
in the README therefore still name earlier runs where they do.
