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
``tb/cfe_corner_cases.svh`` five corner cases and the Init flit check (included)
``tb/cfe_top_faults.svh``   the response_wait case and its wait monitor (included)
``tb/unit/clk_rst_tb.sv``   clock and reset logic with the register block, from random power-up states
``tb/run_clk_rst.sh``       that unit bench, 2,000 start states from one seed
``tb/cfe_host_link.sv``     host end of one link (x4)
``tb/cfe_engine_group.sv``  engine group (x4)
``tb/cfe_axi_master.sv``    register port master on ``cfg_clk``
``tb/cfe_tu_checker.sv``    table-update bus driver and checker
``tb/probe/``               dispatch booking probe, inbound rate probe and the units that bind them
``tb/run_booking.sh``       the twelve runs with the booking probe
``tb/run_rate.sh``          the workload run with the rate probe, at ten seeds and three depths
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
The readies are judged through a joint reset as well, while ``clk_cfg`` is
stopped, and ``bvalid`` and ``rvalid`` must be low during a register-block
reset.
A framing monitor (``tb/cfe_transmit_faults.svh``) takes every word that a
link sends, whatever state its host is in, frames the packets by their LNG
and checks each CRC, so a packet cut short is seen while the host starts up
as well. Every IRTRY other than Init must carry one pointer in both FRP and
RRP.
The table-update checker compares ``tu_out_data`` in every cycle of every
run with the word driven two cycles earlier.

A probe bound into each ``cfe_link`` instance judges the matcher's booking
(specification, section "Top dispatch") from the partition's ``dsp_grant``
and ``dsp_beats``. A grant driven in cycle t takes the packet that the
matcher saw in t-1. That is the second packet shown when the same queue was
granted in t-1, and the first otherwise. Its slots (its beats, plus one when
the header is read from the buffer) book its link and its group from t on,
and a grant of either inside them fails the run with the cycle, link and
group. Each run prints how many grants were judged on each link.

