Closure of both levels at 980 ps
================================

Run 015 left the partition failing its gate-level errors run and four
routing markers, and the top 7.0 ps short of setup. This run fixes each at
its cause, rebuilds both levels with ``make final`` on eight threads, runs
the sign-off command whole on both, and makes the 1.06 GHz rounds on the new
base. The layouts are at commit f3107a0.

Causes and fixes
----------------

- **Gate-level errors run (cfe_link:gatesim).** The sign-off command runs
  the gate-level bench with random initial values
  (``+verilator+rand+reset+2``). The same RTL bench fails in the same way
  under that option at seed 1, so the design was not at fault: the host
  model's held RRP and IRTRY acknowledgement were never set before the
  first hold, and the replayed-row check compared their two random values
  in the stale-StartRetry case, where nothing was held. Both now start from
  zero at link up and the check applies only while the RRP is held. All 12
  tests pass with random initial values at seeds 11 to 13, and the errors
  run at seeds 1 to 8.
- **Routing markers (cfe_link:routing).** The router dropped an M4-to-M5
  via on the pin ``rdata_out[18]`` of the first receive regfile, 24 nm below
  the macro's own M4 VDD bar, and its landing pad broke spacing to the bar.
  An M5 obstruction 0.1 um wide along each memory's pin edge makes the
  router leave those pins on M4. The route now ends with no marker.
- **Top setup (cfe_top:slack).** The three failing paths began at
  ``u_link3/dsp_pending[6]``: 397 ps from the partition's clock pin to the
  output, then 210 ps of buffered wire and 510 ps of the matcher's booking
  logic. The partition's 60% output budget had assumed a flop two gates
  behind the pin, but these counts feed the matcher directly. They now get a
  78% budget. The partition drives them from an LVT flop through a BUFx6f,
  and the clock-to-pin time at 25 fF fell from 235 to 122 ps.
- On the rebuilt top, other paths missed instead, between -24 and -28 ps in
  the flow (partition data outputs into the crossbar, and port flops far
  from their pins). The routed ECO's repairs had aimed at estimates about
  30 ps kinder than the rerouted wires. The second round now aims 30 ps past
  the clock and may buffer a few cells at a time (-23.7 to -17.8 ps; 45 ps
  gave -45.6 ps). A third round from the second's extracted wires reached
  +20.1 ps. The finish's session read the PHY inputs' hold at FF 8.5 ps
  lower than the ECO's did, because it put the mean clock arrival that the
  input budgets count from earlier. With 12 ps of hold in the third round,
  the flow's final figures are +1.4 ps setup at SS and +3.7 ps hold at FF.
- **Port buffer (found on the first whole run).** Setup repair at the
  partition's tree stage had hung ``rsp_first`` on a gate beside a new
  buffer. The nets between ports and their buffers are now dont_touch for
  timing repair, and the buffers may still be sized.
- **Top slews (found on the first whole top run).** Each ECO round's
  rerouted nets brought new slew misses, which the next round mended. The
  third round, the last then, left six pins at 487 ps behind
  ``u_link2/dsp_data[2]``. A fourth round now changes no timing and buffers
  every net over 250 ps, so that its own rerouting stays under 320 ps.

Sign-off
--------

