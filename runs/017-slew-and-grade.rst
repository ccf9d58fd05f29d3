The top's last slew pin and the 1.06 GHz top round
==================================================

Run 016 left the top with one pin over the slew limit and the top's
1.06 GHz round 5.7 ps short at 943 ps. This run finds both causes in the
layouts and the paths, fixes them in the ECO scripts, rebuilds the top's
ECO rounds and the grade's rounds on eight and three threads, and runs the
sign-off command on the results. The partition's layout is unchanged: its
ECO stage was run again with the changed script and wrote the same DEF, bit
for bit, and so did the top's first three ECO rounds.

The top's slew pin
------------------

Read from the fourth round's database: the slew buffer ``slew_1_234154``
(BUFx4, at 254.5, 176.6 um) drove ``rebuffer13079/A`` 26 um east and a scan
input 25 um west. The round had placed each slew buffer halfway between the
driver and the centroid of its loads, and with loads on both sides of the
driver that point is the driver itself: four rounds had each put a buffer
beside the last (``slew_1_1631402``, ``slew_1_433496``, ``slew_1_133573``,
``slew_1_234154``). The band just above link 1 (y 172 to 187 um) carries
the partition's pins east to the crossbar: 739 routed nets cross x = 254
to 266 um there. The router took the net up to y = 223 um and back, 177 um
of wire for a 51 um span. STA on that wire gave 159 ps at the buffer's
output and 419 ps at the far pin, so the wire, not the driver, set the
slew.

Fix (``flow/eco.tcl``, ``SLEW_PER_LOAD`` in the fourth round): each
violating load pin gets a buffer of its own, halfway between the driver and
that pin; where the routed wire is over twice the pins' distance, the buffer
stands in the middle of the wire's box instead. The first try, halfway
between the pins, put the buffer inside the band, and the rerouted wire went
round it again (482 ps at ``slew_load_1_334155/A``). With the middle of the
detour, the round's log reads::

    slew buffer for rebuffer13079 at the middle of its routed wire's box (174.6 um of wire for 28.4 um)
    slew buffer for load_slew16804 at the middle of its routed wire's box (168.9 um of wire for 46.1 um)
    slew buffers by load, round 1: 6
    slew buffers by load, round 2: 4