The same probe follows every granted packet to the partition's dispatch
port (specification, sections "Receive path and dispatch" and "Top
dispatch"). The link streams granted packets in grant order, so the probe
keeps its own queue of grants, each with the group, beat count and
header-read bit that ``dsp_beats`` announced. Every beat taken on the port
(``dsp_valid`` and ``dsp_ready`` high) must belong to the oldest open grant
and carry its group on ``dsp_group``, ``dsp_first`` must mark its first beat
only, and ``dsp_last`` must come on the announced beat. A grant of a queue
that ``dsp_pending`` showed empty fails as well.

The cycle of each beat is judged only in a steady stream, in which no beat
has been held (``dsp_valid`` high with ``dsp_ready`` low) since the link
last had no open packet. A stall delays later beats by an amount that the
documents do not give, and a low ``dsp_ready`` without a beat moves nothing.
In a steady stream a packet granted in cycle t starts its slots in cycle
t+8, or in the cycle after the earlier packet's last beat when that is
later. A header read takes the first slot, and the beats follow back to
back. The first beat of a header-read packet that starts on an idle link is
not judged, because the specification gives only t+8 for a first beat there
and does not say whether the header read lies inside those eight cycles.
Each run also prints, per link, how many packets were counted and how many
of them were timed.

Each of these checks was seen to fail in the workload run on a copy of the
bind unit that fed the probe one wrong signal: a flipped bit of
``dsp_group``, ``dsp_first`` or ``dsp_last`` held low, ``dsp_pending`` held
at 0, and ``dsp_ready`` held high with ``dsp_valid`` gated by the real
ready, which hides every stall from the probe. The last fails with "link 1:
packet of group 1 granted in cycle 967 takes 3 cycles for its 2 beats in a
steady stream". The slot start is seen to fail on the ``found_size`` copy
below.

On the unmodified RTL the twelve runs pass with the port check, with seeds
1 and 2 in the four-state simulator. In the workload run of seed 1, 99.8 to
99.9% of each link's packets are timed there, and in the read, reads1, rrp
and skid runs every packet is. The search and ready runs stall their groups,
so they time almost none. Before the workload run loaded its kept profiles
ahead of the load, the misses of its first searches held beats early in the
run, and only 34 to 85% of its packets were timed (13 to 68% in Verilator,
whose run differs). The present bench has not been run in Verilator.

The sign-off command's design check refuses a bench that reaches inside the
design, so the probe is not part of the bench that the command runs.
``tb/run_booking.sh`` runs the twelve runs in the simulator with the bind
unit as a second top, as ``tb/run_depths.sh`` does with its defparam unit,
and fails where a run fails or a link was not judged. ``RTL=DIR`` takes the
RTL from another tree, which is how the hand-made copies below were run.
CI runs it, and ``tb/run_depths.sh``, on every landing.

Rate probe
~~~~~~~~~~

A second probe, also bound into every ``cfe_link``, accounts for the
inbound rate of the workload run. Its window opens where the run marks its
rate window and lasts 5,000 cycles (``+rate_window``). In each cycle it
counts the request flits that the host model sent and the flits that it
offered, two a cycle while the host's traffic is on without gaps. A cycle
with fewer than two request flits is an idle cycle, and for each one the
probe records what held the host and what the link's dispatch port was
doing.

======== =====================================================================
hold     the host in that cycle
======== =====================================================================
tokens   held fewer tokens than the request it drew
tags     had no free tag or retry row
retry    was in error abort or in a retry, or the link was
pacing   had its traffic off or drew a gap
other    none of these
======== =====================================================================

The port is streaming (booked or granted), waiting on busy groups (every
group with a queued packet of the link is booked or granted to another
link), not shown (no queued packet on ``dsp_pending`` yet), without a grant
(a shown packet for an idle group) or empty.

The probe follows every packet from its commit to its retirement. It
therefore places the link's 256 tokens in each cycle: with the host, on
their way in, in flits not yet committed, in queued and in granted packets,
in retired packets behind an older live one, in retired flits that the
reclaim pointer has not yet passed, in freed and in owed tokens, and on
their way back. The last is what remains. Retired packets behind an older
one hold their tokens because the buffer is reclaimed in arrival order.
Further lines give the distribution of queued packets and of the header
store, the wait from commit to grant and the profile misses before and in
the window. ``+rate_trace`` prints one line for each idle cycle.

The probe checks its own account against the link in every cycle: each
group's queued count, the slot that each grant takes from the walker's head,
each retirement, and that the tokens it places never exceed the host's 256.
A copy of the bind unit with bit 0 of ``commit_group`` flipped fails at
once ("link 3: the rate probe counts 1 queued packets of group 0, the link
0" at cycle 964), and one with 40 tokens added to the owed count fails as
the window opens ("the rate probe counts 24 tokens more than the host was
granted"). ``tb/run_rate.sh`` runs the workload with seeds 1 to 10
(``SEEDS``) at depths 2, 4 and 8 (``DEPTHS``), prints each run's figure and
each link's offered and carried flits, and fails where a run fails or a link
has no window. CI runs it on every landing (30 runs, about half a minute).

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
             groups; each link's kept profiles loaded by one search each      Top dispatch
             first; 500 cycles of warm-up and a 5,000-cycle window;
             prints ``rx_flits_per_cycle`` and ``issue_peak``
read         four links of RD64 and RD128; prints ``tx_flits_per_cycle``      Responses
             and fails when the lowest link sends less than 1.0 flit a cycle;
             then restarts the host of link 1 while responses stream to it
             (the other links must keep 1.0, no group beat may wait 500
             cycles, and no response from before the restart may reach
             the host); then the restart_store and response_wait cases
             (below)
retry        a bad tail on an idle link and a StartRetry run on an idle       Errors and
             link, three times each, timed; a corrupted tail each way in      retry; R1
             one cycle under load; a corrupted StartRetry idle and under
             load; an unanswered StartRetry run repeated exactly
             RETRY_TIMEOUT plus one cycles later (64 as after reset and
             never written, then 32, 100, and 5 acting as 16); prints
             ``replay_start_cycles``; then the pret_wait,
             retry_loaded and start_run_break cases (below)
errors       24 rounds of injected errors per link (inbound, outbound or      Tokens; R2;
             both) under full load, then idle with every token back and       protocol
             LINK_STATUS, RX_ERRORS, REPLAYS and COUNTER_CLEAR checked;       model cases
             a corrupted NULL and then a corrupted read (with a wrong
             RRP), each in position 0 of a word with a good read in
             position 1 (StartRetry names the last good FRP, RX_ERRORS
             reads exactly 2); the two protocol model cases below; a
             corrupted LNG at a full receive buffer (S2, below); an IRTRY
             acknowledging held rows outside and in error abort, an IRTRY
             image in a dropped payload that must not, and TRET while the
             host returns no tokens; then the clear_pairs and
             restart_buffer cases (below)
rrp          RRP held through 300 one-flit responses (never more than 255     Sequence
             rows), a retry request for every held row, a full                numbers and
             acknowledgement, then retry requests that must replay nothing;   retry
             then the held_rows, irtry_pointers, restart_rrp and              pointers; R5
             clear_pair_ack cases
search       back-to-back 3- and 5-flit searches with one and with random     Profiles; R6
             profiles, on one link and on four; profiles rewritten under
             load; a profile rewritten between two searches naming it
writes       one link, streams of each request length, sustained inbound      Receive path;
             rate printed per length; then the store_rates case (below)       R7
reads1       one-flit reads on one link and on four, rates printed            R8
ready        full load with random and then bursty group ready, then groups   R9
             1 and 3 each stalled for 300 cycles while the others run
skid         four links of RD128 with host tokens withheld in bursts and      Responses;
             with group beats held back; no gap in any packet; then the       R10
             restart_responses case (below)
resets       each reset alone in mid-traffic at 16 cycles, then both, in      Resets; R3,
             each half of a ``clk_cfg`` period, with a register access and    R4;
             host traffic pending as each reset ends; register reset          Start-up
             values; every word after each core reset; LINK_CTRL low and
             high, then a host restart, each with InitAck held back 60
             cycles by the host and traffic after; a core reset inside a
             longer register-block reset, with StartRetry repeated after
             65 cycles; both resets falling together with one released
             40 cycles before the other, in each order, and an ID read
             raised while only the core is held; then the replay_restart
             and enable_pulse cases (below)
lines        line-crossing accesses (a 128-byte write at 0x1040 among them),  Receive path
             wrong lengths and unknown command codes (below) on every link    and dispatch
             get ``dsp_err`` and ERR_RS; requests to two lines keep their
             order; unmapped registers answer SLVERR
============ ================================================================ ===============

Response waits
~~~~~~~~~~~~~~

The response_wait case is the last phase of the read run and also runs
alone by name. It sends RD64 and RD128 in equal shares on four links at
line rate, with groups that show each response 1 to 4 cycles after its
request (``eg_answer_max`` 4), for 3,000 cycles. A monitor follows every
pair while the top sees its request, one cycle after the pin, and the link
ready bit is high, and counts the grants to other pairs of its group or link
seen at the pins. The case fails when a pair is passed over more than 29
times, the bound of the specification, or when the lowest link sends less
than 1.0 flit a cycle. No pair is passed over more than 22 times (seeds 1
to 3, alone and in the read run).

Power-up of the clock and reset logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/run_clk_rst.sh`` runs ``clk_rst`` with the register block in the
simulator, in two parts. The port ``{awready, wready, arready, bvalid,
rvalid}`` must be low at power-up, after every ``clk_core`` edge of the
reset, at every ``clk_cfg`` edge in the reset and at the first after the
release (as a master samples it, before the edge), and no response valid may
rise after the release, since no access is offered. A trial also fails when
no ready rises within 40 cycles of the release.

- Long-reset power-up (``LONG_TRIALS``, 200 by default). The clock and reset
  logic powers up as a long joint reset leaves it: both ``clk_core`` reset
  synchronizers at 0, ``both_reset`` at 1, the 28 flops of the stop pipe at 1
  and the divider flop at 0, so that ``clk_cfg`` has no edge in the reset.
  The register block's flops are drawn from the seed, with ``awready``,
  ``wready``, ``bvalid`` and ``rvalid`` set. Both resets are low for 40
  ``clk_core`` cycles and released together.
- Random power-up (``TRIALS``, 2,000 by default). Every flop of both is
  drawn from the seed, both resets are low for 24 ``clk_core`` cycles and
  released together. These trials also fail when the divider is stopped at
  the end of the reset without a ``clk_cfg`` edge that found ``cfg_reset``
  high, or is still running then.

A drawn value is forced and released, and holds until the flop next loads.
The two kit flops that open the port are not drawn: the resets are low
before the draw, and their asynchronous reset and set act as levels.

On the RTL before the port's opening flops, the bench fails in 200 of 200
long-reset trials and 199 of 200 random trials (seed 1), each first at
power-up with the port's flops as drawn. On the present RTL seeds 1 to 3
pass, with ``clk_cfg`` stopped through the reset in all 200 long-reset
trials, and so do 200,000 random trials (seed 21, ``TRIALS=200000``).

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

Corrupted LNG at a full buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This case covers design review S2 and ends the errors run. Every group holds
its ready low, and each host sends one-flit reads until its link's buffer has
room for exactly the request that follows. The host then holds that many
tokens, and the run waits until 100 cycles pass with no read sent and no
token returned. Two rounds are made on all four links:

- A RD32 with LNG 9 in its header and one flit free. The CRC still covers
  LNG 1, so the packet is bad twice over, and its flits must not be written
  past the oldest stored one.
- A WR32 sent as a whole 7-flit packet with three flits free. Its CRC, SEQ
  and FRP are good, so only the overflow rule makes it bad.

In each round the StartRetry pair must name the last good FRP, RX_ERRORS must
count the bad packet, and the link must leave error abort. The replay (the
request as first built) must then fill the buffer exactly, leaving the host
no token. The groups are released last, and every stored read must reach its
group unchanged. Two hand-made faults of the receive check were run against
the case. With the room check taken off the buffer writes, every group
receives stored reads with a zero header ("header 0000000000000000, expected
..."). With the overflow verdict taken off, the 7-flit write is accepted
("no StartRetry after LNG 7 at a full buffer", and RX_ERRORS one short).

The two seeded faults of the models are covered as well. The corrupted read
of the bad-word case carries an RRP beyond every row, which must not act,
and the error rounds corrupt responses while tokens are owed, so a replay
with fresh RTC ends with the host holding more than 256 tokens.

Transmit cases
~~~~~~~~~~~~~~

These cases of the transmitter run at the end of the rrp and resets runs,
so the bench keeps its twelve runs, and each can also be run alone by its
name.

- IRTRY pointers (irtry_pointers, in the rrp run). Under a load of RD32,
  RD64, WR32 and WR64 the hosts inject six rounds of errors (inbound,
  outbound and both), so IRTRY runs leave while good requests keep moving
  the link's last good FRP. Each host then sends a corrupted read and
  restarts the link 0 to 7 cycles later, while the link sends its
  StartRetry run. The framing monitor judges every IRTRY flit, and each
  link must have sent runs of both kinds.
- Replay cut by a restart (replay_restart, in the resets run). Each host
  corrupts a read response from the stream and waits 24 cycles before its
  StartRetry run, so the replay holds about 30 rows. Twice, the hosts
  restart their links by Init 0 to 7 cycles after the ClearErrorAbort run
  began. Three times, LINK_CTRL falls while the four links replay at
  different points (the run prints each link's offset). Every replayed
  packet in progress must leave whole, which the framing monitor judges
  while the hosts start up.
- RRP across a restart (restart_rrp, in the rrp run). Three times, every
  request is dispatched while read responses stream on all links, and
  LINK_CTRL falls. The host is still up and checks the RRP of the response
  in progress against its own rows. A packet must leave after at least six
  of the twelve falls, since a response can end just as the write's response
  returns.
- ClearErrorAbort pair at a full retry buffer (clear_pair_ack, in the rrp
  run). Each host holds its RRP under 280 RD32 until its link's retry
  buffer is full (at least 245 rows) and at least eight responses wait. It
  then corrupts a read and answers the StartRetry with a ClearErrorAbort
  pair in one word that carries its true RRP. The pair's second flit is the
  only flit that can acknowledge the held rows, since in error abort an
  IRTRY acts only beside a good IRTRY with the same RRP. A response must
  leave within 200 cycles of the corruption.

Unknown command codes
~~~~~~~~~~~~~~~~~~~~~

This case follows the wrong lengths in the lines run. Each host sends 26
packets whose command is neither a request nor a control packet. They are
WR_RS and ERR_RS with LNG 1, SRCH_RS with 3 and RD_RS with 3 and 9 (their
own lengths), WR_RS with 5 and SRCH_RS with 1, and the unused codes 0x04,
0x0B, 0x13, 0x1A, 0x20 and 0x3F. Each goes twice in a row to a random
address. A probe on the RTL saw 13 of them start in each flit position on
every link. Each must reach the group of its address with ``dsp_err`` set,
and the host must receive ERR_RS for it. The reference model takes the
request lengths from the command table and not from the package that the
link decodes with, so a fault in that package does not also change what is
expected. The case adds 384 cycles to the lines run (4,350 to 4,734).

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
  ``phyL_tx_data``. This counts one more than the specification's count
  between the ports (Link protocol), which runs from the edge that samples
  the word: a path of ten register stages counts 10 here and 9 there.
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
read         pass        pass        ``tx_flits_per_cycle`` 1.165 (1.145) after
                                     the response redesign, 0.917 (0.883) before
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

The full-buffer case and the joint resets with one reset held longer came
later. With them the errors run takes 14,306 cycles and the resets run 10,125
(11,194 and 8,147 before). Both pass in Verilator on seeds 1 to 4 and in the
four-state simulator on seed 1. The sign-off bench runs of this revision
(``signoff run signoff/cfe_top.toml --only design,bench --out
build/bench_sig/top -j 4``, and the same for ``cfe_link``) pass at both
levels with 8.0 s and 6.9 s of simulation for the twelve runs, against 5.9 s
in the last whole run of the partition. Coverage (``--only coverage``) is
99.7% of lines and 99.4% of branches at the top, and 100% and 99.6% in the
partition.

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

The sign-off mutant check draws 30 mutants over all modules (26 must be
caught) and 20 more in control logic (14 must be caught). The draw comes from
each expression's own text, so it moves little when other code changes.

The cases written for survivors are kept in ``tb/cfe_corner_cases.svh``,
those for the start-up and retry faults in ``tb/cfe_startup_faults.svh``, and
those for the receive-path faults in ``tb/cfe_receive_faults.svh``.
Each one is the last phase of one of the twelve runs, so they count at a
release as well. A case counts its injections, retry runs and responses from
its own start, and pret_wait judges the PRET against its own bad tail, so each
case makes the same checks as on its own. Every case can still be run alone with
``+test=NAME``, since ``cfe_tb.sv`` hands every test name that it does not
know to that file. The check on Init flits judges every run.

================= ======== ==================================================
case              run      what it drives and checks
================= ======== ==================================================
store_rates       writes   one link, each multi-flit request stream, at least
                           1.95 flits a cycle over 400 cycles (2.0 in the
                           specification)
clear_pairs       errors   hosts answer StartRetry with two ClearErrorAbort
                           flits, first in one word and then across two, and
                           replay at once
pret_wait         retry    one write to stalled groups, whose PRET must leave
                           at least 7 cycles later than the link's answer to
                           a bad tail
retry_loaded      retry    host StartRetry pairs that arrive inside 9-flit
                           responses, one host StartRetry run for each
                           corrupted link packet
held_rows         rrp      a few retry rows free (19 with seed 1), ten writes
                           whose responses the groups hold back, their tokens
                           back by TRET within 200 cycles
start_run_break   retry    the host sends [StartRetry, F] [StartRetry, NULL],
                           F a corrupted NULL, a corrupted IRTRY or a PRET,
                           out of error abort and in it; REPLAYS must not move
restart_buffer    errors   40 reads of link 0 wait for groups that take
                           nothing when its host restarts; the link stays
                           down until they are dispatched, then takes 256
                           reads with the groups stalled again and no bad
                           packet
restart_responses skid     every group holds its responses and group 1 its
                           requests for 2,000 cycles while the host of link 0
                           restarts under traffic; no response of the earlier
                           session may reach the host
enable_pulse      resets   link 0 restarted through LINK_CTRL, then LINK_CTRL
                           off and on, the second write raised while the first
                           waits for its response, 0 to 8 cycles after the
                           link's first Init (cfg_enable low for 8 cycles);
                           the link comes up and stays up 150 cycles
queue_wrap        ready    one RD64 of link 0 for a stalled group 0 at the
                           oldest slot, then 255 one-flit reads of group 1
                           dispatched behind it, and in a second round three
                           WR128 and a read of group 0 held with 228 reads of
                           group 1 behind; the buffer fills to 256 flits and
                           every packet reaches its group exactly once
restart_store     read     one to twelve writes of link 0 held in the header
                           store, then LINK_CTRL off for 40 cycles with a
                           WR128 to group 1 queued 4 to 13 cycles into the
                           write, so that the fall cuts it in some rounds;
                           the first round must see the WR128 dispatched and
                           the last see it dropped, and every later packet
                           carries its own header
clear_pair_ack    rrp      a full retry buffer with responses waiting, then a
                           ClearErrorAbort pair in one word in error abort
                           with the host's true RRP; a response within 200
                           cycles
control_length    errors   PRET, TRET and IRTRY with LNG 3, 5 and 9, a good
                           CRC and the next SEQ and FRP, in either flit
                           position, then five RD64; each is one bad packet
                           with one StartRetry naming the last good FRP, and
                           the link's tokens stay at 256
Init flits        every    Init flits carry FRP and RRP 0
================= ======== ==================================================

No case is placed in the workload run, and the read run's cases follow its
measured window, so the windows behind ``rx_flits_per_cycle`` and
``tx_flits_per_cycle`` are unchanged. The
store_rates case labels its RATE lines ``store WR32`` and so on, to keep them
apart from the writes run's own.

Before they were folded into the twelve runs, the five cases ran as an extra
bench of both levels, which the sign-off command ignores at a release. The
five runs took under 2 s together in Verilator, against 9 s for the twelve
runs of the design's bench. Both levels were run with
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants
--out build/signoff-LEVEL -j 2``, before the new cases and after them:

======== ======== ======== ======== ============
level    draw     before   after    own bench
======== ======== ======== ======== ============
cfe_link all      27 of 30 30 of 30 28 of 30
cfe_link control  14 of 20 19 of 20 14 of 20
cfe_top  all      28 of 30 28 of 30 28 of 30
cfe_top  control  18 of 20 18 of 20 18 of 20
======== ======== ======== ======== ============

The response redesign was run on its own branch with
``--only lock,design,bench,coverage,mutants -j 3`` at both levels, before
the corner cases joined it. The partition caught 26 of 30 and 14 of 20, the
top 28 of 30 and 18 of 20, so both passed, the partition exactly at the bar
in both draws. The top's first run after the redesign left one new survivor,
the reset value of the skid's packed-beat count (``resp_skid``
``packed_beats``). The count is read only while a packet is open, after its
first beat has loaded it, so no port can see its reset value. The reset
stays in the design, and the survivor stands with this reason.

In the top's last run the proof that tries survivors for equivalence was
killed during constant folding (exit -9), so its four survivors were not
tried. In the run before they were tried, and none was proved equivalent.

With the cases folded into the twelve runs, both levels were run again with
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants
--out build/signoff-LEVEL -j 3``. No extra bench is left, so these scores are
the ones that bind at a release.

======== ======== ======== ==================================================
level    draw     caught   survivors
======== ======== ======== ==================================================
cfe_link all      29 of 30 ``rx_queue`` ``found_size`` bit 2 stuck at 0 in
                           the walk of group 2 (into ``size_take``)
cfe_link control  19 of 20 ``rx_queue`` ``starts``, retire in any group
cfe_top  all      28 of 30 ``tx_frame`` ``st_null`` reset value (link 3),
                           ``ack_tracker`` ``held != 0`` (link 0)
cfe_top  control  19 of 20 ``tx_frame`` ``st_null`` reset value (link 2)
======== ======== ======== ==================================================

The proofs tried every survivor at both levels and proved none equivalent.
Every survivor that a case was written for is now caught by a main run. The
rrp run catches ``tret_rows`` bit 5, ``pool_write`` and ``free_any``, the
retry run catches ``pret_age`` and ``run_first``, and the errors run catches
``exit1`` and ``run``, each in the phase of its case (for example "30 tokens
owed with 19 rows free" for ``tret_rows``). The ``last_frp`` mutant is caught
by the Init check in the read run, whose link restart comes first. The last
run of the response redesign, whose RTL is close to this one but not the
same, had 26 of 30 and 14 of 20 at the partition with the design's own bench.

The ``found_size`` survivor is new to this table and lies in the queue walk of
the dispatch redesign. Bit 2 of a stored size marks a packet whose header
must be read again, and the mutant loses it only when group 2 finds a packet
in the cycle in which a grant takes one of its heads. Either no run reaches that
case with a header-store miss or no check sees its effect. The copy below
shows that it is the second. The booking probe now sees it (below), but
the probe stays outside the sign-off command's bench, so the command still
counts it as a survivor. The other survivors are the ones explained below.

We built hand-made copies of the RTL for the ``found_size`` and
``packed_beats`` survivors, and later for survivor 98 of the partition, with
the mutation in every link, and ran the twelve runs on each with seed 1 in
the simulator. A probe beside the bench wrote every output of the four
partitions in every cycle after reset, so each copy could be compared with
the RTL cycle by cycle. On the RTL the probe also counted the cycles in
which group 2 finds a packet whose header must be read while a grant takes
one of its heads.

================================================== =========== ============ =======
copy                                               twelve runs outputs      outcome
================================================== =========== ============ =======
``found_size`` bit 2 stuck at 0, group 2 walk      2 fail      differ in 6  caught
``packed_beats`` and ``packed_lng`` reset to 0xF   all pass    equal in 12  reason
``packed_beats`` and ``packed_lng`` not reset      all pass    equal in 12  reason
``size_hold`` written without a push, group 0 walk all pass    equal in 12  reason
================================================== =========== ============ =======

- ``found_size``. The case occurs 191 times on the RTL, in the resets (124),
  ready (30), search (13), lines (9), errors (8) and workload (7) runs. Each
  time the copy clears the header-read bit of group 2 on ``dsp_beats``, for
  example on link 1 from cycle 1,044 of the workload run (0xa00041 against
  0xa20041). A port of the partition shows the mutant, so no reason can be
  written. The matcher then books one slot too few for that packet and later
  beats wait at the crossbar. The run lengths move (workload 6,630 to 6,634
  cycles, search 7,730 to 7,626, lines 4,390 to 4,574), but every check
  passes in the bench, because it sees only the top's ports and judges
  dispatch by content and order rather than by the cycle of each beat. The
  booking probe's port check sees it. The packet's first beat comes one
  cycle after its slots start, as after a header read, while ``dsp_beats``
  announced none. With seed 1 the errors and lines runs fail, the first
  failure of the lines run being "link 2: first beat of the packet of group
  2 granted in cycle 971 came in cycle 980, expected 979 with no header read
  on dsp_beats". The errors run fails once, at cycle 13,568. The other ten
  runs pass. In Verilator, whose runs differ, the workload, errors and lines
  runs fail with the same message, and the other nine pass. The probe times only the packets of a steady stream, and we did
  not trace which of the cases it timed. The probe is run by
  ``tb/run_booking.sh``, which CI runs on every landing, and not by the
  sign-off command, whose design check refuses a bench that reaches inside
  the design.
- ``packed_beats`` reset value. Both copies pass every run, and the outputs
  of the four partitions equal the RTL's in every cycle of all twelve runs.
  This agrees with the reason given above.
- ``size_hold`` (survivor 98). The copy passes every run, and the outputs of
  the four partitions equal the RTL's in every cycle of all twelve runs, in
  the four-state simulator and in Verilator. The reason and the runs are
  given in section "Survivor 98 of the partition" below.

Coverage is 100% of lines and 99.4% of branches in the partition, and
99.7% and 99.3% at the top. The workload and read figures are unchanged
(``rx_flits_per_cycle`` 2.0, ``tx_flits_per_cycle`` 1.165 on the present RTL).
The runs that hold a case grow as follows (cycles, seed 1, Verilator):

=============== ======== ========
run             before   after
=============== ======== ========
retry           5,146    11,426
errors          19,270   21,058
rrp             1,550    2,394
writes          9,458    13,482
twelve runs     89,337   102,273
five cases      14,022   none
=============== ======== ========

The twelve runs now take 1,086 cycles fewer than the seventeen runs before,
because five start-ups are saved. One at a time in
Verilator they took 5.3 to 6.0 s before, with 0.7 to 1.0 s more for the five
cases, and take 6.1 to 7.9 s now, on a machine that was busy with other jobs.
The sign-off bench check gave 13.6 s of simulation for the partition and
12.4 s for the top.

Each survivor of the runs before the new cases and its outcome follow,
with survivor 98 of a later control draw of the partition. The
copies named there are hand-made copies of the RTL with the mutation, built
outside the repository and run in the simulator. Where a survivor lies in a
module that the dispatch or response redesign rewrites, the outcome must be
checked again on the new RTL.

================================================ ================= ==============
mutant                                           outcome           after the
                                                                   redesign
================================================ ================= ==============
``ack_tracker`` ``tret_rows`` bit 5 inverted     held_rows         check again
``rx_check`` ``last_frp`` set to 0x40 on a       Init check,       stays
restart                                          resets run
``rx_check`` ``link_up`` inverted in ``exit1``   clear_pairs       stays
``rx_check`` ``bad_any`` inverted in ``run``     clear_pairs       stays
``rx_check`` ``pool_write`` condition inverted   store_rates       stays
``rx_hdrpool`` ``free_any`` never set            store_rates       check again
``tx_frame`` ``pret_age`` starts at 8            pret_wait         check again
``link_ctrl`` ``run_first`` stuck at 1           retry_loaded      check again
``rx_queue`` ``starts``, retire in any group     reason (below)    check again
(partition, and link 1 at the top)
``tx_frame`` ``st_null`` reset value (links 2    reason (below)    check again
and 3 at the top)
``ack_tracker`` ``held != 0`` always true (link  reason (below)    check again
0 at the top)
``dsp_match`` ``link_busy`` (not drawn)          booking probe     caught (own
                                                                   runner)
``rx_queue`` ``push`` stuck at 1 in the          reason (below)    drawn on the
``size_hold`` write of the group 0 walk                            present RTL
(survivor 98, partition)
================================================ ================= ==============

What each copy showed:

- ``tret_rows`` bit 5: a TRET needs 32 more free rows, so with 9 rows free
  30 tokens stay owed ("30 tokens owed with 9 rows free").
- ``last_frp`` on a restart: the restarted link sends Init flits with FRP and
  RRP 64, 41 errors in the resets run.
- ``exit1`` and ``run``: a pair in one word (``exit1``) or across two words
  (``run``) no longer ends error abort. The replay that follows is dropped,
  every later StartRetry gets the same answer, and the drain fails with 158
  and 175 dispatches missing.
- ``pool_write`` and ``free_any``: no header is stored, every multi-flit
  packet takes the extra header read and holds tokens back, and the streams
  fall to 1.36 (WR32) to 1.66 (WR128) flits a cycle. In the sign-off run
  held_rows failed first on both, because its fill of the retry buffer is
  slower without the store and misses its 4,000 cycles.
- ``pret_age``: the PRET leaves 10 cycles after the tail word, as early as the
  StartRetry answer to a bad tail. The RTL takes 18.
- ``run_first``: a StartRetry pair that arrives inside a response loses its
  ClearErrorAbort run, and the host repeats its run after 64 cycles. The
  hosts sent 10 StartRetry runs for 6 corrupted packets.

The remaining survivors cannot be seen at any port. For each we built a copy
with the mutation in every link and ran all seventeen runs on it. Every run
passes, and a hash of every output of the four partitions, taken each cycle,
equals the RTL's in every run. A probe on the RTL watched the condition that
the mutant needs.

- ``rx_queue`` ``starts`` (retire in any group). The mutant clears a retired
  packet's start bit in every group, which differs only when two stored
  packets start in the same buffer slot. The overflow rule keeps every stored
  packet in place until it is reclaimed, so that cannot happen. The probe saw
  no set start bit of another group at any of 56,268 retired slots,
  the full-buffer case of the errors run among them.
- ``tx_frame`` ``st_null`` reset value. The framer's NULL flag differs for
  one cycle after each reset release. In that cycle the staged word is zero
  and the RRP it would carry is the receiver's last good FRP, which the same
  reset has cleared, so the PHY word is zero either way. Only a reset shorter
  than the pipeline to the framer could show it, and the minimum reset length
  rules that out.
- ``ack_tracker`` ``held != 0`` always true. The guard acts only when a
  response starts while no arrival is counted. The skid needs a cycle to pack
  a first beat, so a response starts at the earliest one cycle after its
  arrival is counted. The probe saw no response start with ``held`` at 0 in
  55,776 starts.
- ``dsp_match`` ``link_busy`` (not drawn in the last four runs, not rebuilt
  here). It changes only when grants are made. An earlier copy lowered the
  four-link workload figure from 1.435 to 1.156 flits a cycle and the
  four-link search rate from about 1.55 to 1.26, while every run passed. The
  specification gives a rate for one link only, which the copy keeps, and a
  bench bound on the four-link figure would come from the RTL rather than the
  specification. The sign-off goal for ``bench_rx_flits_per_cycle`` judges
  that figure. The workload run now fails below 1.98 flits a cycle on the
  lowest link. On the redesigned matcher both that bound and the booking
  probe catch it (below).

After the response redesign, hand-made copies of the ``st_null`` and
``held`` mutants were run on the redesigned RTL at skid depth 2. All twelve
runs of the design's own bench pass on each, and a probe on every link saw no
response start with ``held`` at 0.

Before the fold, control logic of the partition stood five above the bar with
the extra bench and at the bar (14 of 20) with the design's own bench alone.
With the cases in the main runs it stands at 19 of 20 at a release. Four of
the cases catch survivors in modules that the redesigns rewrote, and on the
present RTL each still catches its survivor.

The survivors of older runs that the bench catches, and the check that
catches each:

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

Survivors 19 and 107 of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutant check of the top, with its own draw, left six
survivors in the whole runs of runs 018 and 019 (27 of 30 and 17 of 20,
90% and 85%). Four are the ``st_null``, ``held`` and ``packed_beats``
mutants explained above. Two were new, and no check of the bench could see
them:

- 19 (all): in ``is_request`` of ``cfe_pkg``, the term of the three read
  codes stuck at 1, in the request check of link 2's decode of flit position
  0 (``u_link2.u_rx.u_frame.g_decode[0].u_req_check``).
- 107 (control): ``dsp_match`` ``group_busy[index] <= group_book[index]``
  stuck at 0, so that a group's booking is forgotten after its first cycle.

We built hand-made copies of the RTL with each mutation (``sed`` on a copy
in ``build/``) and ran the twelve runs on each with seed 1, with
``tb/run_booking.sh`` in the four-state simulator and in a Verilator build
(``--binary --timing``) of the same files. Because a drawn mutant is one bit
in one place, the booking registers were also run with one bit of one link
or group held at 0, in one copy whose faulty bit a plusarg chooses (24
variants). The older ``link_busy`` survivor was run in the same way. Where
both simulators ran a copy, they gave the same verdicts.

=========================================== ========================= ==============================
survivor and copy                           runs                      outcome
=========================================== ========================= ==============================
19, in the package (both request checks of  twelve runs, both         lines fails, 24 packets without
every link)                                 simulators                ``dsp_err``
19 as drawn (link 2, position 0 only)       twelve runs, both         all pass, with the RTL's cycle
                                            simulators                counts (below)
107, every bit of every ``group_busy``      twelve runs, both         7 fail
                                            simulators
107, one bit of one group (12 variants)     twelve runs each,         each fails 4 to 7
                                            Verilator
``link_busy``, every bit of every link      twelve runs, both         7 fail
                                            simulators
``link_busy``, one bit of one link (12      twelve runs each,         each fails 4 to 7
variants)                                   Verilator
=========================================== ========================= ==============================

The first failure of each copy, in Verilator:

- Package copy, lines run: "group 3 link 0: dsp_err 0 for
  001f545d2ea02c79, expected 1". The 24 packets are the response codes with
  their own LNG that the link takes for requests (WR_RS and ERR_RS with 1,
  SRCH_RS with 3), each twice on every link.
- ``group_busy`` at 0, workload run: "group 1 granted to link 1 at cycle
  971, inside the 4 slots that link 3's grant of cycle 969 booked".
- ``link_busy`` at 0, workload run: "link 0 granted group 1 at cycle 977,
  inside the 4 slots that its grant of cycle 975 booked".

The seven failing runs are workload, retry, errors, search, ready, resets
and lines. Read, reads1 and skid grant only one-beat packets, whose booking
the mutants do not shorten, and rrp and writes, which use link 0 alone, pass
as well. Every single-bit variant fails in workload, errors and ready. In
every failing run of the booking copies the first failure is the probe's. The workload run's bound of 1.98 flits a
cycle fails as well on both whole-register copies (1.860 and 1.809) and on
four of the 24 single-bit variants (1.932 to 1.979). On the other 20 it stays
between 1.982 and 2.000, so the probe alone sees them.

Survivor 19 as drawn changes nothing that the bench can see, and we believe
it is equivalent. The error flag of the decode is used only to choose a
packet's group. A search without the flag goes to the group of its key, and
every other packet goes to the group of its address. Every search code is a
request, so the mutant changes the flag only for packets whose group comes
from the address either way. ``dsp_err`` comes from the request check in
``dsp_out``, which this mutant leaves alone. No proof has been run. In the
copy, link 2 has modules of its own, so the probe did not watch it and
``tb/run_booking.sh`` reported link 2 as not judged.

On the unmodified RTL every run passes in both simulators, and every link
is judged in every run that uses it (up to 5,099 grants a link in a run;
rrp and writes use link 0 alone). In Verilator the twelve runs took 2.5 s,
two at a time, after a build of 75 s. ``tb/run_booking.sh`` took 11 s in the
four-state simulator. The sign-off command's bench check (``signoff run
signoff/NAME.toml --only lock,design,bench -j 2``), whose bench holds the
unknown-command case but not the probe, passes at both levels with 54 s
(top) and 52 s (partition) of simulation, and ``tb/run_depths.sh`` passes at
depths 2, 4 and 8.

Survivor 98 of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutant check of the partition, with its own control
draw, left survivor 98 in the queue walk of group 0
(``u_rx.u_queue.g_walk[0]``). It holds ``push`` at 1 as the condition of the
write ``size_hold[fill[g]] = found_size`` in ``rx_queue``, and only there.
The walk pointer, ``fill``, ``slot_hold`` and ``size_take`` keep the real
``push``.

The mutant acts only in a cycle in which the walk pushes nothing and no
grant takes a head, and it then writes the size at the walk pointer into
``head_size[fill]``. Only the entries below ``fill`` hold queued packets.
``dsp_beats`` is registered from the next heads and shows entry 0 when the
next fill count is 1 or more and entry 1 when it is 2 or more. Without a push
the next fill count is ``fill``, so the written entry is not shown.
``taken_size`` is copied from entry 0 by a grant, which needs ``fill`` of 1
or more. An entry at or above ``fill`` joins the queued ones only when a real
push writes it with ``found_size``. Without a grant that is
``size_hold[fill]``. With a grant the heads move down by one through
``size_take``, which the mutant leaves alone, and the entry that lands at
``fill - 1`` is either written by the push or left at the new fill count.
When ``fill`` is 3 the write falls outside the three-entry array and is
dropped. The mutant therefore changes only entries that no port reads, and
the survivor stands with this reason.

We checked the reading on a hand-made copy (``sed`` on a copy of the RTL in
``build/``), in which the ``size_hold`` write has a condition of its own,
``push || g == 0``, so that only the walk of group 0 changes, in every link.
The twelve runs with seed 1 ran on the RTL and on the copy in the four-state
simulator and in a Verilator build (``--binary --timing``) of the same
files. A probe bound into each partition wrote all its outputs in every
cycle from the start of the run (``dsp_pending``, ``dsp_beats``, the
dispatch beat, ``phy_tx_data``, ``rsp_credit``, ``rsp_ready``, status and
``scan_out``). A second probe in each queue wrote the fill count and the
three heads of group 0, and counted on the RTL the cycles in which the
mutant would write a new value. Cycles in the table are summed over the four
links.

===================================================== ========== ==========
result                                                four-state Verilator
===================================================== ========== ==========
runs that pass, RTL and copy                          12 and 12  12 and 12
runs with equal cycle counts and outputs              12         12
cycles in which a queued head differs from the RTL    0          0
cycles in which another head differs from the RTL     72,530     62,097
RTL cycles with a new value for the mutant to write   46,090     53,250
RTL cycles with ``fill`` at 3, no push and no grant   54,465     56,355
===================================================== ========== ==========

The mutant is active in eight of the twelve runs in Verilator and seven in
the four-state simulator. The read, reads1, skid and rrp runs give it no new
value to write, and in the four-state simulator neither does the lines run.
The simulators differ in their random streams, as noted for the errors run
below. The four-state simulator took 0.7 to 1.6 s a run and Verilator 0.1 to
1.3 s, after a build of 140 s for each tree (``-j 2``, 1.3 GB). No proof of
equivalence has been run for this survivor.

The draw is fixed by the RTL text, so the same mutant came back as survivor
99 once the walker was bounded by the commit pointer. That change only masks
``ahead`` with ``committed``, which alters ``found`` and ``found_slot`` but
not where or when ``size_hold`` is written, so the reasoning above still
holds. The twelve runs with seeds 1 and 2 pass on the copy of the present
RTL.

Survivor 107 of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same draw left survivor 107 in the start bitmaps of ``rx_queue``. It
holds ``retire_group == g[1:0]`` at 1 in the clear of ``starts``, so a
retire clears the bit of the retired slot in all four groups instead of its
own. It is not the survivor 107 of the top described above, which comes
from another draw.

The extra clears change nothing, because in legal operation no other group
has a bit set at a slot that is being retired. A bit is set only by a
commit at that slot, and it stays set until the packet's last beat is
retired. Reclaim stops at the first slot that any group has set
(``active``), so the slot cannot be written again before the retire. The
host holds 256 tokens against a buffer of 256 flits, so a later lap cannot
reach a slot that reclaim has not passed, and after a restart the link
comes up only with an empty buffer. A commit to the retired slot in the
same cycle is excluded for the same reason, and the set would take
priority over the clear anyway. A host that overruns its tokens could break
the rule, but that input is outside the protocol.

We checked this on a copy of the RTL with the mutation and with a probe
bound into every ``rx_queue``, which looked at each retire for a bit of
another group at the retired slot and for a commit to it. The probe and the
copy were kept out of the bench.

=========================================================== ============
result (twelve runs, seeds 1 and 2)                         count
=========================================================== ============
runs that pass on the RTL with the probe                    24
runs that pass on the copy                                  24
retires, summed over the four links                         180,347
retires with another group's bit set at the slot            0
retires with a commit to the same slot in the same cycle    0
=========================================================== ============

The survivor stands with this reason. No proof of equivalence has been run,
because the rule depends on the host keeping to its tokens, which a proof
of ``rx_queue`` alone does not see.

IRTRY pair in one word
~~~~~~~~~~~~~~~~~~~~~~

A one-line fault in ``rx_check`` passed every run of the bench before the
clear_pair_ack case: in error abort the second flit of a word acknowledged
when its RRP differed from that of the good IRTRY before it in the word
(``seen0_rrp != rrp[1]``) instead of when it was the same. At the ports a
ClearErrorAbort pair in one word then frees no rows. By reading the bench,
the earlier cases miss it for these reasons. The hosts' ClearErrorAbort runs
are four flits long outside clear_pairs, and the flits after the pair that
ends error abort acknowledge outside it. In the IRTRY acknowledgement case
the StartRetry flits that follow carry the same RRP and acknowledge outside
error abort, so the replay after them is as short with the fault (one packet
on each link with seed 1). In clear_pairs the hosts do not
hold their RRP, so the replayed packets acknowledge the same rows a few
cycles later and nothing waits on the rows.

The clear_pair_ack case (Transmit cases, above) fills each link's retry
buffer with the RRP held, so that only the pair can free rows, and requires
a response within 200 cycles. A copy of the RTL with the fault (``sed`` on
a copy outside the repository) and the RTL itself gave:

============================ ======================================= ===== ====
run                          simulator                               RTL   copy
============================ ======================================= ===== ====
twelve runs without the case Verilator 5.046, seed 1                 pass  pass
rrp run                      Verilator 5.046 (``--binary --timing``) pass  fail
                             seeds 1 to 4
rrp run                      four-state, RESP_SKID_DEPTH 8, seed 1   pass  fail
============================ ======================================= ===== ====

On the RTL 83 or 84 responses leave in the 200 cycles on each link (seed
1). On the copy none leaves on any link, and every run fails with "no
response in 200 cycles after a ClearErrorAbort pair in one word". The rrp
run takes 7,302 cycles with seed 1 in Verilator. With the case, ``signoff
run signoff/NAME.toml --only lock,design,bench,coverage,mutants`` passes at
both levels (``-j 6`` and ``-j 5`` side by side): the partition catches 30 of
30 and 18 of 20 mutants, the top 27 of 30 and 17 of 20, with the same
survivors as before, and coverage is 100% of lines and 99.4% of branches in
the partition, 99.7% and 99.3% at the top. The command's draw holds no
mutant of this line.

A second round with the pair straddling two words was tried and left out,
because it fails on the RTL as well. The replayed read then follows the
pair's second flit in the same word, and the link takes a word's
acknowledgement from its later flit, whose RRP is the held one. A host that
keeps its RRP from going back would not send that word, so the round would
judge the bench's held RRP and not the RTL.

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
  ``clk_cfg`` domain has taken its reset). The resets run now judges this
  case: both resets fall together and either one is released 40 cycles
  before the other, and the readies are judged through the joint reset too.
  Built with the register-block files from before the fix, the run fails in
  both orders ("register port ready 111 with rst_core_n 1 rst_cfg_n 0" two
  cycles running, and the same with the core held) and shows ``arready``
  high through the joint reset. It passes on the present RTL.
- The errors run failed in the four-state simulator with seed 1 ("link 3:
  more than 255 rows outstanding" at cycle 13,927, in the case of an IRTRY
  acknowledging held rows in error abort) and in Verilator with seeds 2 and
  3. The fault was in the bench. With up to 251 rows held, the IRTRY
  acknowledgement let the link send new rows, and after a few of them the
  link reused the number of the oldest held row, which was also the held
  RRP. The host still counted its rows from that RRP and still sent it in
  TRETs and later IRTRY flits, where it acknowledged new rows (with seed 2
  half of a response, whose second flit the StartRetry then replayed alone).
  No unknown value took part, and the simulators differ only in their random
  streams. Fixed in commit "Bench: the IRTRY acknowledgement case keeps its
  held pointers within range". The host now counts from the furthest RRP of
  its IRTRY flits, the StartRetry names the row 16 behind the newest held
  one, and a replayed packet that the IRTRY acknowledged fails the run. The
  errors run passes with seeds 1 to 6 in the four-state simulator and 1 to 3
  in Verilator.
- The workload run with seed 2 read 1.975 flits a cycle on link 1 in the
  four-state simulator, below its bound of 1.98. The fault was in the bench.
  The run started its load with every kept profile empty, so the first
  search naming each profile missed (18 misses in the first 250 cycles of
  the load), and the missed searches held their groups while the hosts went
  on at line rate. With every group loaded to about 0.8 beats a cycle, the
  backlog took several hundred cycles to drain and outlasted the 500-cycle
  warm-up. Link 1's oldest packet, one of 18 queued for group 3, then waited
  up to 168 cycles for its grant. The buffer is reclaimed in arrival order,
  so a mean of 154 tokens sat in dispatched packets behind it, and the host
  ran out of tokens. All 126 missing flits fell in the first 160 cycles of
  the window, and the host was held for nothing but tokens. Fixed in commit
  "Bench: the workload run loads each link's kept profiles before its load".
  The run now reads 2.000 on every link with seeds 1 to 10 at skid depths 2,
  4 and 8, with no idle cycle in any window.
- The sign-off command's gate-level runs of the base top's final netlist
  (run 024) failed in all twelve runs from seed 1's random start: "link 3
  sends ... in start-up" at 6 ns, before the core reset had reached the
  link. The fault was in the bench. Its start-up check turns strict once a
  link is quiet after 12 cycles of core reset or sends a good Init flit. At
  6 ns only a good Init can have made it strict, so link 3 sent one from its
  random state before the reset arrived, and then other flits. A good Init now makes the check strict
  only once the reset has acted (12 cycles of core reset). The same runs on
  the synthesized netlist, and on the grade top's final netlist, had
  passed. With the mended bench, the whole runs of run 026 pass the
  gate-level check 24 of 24 on both tops.
- The IRTRY acknowledgement case of the errors run cannot tell an
  acknowledgement made in error abort from one made a word later. The
  host's ClearErrorAbort run takes two words, and its second word arrives
  after the link has left error abort, so a copy of the receive check in
  which an IRTRY pair never acknowledges in error abort passes the errors
  run. The clear_pair_ack case of the rrp run tells them apart for a pair in
  one word (above, "IRTRY pair in one word"). A pair that straddles two
  words is still not told apart, and no case sends two good IRTRY flits with
  different RRPs in error abort, which must not acknowledge.
- The workload inbound rate is 1.435 flits a cycle against the goal of 1.98.
  The read run gave 0.917 outbound flits a cycle against 1.0 before the
  response redesign, and gives 1.145 after it in the four-state simulator
  at skid depths 2, 4 and 8 (1.165 in Verilator at depth 2).

Not covered
~~~~~~~~~~~

- The booking probe is not in the bench that the sign-off command runs, so
  a survivor in the matcher's booking stays a survivor of the command's own
  mutant check even where the probe catches it.
- The figures are printed, not judged by the bench.

Gate-level checks of the final netlists
---------------------------------------

Two short simulations of the routed netlists stand beside the sign-off
command's gate-level runs (``make scan-shift reset-sim``). Both run in the
four-state simulator with the platform's cell models and the project's
memory models, the top flat with the partition's netlist under each of its
four instances.

- Scan shift: every chain is traced in the netlist from its ``scan_in`` to
  its ``scan_out`` (flops, lockup latches and the inversion of each QN-only
  scan flop), and a pattern is shifted through all chains at once at 100 MHz
  with ``scan_en`` and ``test_mode`` high. Each chain must give the pattern
  back after exactly its traced length. Every scan flop must lie on a
  chain. The register port's two opening flops have no scan twin and are
  not scan flops: the top's floorplan leaves plain only the registers that
  ``SCAN_PLAIN`` names and stops on any other, and with one of the two
  names left out it stopped ("1 registers are left without scan", run
  024). Each level must have four own chains (those that run through no
  partition), and the shortest of them must be within 10% of the longest.
- Reset: every flop, latch and memory row starts at X, both resets are held
  for the specification's 16 ``clk_core`` cycles, and the valid, ready,
  credit, grant, count, status and error outputs and the PHY words are
  sampled from 48 to 63 cycles after release. None may be X or Z. Beat and
  response fields that only count with their valid, ``tu_out_data`` and
  ``scan_out`` are left out.

Run 017 gives PASS for both at both levels (4 and 20 chains). Each check
fails on broken copies of the partition's netlist (``make test-scan-shift
test-reset-sim``): an open SI pin, a chain flop with a stuck clock, 300
flops moved from one chain to another (found by tracing the chains, so that
the case holds for any netlist), a control flop whose D is X, and a cut
core reset. ``make signoff`` runs these cases with those of the other own
checks (``make own-check-cases``), which passed on the layouts of runs 022
and 023. Run 024 gives PASS for both at both levels and revisions. Neither simulation has delays, so hold is left to static
timing, and capture cycles are not run.
