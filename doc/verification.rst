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
(SEQ, FRP, RTC and content). Every TRET must return at least one token, and
a StartRetry run can be made to name an exact FRP.

In start-up the host model checks every PHY word from the link once the link
has been quiet through a core reset or has sent its first Init flit: the
word is NULL, or an Init flit in position 0 with NULL in position 1, until
the link comes up. InitAck must not appear before the link can have
received two Init flits from the host, and the link must not come up before
it has sent eight InitAck flits and received two from the host. The host
can restart the link by sending Init while up, and it can hold its own
InitAck back for a number of cycles, so that a link that comes up early is
seen.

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
             load; an unanswered StartRetry run repeated exactly
             RETRY_TIMEOUT plus one cycles later (64 as after reset and
             never written, then 32, 100, and 5 acting as 16); prints
             ``replay_start_cycles``
errors       24 rounds of injected errors per link (inbound, outbound or      Tokens; R2;
             both) under full load, then idle with every token back and       protocol
             LINK_STATUS, RX_ERRORS, REPLAYS and COUNTER_CLEAR checked;       model cases
             a corrupted NULL and then a corrupted read (with a wrong
             RRP), each in position 0 of a word with a good read in
             position 1 (StartRetry names the last good FRP, RX_ERRORS
             reads exactly 2); the two protocol model cases below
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
ready        full load with random and then bursty group ready, then groups   R9
             1 and 3 each stalled for 300 cycles while the others run
skid         four links of RD128 with host tokens withheld in bursts and      Responses;
             with group beats held back; no gap in any packet                 R10
resets       each reset alone in mid-traffic at 16 cycles, then both, in      Resets; R3,
             each half of a ``clk_cfg`` period, with a register access and    R4;
             host traffic pending as each reset ends; register reset          Start-up
             values; every word after each core reset; LINK_CTRL low and
             high, then a host restart, each with InitAck held back 60
             cycles by the host and traffic after; a core reset inside a
             longer register-block reset, with StartRetry repeated after
             65 cycles
lines        line-crossing accesses (a 128-byte write at 0x1040 among them)   Receive path
             and wrong lengths get ``dsp_err`` and ERR_RS; requests to two    and dispatch
             lines keep their order; unmapped registers answer SLVERR
============ ================================================================ ===============

Protocol model cases
~~~~~~~~~~~~~~~~~~~~

The two counterexamples of the link protocol models are cases at the end of
the errors run, on all four links.

- Repeated StartRetry. RETRY_TIMEOUT is set to 16 and the host sends eight
  one-flit reads back to back, the first with a bad CRC, and no TRET. The
  host answers each StartRetry pair 20 cycles late, so our link repeats the
  run, and it replays the same eight reads after each answer. Each read must
  be dispatched exactly once, RX_ERRORS must read 2 (the bad read and the
  repeated replay), and a third StartRetry pair must follow the repeated
  replay. The case runs twice. In the second round the host sends a PRET
  after each ClearErrorAbort run, so that the repeated read arrives in flit
  position 1 behind a good packet that is not sequenced.
- Stale StartRetry. Under a load of RD32 and WR32, the host corrupts one
  sequenced packet from the link four times. After each, it waits 30 cycles
  in error abort before its StartRetry run, so that the replay is long, and
  sends a second run with the same pointer 16 cycles after the first, while
  it acknowledges the replay as it takes it. The second run then cuts the
  replay short after the acknowledgements have passed its pointer. A replayed packet whose FRP is not
  ahead of the last good one is dropped as a duplicate and answered with a
  retry. A packet that skips a dropped one fails on its SEQ, and the run must
  drain with every response and every token back.

The two seeded faults of the models are covered as well. The corrupted read
of the bad-word case carries an RRP beyond every row, which must not act,
and the error rounds corrupt responses while tokens are owed, so a replay
with fresh RTC ends with the host holding more than 256 tokens.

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
  link whose position 0 holds no Init flit.
- A host that restarts sends Init flits until the link's first Init flit
  arrives, then one NULL word, then Init again. Without the NULL word the
  link takes the host's Init flits as one run that has already acted and
  never sets InitAck (``+host_init_gap=0`` shows this). When it counts a run of IRTRY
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
which already takes a sequenced packet as bad when its FRP is not 1 to 127
rows ahead of the last good one, and starts a replay at the later of the
StartRetry pointer and the acknowledged pointer. It was built with Verilator
5.046 (``--binary --timing``) and run with seed 1, and with the four-state
simulator (seed 1). The twelve runs took 3.7 s of Verilator wall time
together (1.1 s four at a time), and none runs longer than 11,200 cycles.
Seeds 2 to 4 give the same verdicts.

============ =========== =========== ============================================
run          Verilator   four-state  remark
============ =========== =========== ============================================
workload     pass        pass        ``rx_flits_per_cycle`` 1.435 (1.377 in the
                                     four-state simulator), ``issue_peak`` 4
read         pass        pass        ``tx_flits_per_cycle`` 0.917 (0.883)
retry        pass        pass        ``replay_start_cycles`` 10 (all 24 answers);
                                     runs repeat after 65, 33, 101 and 17 cycles
