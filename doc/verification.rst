Verification
============

The top-level testbench ``cfe_tb`` drives ``cfe_top`` (instance ``dut``) from
four host link models, four engine group models, an AXI4-Lite master on
``cfg_clk`` and a table-update checker. It is written from the specification
and the interface document alone. Every check is made against a
transaction-level reference model (``model/cfe_ref_model.sv``), which gives
the CRC, the group hash, the ``dsp_err`` cases, the expected response of each
request and the profile parameters that a search may carry.

Bench structure
---------------

=========================== ======================================================
file                        contents
=========================== ======================================================
``tb/cfe_tb.sv``            clock, resets, monitors, the twelve runs
``tb/cfe_host_link.sv``     host end of one link (x4)
``tb/cfe_engine_group.sv``  engine group (x4)
``tb/cfe_axi_master.sv``    register port master on ``cfg_clk``
``tb/cfe_tu_checker.sv``    table-update bus driver and checker
``tb/cfe_scoreboard.sv``    expected dispatches, knobs and figures shared by the models
``model/cfe_ref_model.sv``  reference model
``tb/run_depths.sh``        the skid run at three values of ``RESP_SKID_DEPTH``
=========================== ======================================================

The host link model builds its packets from the specification (header, tail,
bit-serial CRC, SEQ, FRP), keeps its own retry buffer, spends and receives
tokens, and grants the link its own tokens by TRET or in the RTC of its
requests. It runs start-up, its own error abort and retry, and obeys the
link's StartRetry with ClearErrorAbort and a replay. On the outbound side it
checks every packet: CRC, SEQ, FRP, packets that start in flit position 0
and leave without gaps, NULL fill, the RRP window, RTC accounting against
256 tokens, and that the link never spends more host tokens than it was
granted. Each response is matched by its tag with the request it answers.
The model also keeps a log of the link's packets by retry row, so that a
replay it asks for without an error is compared with what was first sent
(SEQ, FRP, RTC and content).

The engine group model takes request beats with a ready that is always high,
random or bursty, and checks each packet against the head of the expected
queue of its link and group: header, ``dsp_err``, beat count, payload
quarters, and the parameter word (0 unless a search). Per link and group the
queue is in arrival order, so a reordering of requests to one line is caught.
It answers every request through ``egG_rsp_req`` and ``egG_rsp_gnt``, can
leave gaps between the beats of a response, and checks that no grant comes
without a request and that one pair is not granted twice within three
cycles.

Monitors in ``cfe_tb`` check that no control output is unknown once the first
reset has acted, and that while a domain is held in reset (from 12
``clk_core`` cycles after the reset input falls) the links send NULL flits,
the group ports are idle and the register port holds its ready signals low.
The table-update checker compares ``tu_out_data`` in every cycle of every
run with the word driven two cycles earlier.

A run passes when it prints ``BENCH PASS`` as its last line. Every run has a
watchdog of 60,000 cycles. Figures are printed, not judged by the bench: the
sign-off goals judge them.

Runs
----

Each run is selected by ``+test=NAME``. The runner adds ``+period_ns``,
which sets the ``clk_core`` period.

============ ================================================================ ===============
run          what it does and checks                                          covers
============ ================================================================ ===============
workload     four links at line rate, equal shares of WR32, WR64, WR128,      Receive path
             SRCH32 and SRCH64, four profiles per link, always-ready          and dispatch,
             groups; 500 cycles of warm-up and a 5,000-cycle window;          Top dispatch
             prints ``rx_flits_per_cycle`` and ``issue_peak``
read         four links of RD64 and RD128; prints ``tx_flits_per_cycle``      Responses
retry        a bad tail on an idle link and a StartRetry run on an idle       Errors and
             link, three times each, timed; a corrupted tail each way in      retry; R1
             one cycle under load; a corrupted StartRetry idle and under
             load; an unanswered StartRetry run repeated after
             RETRY_TIMEOUT (32, 100, and 5 acting as 16); prints
             ``replay_start_cycles``
