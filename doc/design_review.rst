Design review
=============

This table tracks every fault found by reviewing the architecture and the
specification, with the fix that went into the design and the test or run
that must show the fix works. A finding is closed only when its covering run
has passed.

Findings R1 to R13 come from the review of the architecture plan. S1 to S5
come from the later review of the specification. Findings D1 to D11 come
from the review of the dispatch and response redesign. Bench runs are named by
their plusarg (``+test=NAME``). Each covering run is marked with its result: bench
runs from ``signoff run --only bench`` on commit df4ef9a, flow runs by their
record in ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - R1
     - Both receivers are in error abort at once. Each drops the other's
       StartRetry, ClearErrorAbort is only sent in answer to one, and the
       link hangs.
     - high
     - A receiver in error abort still obeys IRTRY flits with a good CRC.
       StartRetry and ClearErrorAbort act on a run of two, and StartRetry
       is repeated after ``cfg_retry_timeout``.
     - Murphi ``link_messages_two_errors`` (passed). ``+test=errors`` with
       one corrupted tail each way in the same cycle and a corrupted
       StartRetry (passed).
   * - R2
     - Tokens are lost or counted twice across a retry. Replays with fresh
       RTC lose the tokens of the dropped packets and the link starves.
       Tokens returned for rewound packets let the host overrun the receive
       buffer.
     - high
     - A retry row holds the packet as first sent, and a replay refreshes
       only RRP and the CRC. Tokens travel only in sequenced packets,
       replays are not charged and dropped packets return nothing.
     - Murphi token-conservation invariant in both models (passed).
       ``+test=errors`` with many errors each way, ending idle with every
       token back (passed).
   * - R3
     - A port accepts work while the logic behind it is in reset, for
       example a profile write during a core reset, or PHY flits while the
       host keeps its SEQ and tokens.
     - high
     - The register port holds its readies low while the core domain is in
       reset. A core reset takes the link down and both ends rerun start-up.
       Minimum reset lengths cover the synchronizers, the reset pipeline and
       two ``clk_cfg`` cycles.
     - ``+test=resets``: each domain alone in mid-traffic at minimum length,
       with a register access and a host packet in the first cycle after
       release (passed).
   * - R4
     - The divider flop starts at X, so ``clk_cfg`` and every ``s_axi_*``
       output stay unknown. A ``clk_cfg`` strobe seen in ``clk_core`` lasts
       two cycles and acts twice.
     - high
     - The divider is cleared only while both resets are asserted. Every
       partition port is on ``clk_core``, register outputs are retimed at
       the top and strobes become one-cycle pulses.
     - ``+test=resets`` in four states on RTL and netlist, and a strobe
       check at both divider phases (passed).
   * - R5
     - With 256 rows and an 8-bit pointer a full buffer looks empty, so a
       full acknowledgement is lost or a stale one frees every row.
     - medium
     - At most 255 rows are outstanding, and a response that would exceed
       this waits.
     - Murphi ``tx_pipeline`` at a 2-bit pointer (passed). ``+test=rrp``
       holding RRP through 300 one-flit responses, then a full
       acknowledgement and a StartRetry (passed).
   * - R6
     - The profile lookup sat in the grant loop, so a link dispatched one
       search every five cycles.
     - high
     - A search's group is a hash of its key, computed in the link. The
       profile is read after the grant and each input stage keeps its last
       profile.
     - ``+test=searches``: back-to-back 2-, 3- and 9-flit searches with one
       and with random profiles, one link and four (passed).
   * - R7
     - Flit-pair reads of the receive buffer take five reads for a 9-flit
       write, so odd-length packets reach only 1.8 flits a cycle.
     - high
     - The four regfiles are 64-bit lanes with their own row addresses, so
       one read returns any four consecutive quarters.
     - ``+test=writes``: ``rx_flits_per_cycle`` with 3-, 5- and 9-flit
       writes on one link (passed, 2.0 flits a cycle for each length).
   * - R8
     - A link of one-flit reads drains one read a cycle while two arrive.
     - high
     - None in structure. The crossbar takes one request per link per
       cycle, which the requirements fix. Each link offers a count per
       queue so one queue can be granted every cycle, and the specification
       states the rate by packet length.
     - ``+test=reads1``: figures for one and four links of one-flit reads,
       recorded as measured (passed; the four-link workload reaches only 1.44, listed open).
   * - R9
     - When an engine group lowers its ready, about eight committed beats
       have nowhere to go and are lost.
     - medium
     - ``dsp_*`` has a ready that stalls the link's stream, with a 4-entry
       output skid in each link.
     - ``+test=ready``: full load with random and bursty group ready, a
       scoreboard on every beat, beat rate recorded (passed).
   * - R10
     - A skid depth of two cannot stage a 9-flit response that must leave
       in five consecutive cycles.
     - medium
     - A 256-bit staging register in the framer, and a start rule that
       waits until the rest of the packet will arrive in time.
     - ``+test=skid`` at depths 2, 4 and 8 with back-to-back 9-flit
       responses and host tokens withheld in bursts, checking
       ``tx_flits_per_cycle`` and gapless packets (passed at depths 2, 4 and 8; it found a grant-order overflow and a depth-2 start hazard, both fixed).
   * - R11
     - The unregistered path from group 0's response port to link 3 is
       about 465 um of wire and misses its 50% budget.
     - medium
     - Every top-level input and output has a flop beside its pin, so a
       wire across the top gets a whole cycle.
     - Placement timing of ``cfe_top`` on the group-0 to link-3 response
       path at 943 ps (placement of the top at 980 ps met with +26 ps, run 006 and later; the path at 943 ps is not reported separately yet).
   * - R12
     - A profile replica inside the dispatch strip cuts its horizontal
       routing to about 1,170 tracks against about 1,860 nets.
     - medium
     - The replicas stand in the side margins beside links 0 and 3.
     - Top global-route overflow at the profile replicas (no overflow anywhere, run 006).
   * - R13
     - The SRAM views give 50 ps of hold at every corner, more than a scan
       flop beside the pin gives at FF.
     - low
     - About 900 hold cells per partition are budgeted, with room left
       beside the macro pins.
     - FF hold report on macro inputs after the clock tree (not yet run: no clock tree yet).
   * - S1
     - A search after a profile rewrite carries the old parameters, because
       a link's input stage kept its copy of that profile.
     - high
     - A profile write updates both replicas and invalidates every kept
       copy of that profile and any lookup of it in flight before its write
       response is given.
     - ``+test=searches`` with profile rewrites between searches of the
       same profile on every link (passed).
   * - S2
     - A corrupted LNG on a packet arriving at a full receive buffer writes
       over accepted packets that have not been dispatched.
     - high
     - A write that would pass the oldest unreclaimed flit makes the packet
       bad, so it is dropped and retried like a CRC error.
     - ``+test=errors`` with every group stalled and the buffer left with
       room for exactly the request as sent: a read with LNG 9 and a bad
       CRC, then a write sent whole as 7 flits with a good CRC. Both are
       bad, the replays fill the buffer exactly, and every stored read
       reaches its group unchanged (passed in ``signoff run
       signoff/cfe_top.toml --only design,bench --out build/bench_sig/top``
       and the same run of ``signoff/cfe_link.toml``; builds without the
       room check or without the overflow verdict fail it).
   * - S3
     - When both resets are applied the divider stops ``clk_cfg``, so a
       reset synchronized in ``clk_cfg`` may never see a clock edge and the
       register block is never reset.
     - high
     - After release the ``clk_cfg`` domain is held in reset for 8
       ``clk_cfg`` cycles, counted in ``clk_core``.
     - ``+test=resets`` with both resets together at minimum length, in
       four states (passed).
   * - S4
     - Link ready is only a snapshot, not a reservation, so several groups
       can aim at one link. One slow host then blocks every group, and
       read throughput falls short.
     - medium
     - Each link returns response credits. Groups request per link, and the
       top grants one whole response per credit.
     - ``+test=read`` for ``tx_flits_per_cycle``, and ``+test=ready`` with
       one host withholding tokens. ``read`` passes with ``tx_flits_per_cycle`` 0.92 against 1.0 (listed open); hosts withhold tokens in bursts in ``+test=skid`` (passed), but no run yet withholds them on one host alone while the others run.
   * - S5
     - Two overlapping requests from one link can hash to different groups
       and complete out of order.
     - high
     - Groups are chosen by 128-byte line, and a request that crosses a
       line goes out with ``dsp_err`` and is answered with ERR_RS.
     - ``+test=lines`` with overlapping and line-crossing accesses
       (passed).
   * - D1
     - The matcher cannot see its grant of cycle m until m+3, because the
       top registers its inputs and outputs. Two decisions are therefore
       blind, but ``dsp_beats`` shows only two packets a queue, and the rule
       against three grants in a row was dropped. On one link with
       one-flit reads to one line, holding back the third grant gives 0.67
       requests a cycle against 1.0 in the table. Granting it blind books a
       third-place WR128 or header-read packet as one slot, so the group's
       booking overlaps the next link and stalls it. ``dsp_pending`` is
       also said to count only the packets that ``dsp_beats`` shows, which
       caps it at 2.
     - medium
     - The partition's outputs reach the matcher without a top flop, and
       the link applies a grant at the edge that samples it, so only the
       choice made while a grant is driven is blind. It takes the queue's
       second packet, whose size and header-read bit ``dsp_beats`` shows.
       The specification writes out the loop and defines a count of 3 as
       two packets shown and at least one more queued.
     - ``+test=writes`` with WR32 and WR128 to one line on one link, judged
       at 1.98 flits a cycle (2.000, passed). ``+test=reads1`` with
       one-flit reads to one line reaches 0.80 requests a cycle (passed),
       held by the host's tags while it waits for responses, which
       return at most one every two cycles as the specification states.
   * - D2
     - The link lowers a count at the edge that samples ``dsp_grant``. In
       that cycle a partition input drives the count update, the
       empty-queue check, the shift of the second packet's fields, the
       grant-queue push and the buffer read. ``rsp_credit`` at c+5 puts the
       first-beat strobe through the token, row and six-credit check in the
       same way. Both exceed two gates unless every next state is computed
       ahead and the input only selects.
     - medium
     - Dispatch: every queue's next state is computed for both values of its
       grant bit, and ``dsp_grant[g]``, after one AND with the queue's
       non-empty flag, only selects. A queue keeps a third found packet,
       so its walk through the buffer never waits on a grant. The
       grant-queue write and the buffer read start a cycle later from a
       registered copy.
     - Synthesis of ``cfe_link`` with the paths from ``dsp_grant`` to their
       first flops. Not met in full: the walk pointers no longer depend on
       the grant, but synthesis folds the select into the rest, and
       ``dsp_grant`` reaches the queue heads, fill and shown counts through
       up to four gates (215 ps at SS from an ideal input). ``dsp_ready``
       in the unchanged stream reaches its flops through up to five.
   * - D3
     - Link 0 has work queued only for group 2, and link 1's WR128s have
       booked group 2 for four cycles. Link 0 then idles with work queued,
       and a group idles through every header-read slot. The rule that the
       matcher never leaves a link or group idle while work is queued cannot
       hold, and a testbench check written from it fails.
     - low
     - The rule is restated for eligible links and groups (free for the next
       cycle, caught up, within the packet limit): when both of a pair with
       a queued packet are eligible, at least one of them is granted.
     - An assertion in ``dsp_match`` checks the rule in every run (passed
       in all twelve bench runs of both levels' sign-off on the
       simulator).
   * - D4
     - With the five-packet limit removed, only the per-link count of fewer
       than 14 beats bounds the granted packets that have not started. A
       stalled group with one-beat packets can leave 14 of them at one link,
       and no depth is stated for the link's grant queue.
     - low
     - The limit now counts packets: fewer than 14 open per link and per
       group when compared, at most 15 with the lag, and the link's grant
       queue has 16 entries like the top's grant-order queues.
     - ``+test=ready``, whose last part holds groups 1 and 3 not ready for
       300 cycles each under a mix with one-flit reads on every link, with
       the scoreboard on every packet (passed).
   * - D5
     - A host restart or ``cfg_enable`` going low clears host tokens and
       retry rows while the top still holds credits and groups hold granted
       responses. Their row counts arrive, but they cannot start, the store
       fills and ``rsp_ready`` falls. Each group pauses inside a response,
       and in grant order its responses to the other three links stop too,
       for good while ``cfg_enable`` stays low. If the link forgets its
       outstanding credits instead, the top can hold twelve.
     - high
     - While the link is down it keeps taking beats, and the framer discards
       every response in the store or arriving, one word a cycle, beside
       the Init flits, so ``rsp_ready`` stays up and no group pauses. The
       link's count of outstanding credits and of responses held survives
       the restart, and no credit goes out until the link is up and holds
       host tokens, so the top's count and the link's agree (specification,
       Responses). A response arriving after the link is up is sent, and
       the host drops it by its tag.
     - ``+test=read``, after the rate window: the host of link 1 restarts
       with Init while beats stream to it and holds InitAck back for 1,000
       cycles. The other links keep 1.158 to 1.169 flits a cycle, no group
       beat waits 500 cycles, and after link 1 is up its host drops the 485
       responses to requests from before the restart and the run drains
       with every token back (passed). With the discard removed from a copy
       of ``tx_frame`` a group beat waits 500 cycles and the run fails. The
       ``cfg_enable`` case is not run: a response in progress when
       ``cfg_enable`` falls finishes with RRP 0, because the receiver clears
       its last good FRP at once, and the host rejects it. That is older
       than this change and open.
   * - D6
     - A credited response keeps its tokens and rows until it starts, so
       the TRET rule's "lacks host tokens or free rows" never applies. The
       two new ``+test=errors`` cases rely on it. With credits, a response
       never waits at the link for host tokens, and the retry rows are
       never all held while a response waits. The Murphi models leave
       credits out.
     - medium
     - Right. The specification now says that TRET goes when no response
       can start, because none waits or the oldest lacks its beats, and
       that a credited response never lacks tokens or rows. The Murphi
       pipeline model has no credits, so its wider rule stays there. The
       bench cases are rewritten in terms of credits.
     - ``+test=errors``, "TRET while starved": the host returns no tokens
       under RD64 and RD128 traffic, and must hold all 256 of its own tokens
       after the requests stop (passed). "IRTRY acknowledges": the host
       holds the RRP of its sequenced packets while our rows fill, then
       sends a StartRetry run, or a ClearErrorAbort run into our error
       abort, carrying the true RRP, and a StartRetry naming the oldest held
       row replays nothing (passed; with the IRTRY acknowledgement removed
       from a copy of ``rx_check`` the run fails). Neither case runs the
       rows down to the point where credits stop.
   * - D7
     - In error abort every flit is taken as a one-flit packet, and one good
       IRTRY now frees rows through its RRP. A dropped WR128 whose payload
       holds a valid IRTRY image with an RRP ahead of the host frees rows
       that the host never received. The replay then starts past them and
       those responses are lost. An RRP outside the outstanding rows is
       never said to be ignored.
     - medium
     - Right. In error abort the RRP acts only when two consecutive good
       IRTRY flits (NULL flits between them allowed) carry the same RRP, as
       for the flags, and an RRP outside the outstanding rows is ignored, as
       ``ack_tracker`` already did (specification, Errors and retry).
     - ``+test=errors``, "IRTRY in payload": with our rows held, a corrupted
       read is followed by a WR128 whose payload holds one sealed IRTRY with
       an RRP acknowledging every held row, and a StartRetry naming the
       oldest held row must replay from it (passed). A copy of ``rx_check``
       in which one IRTRY acts in error abort fails this run ("replayed
       packet at row 177 differs"). A stale IRTRY RRP behind the ack
       pointer is not tested on its own.
   * - D8
     - ``rst_core_n`` is asserted while a group is in beat 3 of an 8-beat
       response. The top forgets the grant, and after release the group
       sends beats 4 to 7 with no grant and no first beat. A request cut
       off by reset likewise leaves a group with a first beat and no last.
       The interface does not say what a group does across the core reset.
     - medium
     - The groups take ``rst_core_n`` with the block and drop every
       request and response that they hold (interface, specification
       Responses). The bench groups already clear their state in the core
       reset.
     - ``+test=resets`` applies the core reset in mid-traffic (passed), but
       not timed to fall inside a response on every group, so this case is
       not yet covered as stated.
   * - D9
     - One pair is granted at most once in three cycles. A link streaming
       WR32 to one line (one group) needs 0.67 WR_RS a cycle but gets 0.33.
       The group's backlog then grows until it stops taking requests, which
       holds the link to about 1.0 flit a cycle against 2.0 in the rate
       table.
     - low
     - Noted beside the rate in the specification (Responses). The present
       rules allow one grant of a pair in four cycles, so this is no loss.
       A second length on ``egG_rsp_beats`` would need a second count and
       three lengths per link, as on the dispatch side, and was not taken.
     - Not run. The limit is stated, not tested.
   * - D10
     - It is not stated whether ``egG_rsp_req[L]`` must be gated by
       ``egG_rsp_link_ready[L]``, as the architecture plan has it. Nor is it
       stated which response is the oldest for ``egG_rsp_beats`` when a
       group reorders, or how many cycles ``egG_rsp_link_ready`` lags a
       spent credit.
     - low
     - Stated in the specification and the interface. A request may be high
       while ``egG_rsp_link_ready`` is low and is then not granted. A group
       may order its responses across links but keeps its order within a
       link. The bit is registered after the cycle's grants and reaches the
       pin with ``egG_rsp_gnt``.
     - The bench groups check that ``egG_rsp_link_ready`` is never
       unknown. The case with one host withholding tokens is not yet run.
   * - D11
     - The size section still keeps ``RESP_SKID_DEPTH`` at 4, on the grounds
       that depth 2 delays 9-flit responses. The parameter table and the
       response section now say 2, and the plan wants the size derived at
       depth 2. The scan section bounds chains at 2,000 flops, but 9,760
       flops in four chains come to about 2,440 each.
     - low
     - Response half: the size section now says depth 2 is used and that
       its figures are at depth 4. The size section now gives the
       synthesized size at depth 2, unit by unit, and the scan section no
       longer has the 2,000-flop bound.
     - ``+test=skid`` at depth 2, the default (passed), and at 4 and 8.

Model results
-------------

The Murphi runs named above are made by ``model/murphi/run.sh``. Their sizes,
what they leave out and the counterexamples found on the way are in the
protocol model note.