errors       pass        pass        4 StartRetry pairs per link in each round
                                     of the repeated StartRetry case, 4
                                     duplicates dropped per link in the stale
                                     StartRetry case
rrp          pass        pass        251 rows held, all 251 replayed
search       pass        pass
writes       pass        pass        2.000 flits a cycle for every length except
                                     RD32 (0.746)
reads1       pass        pass        1.078 flits a cycle on one link, 0.860 to
                                     0.892 on each of four
ready        pass        pass        1.03 (random) and 1.19 (bursty) beats a cycle
skid         pass        pass
resets       pass        pass        StartRetry repeated after 65 cycles with the
                                     register block in reset
lines        pass        pass
============ =========== =========== ============================================

The two protocol model cases fail on the RTL of the last commit, which still
has the old rules, in a build of that RTL with this bench. In the repeated
StartRetry case every link dispatches the eight reads a second time
("unexpected packet" at every group). In the stale StartRetry case, run on
its own, every link skips the responses that the host dropped (for example
"SEQ 2, expected 6" on link 3). Before the host waited 30 cycles in error
abort, the first replay ended before the repeated StartRetry acted, and the
old RTL passed the case.

The resets run also passes in the four-state simulator from three random
start states of ``cfe_top`` (``--two-state=random:1`` to ``3``). The
start-up check judges the link's words only from 12 cycles into a core
reset, since the links send random words before the reset reaches them.

Mutants
~~~~~~~

The sign-off mutant check (30 mutants over all modules, 26 needed; 20 in
control logic, 14 needed) was run with this bench on the RTL above. The
draw follows the RTL, so the one after the RTL change differs in a few
mutants from the one before.

============ ============= ============
draw         before        this bench
============ ============= ============
all          25 of 30      28 of 30
control      16 of 20      18 of 20
============ ============= ============

The earlier survivors that are caught now, and the check that catches each:

- ``link_ctrl`` ``peer_acked`` after a drop: resets run, "link 0 came up
  before it received InitAck", because the host holds InitAck back.
- ``rx_check`` ``norm1`` on link 3: errors run, the StartRetry after the
  corrupted NULL names the FRP of the read beside it.
- ``cfg_core`` ``timeout_q`` reset value: resets run, StartRetry repeated
  after 73 cycles instead of 65.
- ``link_ctrl`` ``link_restart`` (a hand-made copy, since it was not drawn
  again): resets run, after the LINK_CTRL restart the link's state is not
  cleared and its StartRetry names rows outside the host's.
- ``rx_check`` ``p1_frpok`` (new with the FRP rule): errors run, second round
  of the repeated StartRetry case.

The survivors of the last run, and one earlier survivor that was not drawn
again, are listed below. Hand-made copies of them in Verilator survive as
well.

- ``tx_frame`` ``st_null`` reset value (links 2 and 3). The words on all
  four ``phyL_tx_data`` are identical with and without the mutant in every
  cycle of the resets run, so no port shows it from a start of zeros.
- ``ack_tracker`` ``held != 0``. The guard only acts when a response starts
  while no arrival is counted. The link words are identical with and
  without the mutant in the errors, skid, workload and read runs. A link
  restart with responses waiting might reach it, and that is not driven.
- ``rx_queue`` ``starts`` of link 1 (retire in any group). The group stalls
  added to the ready run do not reach it.
- ``dsp_match`` ``link_busy`` (not drawn in the last run). It changes only
  the timing of grants, which the bench does not judge.

Faults and open points
~~~~~~~~~~~~~~~~~~~~~~

- A link restarted by its host never came up when the host sent Init
  without a break (``+host_init_gap=0`` in the resets run: links not up after
  3,000 cycles), because start-up counted Init flits as an IRTRY run that had
  already acted. Fixed in commit "Fix host restart start-up"; the resets run
  with ``+host_init_gap=0`` now passes on seeds 1 to 4 in Verilator and in the
  four-state simulator. The bench still sends one NULL word by default.
- With both resets applied in the same cycle and ``rst_cfg_n`` held low
  after ``rst_core_n`` rises, the register port raised ``awready``,
  ``wready`` and ``arready`` for two cycles while ``rst_cfg_n`` was still
  low. Fixed in the same commit (the divider now stops only after the
  ``clk_cfg`` domain has taken its reset). A directed check outside this
  bench showed the fault and its fix; the resets run itself still applies the
  core reset inside a longer register-block reset, so it does not judge this
  case, and a mutant of that delay would survive here.
- The workload inbound rate is 1.435 flits a cycle against the goal of 1.98,
  and the read run gives 0.917 outbound flits a cycle against 1.0.

Not covered
~~~~~~~~~~~

- A link restart under traffic. Both restarts are made with the link idle,
  because the specification does not say which responses to requests taken
  before a restart still reach the host.
- Requests with unknown command codes are not sent (the specification now
  stores and dispatches them with ``dsp_err``).
- The register-port ready signals are not judged while both resets are
  applied, since ``clk_cfg`` is stopped then.
- The figures are printed, not judged by the bench.