errors       24 rounds of injected errors per link (inbound, outbound or      Tokens; R2
             both) under full load, then idle with every token back and
             LINK_STATUS, RX_ERRORS, REPLAYS and COUNTER_CLEAR checked
rrp          RRP held through 300 one-flit responses (never more than 255     Sequence
             rows), a retry request for every held row, a full                numbers and
             acknowledgement, then retry requests that must replay nothing    retry
                                                                              pointers; R5
search       back-to-back 3- and 5-flit searches with one and with random     Profiles; R6
             profiles, on one link and on four; profiles rewritten under
             load; a profile rewritten between two searches naming it
writes       one link, streams of each request length, sustained inbound      Receive path;
             rate printed per length                                          R7
reads1       one-flit reads on one link and on four, rates printed            R8
ready        full load with random and then bursty group ready                R9
skid         four links of RD128 with host tokens withheld in bursts and      Responses;
             with group beats held back; no gap in any packet                 R10
resets       each reset alone in mid-traffic at 16 cycles, then both, in      Resets; R3,
             each half of a ``clk_cfg`` period, with a register access and    R4
             host traffic pending as each reset ends; register reset values
lines        line-crossing accesses (a 128-byte write at 0x1040 among them)   Receive path
             and wrong lengths get ``dsp_err`` and ERR_RS; requests to two    and dispatch
             lines keep their order; unmapped registers answer SLVERR
============ ================================================================ ===============

``tb/run_depths.sh`` runs the skid test with ``RESP_SKID_DEPTH`` at 2, 4 and
8 on all four links. Neither simulator takes a parameter below the top from
its ``-G`` option, so the script hands the simulator a small defparam unit as
a second top.

Conventions the bench fixes
---------------------------

Where the specification leaves a choice to the host or the engine group, the
models take the following one.

- The host numbers its own retry pointer by packet (FRP is the index of the
  next packet), sends IRTRY runs two flits per PHY word, and sends Init flits
  in both flit positions. It stops sending Init at the first word from the
  link whose position 0 holds no Init flit. When it counts a run of IRTRY
  flits from the link it skips NULL flits, since the link sends one IRTRY a
  cycle with NULL beside it.
- Response beats carry quarter 2b in ``egG_rsp_data[63:0]`` and quarter 2b+1
  in ``[127:64]``, as on ``dsp_data``.
- A group registers a grant: it lowers ``egG_rsp_req`` and starts the
  granted response in the cycle after the grant.
- A search with ``dsp_err`` set may carry its profile's parameters or 0.
- Replay latency is counted from the cycle in which the PHY word with the bad
  tail (or with the second StartRetry flit of the run) is on
  ``phyL_rx_data`` to the cycle in which the first answering flit is on
  ``phyL_tx_data``, so a path of ten register stages counts 10.
- All models drive 0.1 ns after the rising edge and decide each handshake
  from the values held then. Driving on the edge races the gated clocks of
  the design in Verilator.

Results
-------

These results are from the RTL in the work tree when this note was written,
built with Verilator 5.046 (``--binary --timing``, seed 1) and with the
four-state simulator (seed 1). The twelve runs took 5.2 s of Verilator wall
time together. Seeds 2 to 4 give the same verdicts for the runs that pass.

============ =========== =========== ============================================
run          Verilator   four-state  remark
============ =========== =========== ============================================
workload     pass        pass        ``rx_flits_per_cycle`` 1.449, ``issue_peak`` 4
read         pass        pass        ``tx_flits_per_cycle`` 0.894
retry        pass        pass        ``replay_start_cycles`` 10 (all 24 answers);
                                     runs repeat after 33, 101 and 17 cycles
errors       fail        fail        responses stop for good part-way through
rrp          pass        pass        251 rows held, all 251 replayed
search       pass        pass
writes       pass        pass        rates below
reads1       pass        pass        rates below
ready        pass        pass        1.17 (random) and 1.20 (bursty) beats a cycle
skid         fail        fail        no gaps while tokens are withheld; fails
                                     once the groups leave gaps between beats