The flow's worst pin after the round is ``rebuffer4583/A`` at 321.9 ps (on
the flow's own extraction). ``signoff run signoff/cfe_top.toml --only
electrical`` on that layout::

    FAIL  electrical   19 of 20 items passed, 2299 s
            fail pending/*: nothing fails under the pending row cfe_top:electrical: remove the row

Every slew, capacitance and fanout item passed in every mode and corner
(worst slew 305.8 ps at ``_064063_/A1``, SS), so the row
``cfe_top:electrical`` was removed. The top's final layout has 69,869 cells
of its own (10 more slew buffers than run 016), setup +1.5 ps at SS and
hold +3.7 ps at FF in the flow.

The 1.06 GHz top round
----------------------

Read from the round's paths at 943 ps: its worst path (-5.7 ps, to
``u_req_xbar.g_group[1].u_stage.eg_req_param[41]``) ended in a 31 ps hold
buffer that the round itself had put on the D pin. The end's hold was
+3.5 ps at FF without it. The capture mode had padded it: capture is timed
at the 10 ns scan clock, so its hold repair saw no functional setup, and it
kept 4 ps. Fixes in ``eco/round.tcl`` and ``mk/eco.mk``, each read off the
next try's paths:

============================================== ==================== ===========
change                                         routed setup at SS   hold (FF)
============================================== ==================== ===========
run 016's round                                -5.7 ps              +11.9 ps
test modes keep 2 ps of hold, not 4            -1.4 ps              not read
hold buffers off the failing paths, func first -1.0 ps              +11.8 ps
func's hold cells leave 5 ps of setup          +0.8 ps              +12.0 ps
============================================== ==================== ===========

- At -1.4 ps the worst end, ``eg_req_param[10]``, had a hold buffer of the
  base on its D pin (20 ps at SS), while the round's own hold cell on its
  skid branch already kept hold at +20.3 ps at FF. The round now takes the
  hold buffers off the worst path of each end that still misses setup
  (``UNPAD_FAILING``: one, ``hold33637``) before its hold repair, and pads
  func before capture, so that capture finds func's cells in place.
- At -1.0 ps func's hold cells had taken ``eg_req_param[11]`` to +0.6 ps on
  estimates, and the route took 1.6 ps more. Func's hold repair now keeps
  5 ps of setup (``HOLD_SETUP_MARGIN``, a hook in ``tools/``).
- Tried and without effect: a higher area price per period for setup repair
  (the repair found no step), and setup repair with unbuffer moves (it took
  out no buffer).

``make eco`` on the new base:

================ ============ ========= ============ =================== ===========
level            changed      added     equivalence  setup at 943 ps     hold (FF)
================ ============ ========= ============ =================== ===========
cfe_link         2.00%        0.15%     proved       +11.0 ps (flow)     +10.4 ps
cfe_top          2.90%        0.32%     proved       +0.8 ps (flow)      +12.0 ps
================ ============ ========= ============ =================== ===========

The SLVT share is 4.7% in the partition and 8.7% at the top. Each round's
netlist was proved equivalent to its base's, register by register, and the
partition's also to the RTL.

Sign-off
--------

``signoff run signoff/cfe_top.toml -j 4 --record`` on the fixed layout
(commit da3e4a9, 181 minutes, the partition's run-016 report in the build
folder for the levels check) gave **SIGNOFF FAIL cfe_top: 27 passed; failed:
ir; open: goals**::

    PASS  electrical   19 of 19 items passed, 3841 s
    PASS  slack        54 of 54 items passed, 3843 s
    PASS  mutants      2 of 2 items passed, 4864 s
    PASS  drc          3 of 3 items passed, 5059 s
    PASS  clocks       18 of 18 items passed, 10238 s
    FAIL  ir           1 of 2 items passed, 10649 s
            fail drop/VSS: 2.1104 % (at most 2), 14.8 mV at hold33528 (69.363, 2.7)
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        4 of 5 items passed, 0 s

Setup is +8.1 ps and hold +7.9 ps at sign-off, and the top draws 356.6 mW
at TT on the workload with the partitions. VDD drops 1.36%. All 858 nodes
over 2% on VSS lie on the M1 rails of the bottom row below link 0 (y 2.2 to
2.7 um, x 40 to 120 um), among the hold buffers of its PHY inputs. In that
strip the final database has no VSS shape on M7 or M8, where VDD has seven
M7 pieces and an M8 strap. This run is the first with the partitions at
their measured power (73.7 mW, was 70.6 mW from run 011). A fix in the grid
or a keep-out in that row needs the top rebuilt from its grid stage and a
new whole run (about three hours), which did not fit in this run. It stands
open as ``cfe_top:ir``.

The grade's checks, ``signoff run signoff/cfe_LEVEL_1g06.toml --only
slack,electrical,frozen`` (``make check-grade``), passed at both levels:

================ ============== ============ ===========================
level            setup (SS)     hold         electrical, frozen
================ ============== ============ ===========================
cfe_link         +18.7 ps       +10.1 ps     pass, pass
cfe_top          +6.7 ps        +7.8 ps      pass, pass
================ ============== ============ ===========================

Three whole grade runs were lost to the machine's memory: the top's grade
run was stopped by the out-of-memory killer during its mutant proofs, which
ran beside the base top's run, and two of the partition's grade runs were
stopped by a watchdog of ours at 2 GB free. A third partition run
(``signoff run signoff/cfe_link_1g06.toml -j 3 --record``, 38 minutes)
ended with **SIGNOFF FAIL cfe_link_1g06: 27 passed; failed: power, ir**::

    FAIL  power        2 of 3 items passed, 818 s
            fail period/clk_core: the workload test=workload runs clk_core at 0.98 ns, and the mode func signs it off at 0.943 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 818 s

Both come from the grade's configuration, which has no ``[power]`` workload
at 0.943 ns. They stand open as ``cfe_link_1g06:power`` and
``cfe_link_1g06:ir``. The top's grade has no whole run, and ``make
signoff`` from a clean clone was not run.

Own checks
----------

``make own-checks`` on this build. The scan shift and reset simulations had
not elaborated since the RTL freeze (the gate benches' ``dsp_beats`` and
engine-group response ports were out of date), and pass once the benches
match. Each level has four own chains within 0.0% of each other (2,588 to
2,589 flops in the partition, 3,145 at the top), and no output is unknown
from 48 cycles after reset release. Flat timing across the hierarchy gives
+2.1 ps setup at SS and +8.4 ps hold at FF in func, and every mode passes.
The layout targets pass but for the two cell counts, which stand in
``signoff/pending``. ``make handoff`` built the views of both revisions and
levels (14 files each).
