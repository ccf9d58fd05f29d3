Whole sign-off runs of both levels
==================================

The sign-off command ran whole on the layouts of run 010, the partition's
from commit 7b9ee73 and the top's from commit 2d88501, which removes the
top's dead tie-low drivers (below). Each run used four jobs and
``--record``. Both levels were then built again from a clean clone of the
repository with ``make final``, which took 16 minutes, and gave netlists
identical to these bit for bit.

Partition
---------

``signoff run signoff/cfe_link.toml -j 4 --record`` took 37 minutes::

    PASS  routing      6 of 6 items passed, 944 s
    PASS  electrical   19 of 19 items passed, 1188 s
    PASS  slack        54 of 54 items passed, 1190 s
    PASS  gatesim      24 of 24 items passed, 1693 s
    PASS  drc          3 of 3 items passed, 1813 s
    PASS  clocks       15 of 15 items passed, 2005 s
    PASS  mutants      2 of 2 items passed, 2164 s
    SIGNOFF PASS cfe_link: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Some of its items:

- slack: setup +41.5 ps at SS (``dsp_ready`` to the dispatch skid count),
  hold +11.8 ps at FF, the same in capture and shift.
- clocks: port-register skew 13.5 ps at SS against 49 ps, clock slew 38.6 ps
  at TT against 60 ps.
- electrical: no pin over its limit; worst slew 282 ps at SS against 320 ps.
- ir: 0.49% on VDD and 0.54% on VSS against 1%; power 70.6 mW on the
  workload at TT.
- gatesim: all twelve runs pass on the synthesized and the final netlist from
  every start state (seeds 1 to 3 and all ones). The seed-3 failures of run
  009 were the bench's fault, mended in commit 8c6d5fb.
- rtl: 652 of 652 outputs and 9,620 of 9,789 registers' next states proved
  equal to the RTL; the other 169 (the receive CRC's ``flit1_full`` terms)
  rest on 64 random runs of 20,000 cycles, which the check reports as not a
  full proof.
- coverage 100% of lines and 99.6% of branches; mutants 27 of 30 and 14 of
  20 in control logic (the bar is 14).

The record check wrote 16 figures to ``runs/signoff.csv``.

Top
---

The first whole run of the top, on the layout before commit 2d88501, failed
its structure check::

    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
    fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[16], scan_out[17], scan_out[18], scan_out[19]

The top's own chains replace the RTL's tie-low on ``scan_out[19:16]``, but
synthesis had buffered the tie, and stitching left those buffers with no
load on nets that kept the ports' names. The netlist written from the layout
then gave each of these ports two drivers. The placement stage now removes
buffers and ties whose nets have no load (five cells), and the lockup latch
that joins the divided clock's segment of chain 19 is listed as allowed. We
stopped that run and routed the top again; it came out at +12.0 ps of setup
at SS and +6.2 ps of hold at FF in the flow's view.

The whole run on the new layout,
``signoff run signoff/cfe_top.toml -j 4 --record`` at commit 2d88501,
took 2 hours 45 minutes, most of it in single-threaded audits of the
constraints, and recorded 17 figures::

    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  bench        15 of 15 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  rtl          6 of 6 items passed
    PASS  placement    4 of 4 items passed, 620 s
    PASS  crossings    8 of 8 items passed, 642 s
    PASS  gatesim      24 of 24 items passed, 732 s
    PASS  lvs          7 of 7 items passed, 1017 s
    PASS  power        3 of 3 items passed, 2326 s
    PASS  grid         7 of 7 items passed, 3406 s
    PASS  mutants      2 of 2 items passed, 4342 s
    FAIL  ir           0 of 2 items passed, 4396 s
        fail drop/VDD: 6.031 % (at most 2), 42.2 mV at u_link1 (227.724, 88.02)
    FAIL  electrical   10 of 19 items passed, 4745 s
        fail slew/func/SS: 201 pins over; worst scan_en_tree0_729730/A 1.159 ns (at most 0.32)
    PASS  slack        54 of 54 items passed, 4751 s
    PASS  drc          3 of 3 items passed, 5381 s
    PASS  macros       11 of 11 items passed, 8328 s
    FAIL  clocks       15 of 18 items passed, 9737 s
        fail slew/func/TT: 103.19 ps (at most 60), u_clk_rst.u_cfg_div.div_q$_DFF_P_/CLK; 1 of 12489 pins over
    PASS  sdc          29 of 29 items passed, 9744 s
    PASS  routing      6 of 6 items passed, 10046 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
    SIGNOFF FAIL cfe_top (not signed off): 25 passed; failed: ir, clocks, electrical; open: goals

Timing passes in every mode and corner: setup +13.7 ps at SS in func (4.2 ns
in shift), hold +10.4 ps at FF. The partition's whole run counts as its level
(levels check). Three checks fail, and both stand in ``signoff/pending``:

- ir: 6.03% on VDD and 6.14% on VSS against 2%. The worst nodes are the four
  partitions' own (42 mV each, at their centres), and the next worst are top
  cells in the channel beside ``u_link1`` at 2.2%. The top's grid was drawn
  for its own cells; its M7 straps (0.544 um, 10.8 um apart) and M8 and M9
  straps (1.6 um, 25 um apart) also carry the partitions' 282 mW, and
  ASAP7's M7 to M9 have 0.4 ohm a square in the sign-off's extraction.
- electrical: 201 pins over the 320 ps slew limit at SS and 8 at TT and FF,
  at most 1.159 ns, on inputs of scan-enable tree buffers. One such net,
  driven from the ECO's slew buffer ``slew_1_135606``, carries 14 SE pins and
  four leaf buffers of the tree from x = 142 to 435 um: after placement the
  tree's nets were reconnected across the die. The flow's repairs treat these
  nets as constant in func, and the ECO stage checks slews in the shift mode
  before its functional repairs, where the second round found no violator, so
  the miss first shows in sign-off. Not mended yet.
- clocks: one clock pin over the 60 ps slew limit at TT (103 ps), that of
  the configuration clock's divider flop, which the tree stage hangs on the
  root buffer's net (run 008) so that the divided clock starts early. It
  needs a buffer of its own off the root.


Own checks
----------

``make own-checks`` on the same layouts:

============================== ==========================================
check                          result
============================== ==========================================
scan shift, 100 MHz            4 and 20 chains pass; 2,448 and 3,122 flops
reset, four states             no unknown control output at either level
flat timing, register paths    setup +12.4 ps at SS, hold +11.6 ps at FF,
                               in func, capture and shift
layout, partition              54.9% utilization without fill, SLVT 5.0%
layout, top                    channels 11.77 um, SLVT 11.1%
cell counts                    47,906 and 71,589 without fill and taps
                               (listed misses)
============================== ==========================================

Flat timing judges register paths only. With the partitions' registers in
the session, the mean clock arrival that the port budgets count from moves
(to ``u_link2`` at 328.7 ps at SS), so port paths read differently from the
top's own sign-off, which times them. They are reported: the worst was
-1.1 ps of setup at SS on one output.