resets       pass        pass        also from random and all-ones start states
lines        pass        pass
============ =========== =========== ============================================

The resets run also passes in the four-state simulator from three random
start states of ``cfe_top`` (``--two-state=random:1`` to ``3``), and in
Verilator built with ``--x-initial unique`` from random and all-ones starts.
``tb/run_depths.sh`` fails at depths 2, 4 and 8 alike, in the phase where the
groups leave gaps between response beats. The first two phases (back-to-back
9-flit responses, then with host tokens withheld in bursts) leave no gap in
any packet at any depth. Their outbound rates on link 0, in the
four-state simulator, were as follows.

=================== ============ ======================
``RESP_SKID_DEPTH`` back to back tokens withheld
=================== ============ ======================
2                   0.621        0.552
4                   0.810        0.678
8                   0.810        0.678
=================== ============ ======================

Sustained inbound rate on one link (800-cycle window after 200 cycles):

========= ====== ============== ================== =================
command   flits  flits a cycle  responses a cycle  tags in use at end
========= ====== ============== ================== =================
RD32      1      0.680          0.445              512
WR32      3      2.000          0.445              236
SRCH32    3      2.000          0.444              239
WR64      5      2.000          0.400              14
SRCH64    5      2.000          0.400              14
WR128     9      2.000          0.223              9
========= ====== ============== ================== =================

One-flit reads reach 1.017 flits a cycle on one link and 0.827 to 0.853 on
each of four links, in 600-cycle windows. A link returns at most about 0.445
responses a cycle, which is four credits over a nine-cycle credit loop, so a
stream of WR32 or SRCH32 builds a backlog and a stream of reads runs out of
tags. In the workload run each host waits for tokens in 33 to 37% of its
cycles and never for tags, so its inbound rate is set by dispatch, which
frees the receive buffer: the groups take 2.33 beats a cycle on average,
where the load offers about 3.2.

Faults found in the RTL
~~~~~~~~~~~~~~~~~~~~~~~

- Responses stop for good under errors (errors run). The last response
  beat is taken at cycle 1,283. From then on ``egG_rsp_ready`` stays low on
  all four groups while each offers a beat, and no grant follows. Every link
  is up, out of error abort and holds 256 host tokens (LINK_STATUS reads
  0x01000001), so nothing on the link side holds the responses back. The
  four-state simulator shows the other face of the fault: at cycle 1,788 a
  9-flit RD_RS on link 0 carries the header of a WR_RS as payload quarter
  11, so a beat of another group's response entered the packet. Verilator
  with ``+seed=2`` shows the same at cycle 3,032 (a SRCH_RS header in
  quarter 11 of a RD_RS on link 0). A granted whole response must reach its
  link, one packet at a time (Responses).
- Gaps between response beats break the response path (skid run, third
  phase, from cycle 3,160). When a group leaves cycles without a beat
  between the beats of a granted response, which the valid and ready
  handshake allows, the last response beat is taken at cycle 3,177 and
  ``egG_rsp_ready`` then stays low on every group with beats offered, in
  both simulators. With another draw of the four-state simulator's random
  numbers the same phase gave a RD_RS on link 3 at cycle 3,206 with the
  header of another RD_RS in payload quarter 7. A packet must leave whole
  and without gaps, and a link starts one only when the rest will arrive in
  time (Responses).
- The workload inbound rate is 1.449 flits a cycle against the goal of 1.98,
  because dispatch issues about 2.3 beats a cycle (Top dispatch).
- The read run gives 0.894 outbound flits a cycle against the goal of 1.0.

Not covered
~~~~~~~~~~~

- A host restart (Init without InitAck while the link is up) is not driven.
- Requests with unknown command codes are not sent, because the
  specification says both that only requests are stored and that an unknown
  command is dispatched with ``dsp_err``.
- The register-port ready signals are not judged while both resets are
  applied, since ``clk_cfg`` is stopped then.
- The figures are printed, not judged by the bench.