``signoff run signoff/cfe_link.toml -j 3 --record`` (run from the main
checkout, 45 minutes beside the top's run) gave **SIGNOFF PASS cfe_link: 28
passed**, and recorded its figures in ``runs/signoff.csv``::

    PASS  routing      6 of 6 items passed, 1255 s
    PASS  electrical   19 of 19 items passed, 1287 s
    PASS  slack        54 of 54 items passed, 1289 s
    PASS  ir           2 of 2 items passed, 1793 s
    PASS  gatesim      24 of 24 items passed, 2284 s
    PASS  clocks       15 of 15 items passed, 2551 s
    PASS  mutants      2 of 2 items passed, 2670 s
    SIGNOFF PASS cfe_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +13.4 ps at SS and hold +14.3 ps at FF in func; IR drop 0.52%
(3.6 mV); 73.7 mW at TT on the workload; 50,569 placed cells; no router
marker and no DRC marker outside the stock classes.

Two earlier whole runs of the partition are part of this record. The first,
on the build before the port nets were kept (commit c659ee9), failed only
``electrical`` (``rsp_first`` meets logic with no buffer) besides the two
pending rows that it closed (gatesim 24 of 25 with the pending row, routing
6 of 7 likewise). The second was stopped by the machine running out of
memory after 12 minutes beside the top's run and a grade round; so was one
in the session before. The partition's run needs about 15 GB.

``signoff run signoff/cfe_top.toml -j 6 --record`` was still running when this
record was written (about 100 minutes, on the fourth round's layout). By
then it had passed lock, size, structure, design, bench, coverage, equiv,
rtl, gatesim, crossings, lvs, mutants, placement, parasitics, corners, drc,
grid and power, and failed two::

    FAIL  electrical   10 of 19 items passed, 3473 s
            fail slew/func/SS: 1 pins over; worst rebuffer13079/A 0.3851 ns (at most 0.32)
    FAIL  slack        54 of 55 items passed, 3475 s
            fail pending/*: nothing fails under the pending row cfe_top:slack: remove the row

Setup and hold are met in every mode and corner, and the slack row is
removed. The slew miss is one pin in every mode (385 ps at SS, 358 at TT,
345 at FF): a slew buffer of the ECO's first round drives a net to
``rebuffer13079`` and a scan input 26 and 25 um away, and the router took
it 177 um round a 51 x 48 um box in the strip above link 1. It stays open
as ``cfe_top:electrical``. Its IR drop, clocks, routing, macros and levels
checks had not ended, and are not judged here.


An earlier whole top run on the third ECO round's layout (before the fourth
round) was stopped after 62 minutes to make room for this one. It had
passed every check it reached (lock, size, structure, design, bench,
coverage, equiv, rtl, gatesim, crossings, lvs, mutants, placement, drc,
parasitics, corners, grid), and failed electrical on six pins at 487 ps
behind ``u_link2/dsp_data[2]``, which the fourth round mended; slack failed
only on the pending row that this run removes.

Not run on this build: the project's own checks (``make own-checks``: scan
shift, reset, flat timing, layout targets) and ``make signoff`` from a clean
clone. The top's grid design assumed 70.6 mW for each partition
(``macro_mw``), and the partition now draws 73.7 mW; that figure was not
changed before the run.


The 1.06 GHz grade
------------------

``make eco`` on this base: the partition's round swaps thresholds on the
paths under 15 ps at 943 ps and on every output that starts one of the
top's paths within 80 ps (221 outputs); the top's round swaps, sizes and
buffers to 10 ps and pads hold only where it misses (12 ps in func, 4 ps in
capture, shift reported and not repaired). Change counts against the base's
final DEF, each under the limits, and equivalence of each round's netlist
with the base's, proved register by register:

================ ============ ========= ============ ===================
level            changed      added     equivalence  setup at 943 ps
================ ============ ========= ============ ===================
cfe_link         1.99%        0.15%     proved       +11.0 ps (flow)
cfe_top          2.88%        0.30%     proved       -5.7 ps (flow)
================ ============ ========= ============ ===================

Three causes were found and fixed on the way, each in a round that was
thrown away: the top's hold repair padded every narrow end and added 2,332
scan-path hold cells (4.2% added against 2%, and -88 ps); the capture
mode's 12 ps put hold cells on functional D paths (-29.7 ps); and the
threshold swaps took in a clock gate, which the frozen check failed.

``signoff run signoff/cfe_link_1g06.toml --only slack,electrical,frozen``
(in the working copy beside the main checkout, at commit 766c06c, whose
partition round is the same) passed all three: setup +18.7 ps at SS and
hold +10.1 ps at FF at 943 ps. The top's grade check was stopped after its
frozen check to give the partition's base run the memory, so the top's
grade has only the flow's figure (-5.7 ps, TNS -11.5 ps at SS); its whole
sign-off and the hand-off views were not run on this base.

