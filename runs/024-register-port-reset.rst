The register port closed by its reset, one new top layout for both grades
=========================================================================

Run 024 mends the register port's power-up fault (the readies and response
valids of the port kept their power-up values through a joint reset whose
power-up state stopped ``clk_cfg`` before its first edge), lays the top out
again from synthesis at both grades, runs the own checks of both revisions
and the four whole sign-off runs. The partition's RTL and its base layout
are unchanged: its synthesis was run again on the changed file list and gave
the same netlist byte for byte, so its floorplan and later stages were not
run again. Its grade round was run again, since it reads the worst paths of
the new base top.

The mend
--------

Two kit flops (DFFASRHQNx1, instantiated in ``clk_rst``) take ``rst_cfg_n``
at an asynchronous reset and set, and ``clk_cfg`` releases them two edges
after the reset ends. With ``cfg_reset`` they give ``cfg_port_open``, and
``axi_regs`` drives ``awready``, ``wready``, ``arready``, ``bvalid`` and
``rvalid`` only while it is high. The commit message of 0ffc046 gives the
fault and the unit bench's cases.

- Unit bench (``tb/run_clk_rst.sh``): on the RTL before the mend, 200 of
  200 long-reset power-up trials and 199 of 200 random trials fail at
  seed 1, each first at power-up. With the mend seeds 1 to 3 pass (200
  long-reset and 2,000 random trials each, ``clk_cfg`` stopped through the
  reset in all 200 long-reset trials), and 200,000 random trials at seed 21.
- The sign-off command's design, bench, coverage and mutant checks of the
  top, run alone on the mended RTL: pass; lines 99.7% and branches 99.3%;
  27 of 30 and 17 of 20 mutants caught, the same survivors as run 022.
- The two flops have no scan twin. The top's floorplan leaves plain only the
  registers that ``SCAN_PLAIN`` names and stops on any other; with one of
  the two names left out it stopped with "1 registers are left without
  scan".
- The crossings check, run alone on the new base top, failed on the path
  from ``rst_cfg_n`` to the two flops as an unlisted crossing; listed as a
  reset crossing in func, it passed.

Layout
------

Synthesis gives 47,393 cells and 12,763 registers at the top (47,652 and
12,761 in run 022). The base top's flow, with the stages and settings of run
022, closed at its finish with +15.1 ps of setup at SS and +4.0 ps of hold at
FF (+9.5 ps at SS, +8.5 ps at TT), no router violation and no slew over
320 ps on the test trees (189.5 ps worst).

The 1.06 GHz rounds were made again on it. The partition's round changed
1.73% of its cells and added 0.19%. The top's first round met its setup
target of 10 ps on its own routed figures (+9.7 ps), which take the base's
parasitics and estimates on the rerouted nets, but the finish's extraction
read +0.4 ps, and flat timing -0.1 ps on one output path
(``eg3_req_data[2]``). With the target at 20 ps (83 cells unlocked for the
repair) the finish reads +11.0 ps.

=================== ================ ================= =====================
stage               setup at SS (ps) hold at FF (ps)   note
=================== ================ ================= =====================
base, finish        +15.1            +4.0              980 ps
base, flat timing   +15.9            +10.3             both netlists
grade, round 1      +20.1            not read          estimates, target 20
grade, finish       +11.0            +4.1              943 ps
grade, flat timing  +8.5             +10.1             both netlists
=================== ================ ================= =====================

The finish's report loads the three corners together; its worst hold at FF
(+4.0 ps) is on input ports into the partitions and the response stages
(``phy3_rx_data[26]`` into ``u_link3``, ``eg1_rsp_data[120]``). Timed with
one corner loaded and the parasitics read before the constraints, as the
sign-off command's timing scripts do, the base top reads at least +11.9 ps
of hold at FF, +17.6 ps at TT and +19.1 ps at SS in every mode, and
+10.1 ps of setup at SS in func (nine probes, one per mode and corner).

A first set of such probes read the constraints before the parasitics, so
that the port delays' reference arrival was taken without wires, and showed
a hold miss of 1.5 ps at FF on ``scan_out[19]`` and 0.6 ps of hold at SS on
``tu_in_data[192]`` (-0.3 ps in the grade). Two hold rounds with one corner
loaded each were added after the base's seventh round on that reading; the
SS round found nothing under its 12 ps margin and the FF round padded four
shift ends from 11.9 ps. Once the probes were read in sign-off's order the
misses were gone, so the two rounds were taken out again and the finish
made again from the seventh round: it gave the same databases, and no grade
stage had to run again.

The grade top's round changed 1.19% of the top's cells and added 0.17%;
the supply wiring and the macros' places equal the base's, and both rounds'
netlists are proved equivalent to the base's (``make eco``).

Own checks
----------

``make own-checks`` and ``make own-checks-grade`` passed: scan shift at both
levels (3,255 cycles at the top), the four-state reset simulation, flat
timing in every mode and corner, and the layout targets with the listed
open items. The layout check counts 69,555 cells of the base top's own
(+50.4% against 46,251 planned) and 69,672 in the grade top (+50.6%).

The open row ``layout.top_1g06.cells`` in ``signoff/pending`` states 69,597,
the grade top's count with the first round's earlier target of 10 ps. It
was written before the round was made again, and the whole runs had
already started on that file, which their stamps hash, so it was not
corrected in this run.

Sign-off
--------

The whole runs ran through their stamped targets (``make
build/signoff-stamps/NAME.done SIGNOFF_FLAGS=--record``) at commit ed82760
for the partitions and a823a54 for the tops (the commits between changed
only unstamped files). Against the schedule of ``mk/signoff.mk``, a 32 GB
swap file let them overlap: both partitions together, then the base top,
and the grade top 15 minutes after it, once the base top's two netlist
builds had passed. The lowest free memory was 0 GB with up to 18 GB in
swap, and no process was killed.

::

    SIGNOFF PASS cfe_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cfe_link_1g06: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cfe_top (not signed off): 25 passed; failed: gatesim, electrical, exceptions; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    (cfe_top_1g06: no verdict; stopped after 209 minutes, with ir and routing not ended, and electrical and exceptions failed as in the base)

Both tops fail the electrical and exceptions checks on the same items::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: eg1_rsp_req[0], eg1_rsp_req[1], eg1_rsp_req[2], eg1_rsp_req[3]
    fail paths: 1 of 5 exceptions match no path in any mode: set_max_delay at constraints/cfe_top.sdc:155

The top's tree stage gives every input port a buffer and then repairs
setup, and unlike the partition's it did not keep the nets between the
ports and their buffers: the repair remapped those four buffers into an
AND gate behind each port (``remap26713`` on ``eg1_rsp_req[0]``). The
exception is the bound from ``rst_cfg_n`` through the opening flops'
asynchronous pins to the register port's five outputs, which the timer
does not time through; in the grade it also read as having no reason. The
``constrained`` check passed with ``rst_cfg_n`` bounded to its
synchronizers alone, so the exception was taken out (commit 218b395). The
base top also fails the gate-level check, from a fault in the bench
(below). Every other check of the base top passes, and so does every check
of the grade top that ended: its run was stopped after 209 minutes, to free
the machine for the next layout's checks, with ir and routing not ended.
The grade's figures below are read from its timing reports.

================== ============================== ==============================
figure             cfe_top (980 ps)               cfe_top_1g06 (943 ps)
================== ============================== ==============================
setup              +23.0 ps at SS in func         +28.0 ps at SS in func
hold               +8.1 ps at FF in capture and   +8.1 ps at FF in capture and
                   shift, +8.5 ps in func         shift
drop               1.37% (9.6 mV)                 not ended
power (TT, load)   357.6 mW                       check passed
clock slew         49.5 ps                        clocks check passed
rtl                full proof: 12,747 registers,  full proof, as the base
                   2,934 outputs, 2,046 macro
                   inputs, with scan_en at 0
DRC, LVS           0 violations; LVS by tracing   0 violations; LVS by tracing
coverage, mutants  99.7% and 99.3%; 27 of 30 and  as the base
                   17 of 20
run time           196 min                        stopped at 209 min
================== ============================== ==============================

The command's record (``--record``) wrote the figures of the base top's
and both partitions' runs to ``runs/signoff.csv``; its ``cfe_top_1g06``
rows are still run 023's, since that run was stopped.

The partition's figures equal run 022's (+29.1 ps of setup and +13.9 ps of
hold, 0.65% of drop, 73.9 mW); the grade partition's are +16.8 ps and
+10.3 ps, 0.68% and 76.2 mW, and its round changed 1.73% of its cells and
added 0.19%. Each partition run took 44 minutes beside the other.

The bench's fault: in all twelve gate-level runs of the base top's final
netlist from seed 1's random start, "link 3 sends ... in start-up" at 6 ns,
before the core reset had reached the link. The start-up check turned
strict on a good Init flit that the link sent from its random state, and
judged the flits that followed, also from that state. The same runs on the
synthesized netlist, and all runs of the grade top's netlist, passed. With
the check armed only once the reset has acted (commit 8896da2), the
command's gatesim check alone passes 24 of 24 on the base top. A whole
run of the base top at that commit was started beside the other two and
stopped once the first run had shown the electrical miss, which the
layout still has.
