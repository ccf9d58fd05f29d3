Link protocol models
====================

We check the retry and acknowledge rules of the link protocol with two Murphi
models, run by the explicit-state checker Rumur. The message model has two
link ends that exchange packets over channels that corrupt flits. The
pipeline model follows our transmitter cycle by cycle, with its pointer and
SEQ registers and its ack table, against an abstract host. Both are scaled
down far enough to be checked exhaustively in under five minutes on three
threads.

``model/murphi/run.sh`` installs Rumur if it is missing, builds every model,
compiles the verifier with ``cc -O2 -mcx16`` and runs it with a five-minute
limit. It exits non-zero when a model fails, does not build or runs out of
time. Its output goes to ``build/murphi``.

Properties
----------

Both models check the same properties.

=================== ===========================================================
property            check
=================== ===========================================================
ownership           a row is written only while free, freed only by an
                    acknowledgement of a packet the peer has taken, and
                    replayed only while held
data and order      every packet the receiver takes is the oldest one it has
                    not taken (named by its row and a lap bit), so each is
                    delivered exactly once and in order
expected SEQ        the receiver's expected SEQ is that of the oldest packet
                    it has not taken
tokens              per direction: tokens held + flits in flight + buffer
                    occupancy + tokens owed + tokens in flight back = grant
full versus empty   at most rows-1 rows are held, and the held rows agree
                    with the pointers (and with the free-row register)
no deadlock         message model: from every state the link can drain to
                    idle with every token back (Rumur liveness). Pipeline
                    model: Rumur's deadlock check
unexpected messages an acknowledgement outside the held rows, a replay inside
                    a packet and a flit the receiver has no rule for are errors
=================== ===========================================================

Flits in flight are counted from the retry rows: they are the data packets
between the peer's last good FRP and our write pointer, and tokens in flight
back are the RTC fields of the peer's packets that we have not taken. The
invariant therefore holds through drops and replays without ghost counters.

Message model
-------------

``link_messages.m`` has two ends that follow the same rules, our link (end 0)
and the host (end 1). Each has a transmitter with retry rows, an ack pointer,
SEQ and host tokens, and a receiver with its expected SEQ, last good FRP,
error abort, buffer occupancy and owed tokens. Each direction is a FIFO
channel. A flit can be received bad, up to a fixed number of times in the
run. The ends send data packets, TRET, PRET and IRTRY runs. An IRTRY message
stands for a run of two flits, and a corrupted run is received as one bad
flit, so it has no effect. A StartRetry run may be repeated at any time while
its receiver stays in error abort, which covers every value of
``cfg_retry_timeout``. TRET may go whenever tokens are owed, and PRET
whenever RRP has changed since it was last sent.

The model is run at two sizes.

=================================== ===================== ================================
item                                ``link_messages``     ``link_messages_two_errors``
=================================== ===================== ================================
retry rows (one flit each)          3                     3
SEQ values                          2                     2
grant each way, in flits            2                     1
RTC per packet                      1                     1
response length, flits              1 and 2               1
request length, flits               1                     1
flits in flight per channel         1                     1
corrupted flits in the run          1                     2
=================================== ===================== ================================

SEQ has fewer values than packets can be outstanding, as on the link (8 SEQ
values, up to 255 rows). With more SEQ values than rows the duplicate
acceptance described below cannot happen, and the model would miss it.

Pipeline model
--------------

``tx_pipeline.m`` fires one rule per ``clk_core`` cycle. Each cycle the
framer either sends the next word of the packet or IRTRY run in progress, or,
between packets, starts one of: a response, a TRET, a replayed packet, a
StartRetry run or a ClearErrorAbort run. A new packet takes its pointer and
SEQ in the cycle it starts. In the same cycle the ack table may take an
acknowledgement, and retry control may take a StartRetry pair, a bad inbound
flit or a ClearErrorAbort pair. The word goes into the port register, and the
host takes it in the next cycle.

The stalls are those of the specification. A response waits for host tokens
and free rows (at most rows-1 held), a TRET goes when no waiting response can
start, and new packets wait for any retry work. A StartRetry pair that arrives during
a packet or run takes effect when it ends. The start check uses the registered
free-row count, and an acknowledgement and a start in one cycle update it
together.

The host checks framing (no gaps inside a packet), CRC, SEQ and FRP, counts
IRTRY runs by PHY word and sends StartRetry runs while in error abort.
Acknowledgements reach us in FIFO order behind any StartRetry in flight, and
only at packet ends the host has taken.

=============================== ======
item                            value
=============================== ======
retry rows (one PHY word each)  4 (2-bit pointer)
SEQ values                      4 (2 bits)
response length, rows           1 and 2 (1 and 3 flits)
host grant to us, flits         3
our grant to the host, flits    2
RTC per packet                  1
corrupted flits in the run      1
=============================== ======

What the models leave out
-------------------------

- Start-up (Init and InitAck), link restart and reset. Both models start
  with the link up.
- NULL flits, CRC arithmetic, LNG decoding, and two packets in one receive
  word.
- Packets longer than two rows, and the response credits, dispatch and
  receive queues (the receiver frees its whole buffer at once).
- Time. Retry time-outs, PRET and TRET triggers are free choices, so the
  13-cycle replay latency is not checked.
- The message model has one flit in flight per channel, only one-flit
  requests, and at its main size one corruption. Two corruptions are checked
  only with one-flit packets and a grant of one.
- The pipeline model collapses the stages between the framer and the port
  into one register, has an abstract host transmitter, one corruption, and
  no liveness check (a livelock with environment steps still enabled would
  not be reported).
- IRTRY runs are two flits rather than four, which is the harder case: one
  corruption spoils a run.

Results
-------

Runs of ``model/murphi/run.sh`` with Rumur 2025.02.02 on three threads.

=============================== ========== ======== ==========
model                           states     time (s) result
=============================== ========== ======== ==========
``link_messages``               10,090,728 191      passed
``link_messages_two_errors``     1,710,396  27      passed
``tx_pipeline``                  6,088,608 230      passed
=============================== ========== ======== ==========

We seeded one wrong rule into a copy of each model in ``build/murphi`` to
show the checks fire.

- ``link_messages`` with RRP taken from a packet before its CRC check fails
  at once with "acknowledgement outside the outstanding rows" (a trace of 2
  steps).
- ``tx_pipeline`` with replays given fresh RTC fails at once on the invariant
  "request token conservation" (a trace of 11 steps).

Counterexamples
---------------

Two runs of the rules as first written in the specification failed. A third,
``link_messages`` with the old replay rule of the second case, reached no
verdict in five minutes (it was still in the liveness phase at about 11
million states), so the message model has not shown that hang. Both
rules are changed in the models (see the decisions below), and each failure,
with both seeded ones, becomes a bench case.

Duplicate acceptance after a repeated StartRetry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``link_messages`` with SEQ checked alone fails after 18 steps with "packet
lost, repeated or out of order". A time-out repeat of StartRetry reaches the
host after it has already replayed, so it replays the same packets again.
Our receiver has left error abort, and when the number of packets it took in
between is a multiple of the SEQ range, the old packets pass the SEQ check.
Model sequence (host to us):

#. The host sends request A, which arrives bad. We enter error abort.
#. The host sends request B, which we drop.
#. We send a StartRetry run naming A's row, and our time-out sends a second
   one before any answer.
#. The host answers the first with ClearErrorAbort and replays A and B. We
   leave error abort and take both.
#. The host answers the second run with ClearErrorAbort (ignored) and replays
   A again, which carries the SEQ we now expect and is taken twice.

Bench case (``+test=errors``): set RETRY_TIMEOUT to 16. The host sends eight
one-flit reads back to back, the first with a corrupted CRC. The host model
waits 20 cycles before answering each StartRetry run, so our time-out sends a
second run with the same FRP. It answers the first with ClearErrorAbort and a
replay of the eight reads, and the second, after that replay, the same way.
Pass: each read is dispatched exactly once, and the second replay counts as a
receive error and is followed by a retry.

Hang after a stale StartRetry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tx_pipeline`` with "a pointer outside the outstanding rows replays nothing"
deadlocks after 19 steps. A stale StartRetry abandons a replay, and by the
time its ClearErrorAbort run ends the acknowledgements have passed its
pointer, so nothing is replayed. A response that the host dropped in error
abort is never resent. Model sequence (cycles, we transmit):

#. The host sends two requests. We send TRET T0 (row 0) and TRET T1 (row 1).
   T0 reaches the host bad, so it enters error abort and drops T1.
#. A one-flit response R2 waits. The host sends StartRetry naming row 0.
#. R2 starts (row 2) in the cycle the StartRetry arrives. The host drops it.
#. We send a ClearErrorAbort run, and a three-flit response starts to wait.
   The host's time-out sends a second StartRetry naming row 0.
#. We replay T0, which the host takes after leaving error abort. We replay
   T1, and the second StartRetry arrives in that cycle.
#. We start a ClearErrorAbort run, which abandons the replay before R2. RRP
   1 and RRP 2 arrive during the run.
#. At the end of the run row 0 is behind the ack pointer, so nothing is
   replayed. The host waits for R2, the waiting response needs the host
   tokens that R2 holds, TRET is held back by the waiting response, and the
   host has no tokens to send requests.

Bench case (``+test=errors``): the host model grants only enough tokens that
a 9-flit response cannot start while R2 is unacknowledged, corrupts T0,
repeats its StartRetry run 16 cycles after the first, and returns RRP for T0
and T1 as soon as it takes them. Pass: R2 is resent and the link ends idle
with every token back.

Acknowledgement before the CRC check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host sends a one-flit request carrying an RRP beyond our held rows, and
it arrives with a bad CRC. Bench case (``+test=errors``): with no response
outstanding, send a read whose tail has a flipped RRP bit and a bad CRC.
Pass: ``sts_rx_errors`` counts one, no retry row is freed, and the retry
completes.

Replay with fresh RTC
~~~~~~~~~~~~~~~~~~~~~

We send a three-flit response with RTC 0. The host sends two requests, which
are dispatched, so we owe two tokens. The response reaches the host bad, it
sends StartRetry, we send ClearErrorAbort and replay the response. Bench case
(``+test=errors``): owe tokens while a response is corrupted. Pass: the
replayed tail carries the RTC first sent, and the host ends idle with exactly
256 tokens.

Decisions
---------

The specification leaves these points open or, in the first two, gets them
wrong. The models use the rules below, and all of them pass with them.

#. A sequenced packet is also bad when its FRP is not the last good FRP plus
   its row count, ceil(LNG/2), modulo 256. With at most 255 rows outstanding
   an old packet can never pass, and a duplicated replay is rejected.
#. A replay starts at the StartRetry's pointer or at the ack pointer,
   whichever is later. Acknowledgements that arrive between the StartRetry
   and the end of the ClearErrorAbort run can pass the pointer, and the rows
   after the ack pointer must still be replayed.
#. An acknowledgement that arrives during a replay moves the replay pointer
   past the rows it frees.
#. RRP of a good PRET acts outside error abort. RRP of a good IRTRY acts
   outside error abort, and in error abort when two consecutive good IRTRY
   flits carry the same RRP, so rows free while the host retries but a
   payload flit that passes as an IRTRY cannot free them. Init flits are not
   acknowledgements, and an RRP outside the outstanding rows is ignored. The
   message model sends IRTRY as runs of two, so it covers the paired rule.
   Bench cases (``+test=errors``): the host withholds RRP until the link's
   credits stop for want of rows, then corrupts a request so that our
   receiver is in error abort when its ClearErrorAbort run arrives with an
   RRP that acknowledges every row. Pass: a credit comes back and a
   response starts before the first good sequenced host packet after the
   run. The same acknowledgement in a StartRetry run outside error abort
   gives an empty replay and the same pass. A WR128 whose payload holds one
   flit that passes as an IRTRY with an RRP ahead of the acknowledged rows,
   sent right after a corrupted request, must free no row, and the replay
   resends every unacknowledged response.
#. A ClearErrorAbort pair received outside error abort is ignored.
#. A StartRetry pair that arrives during a ClearErrorAbort run or a replay
   takes effect when the flit or packet in progress ends. A new
   ClearErrorAbort run is sent and the replay restarts from the new pointer.
   An IRTRY run in progress is always completed.
#. IRTRY runs are counted in consecutive PHY words. A word with no good IRTRY
   of that flag ends the run, and a NULL in position 1 does not. The receiver
   acts once per run, when the count reaches two.
#. When a StartRetry run and a ClearErrorAbort run are both due, either may
   go first. The models allow both orders.
#. The response start check uses the registered free-row count. An
   acknowledgement and a start in the same cycle update it together (free
   rows + freed - used).
#. TRET goes when tokens are due and no response can start (none waits, or
   the oldest lacks beats, host tokens or free rows). The first models held
   TRET back while any response waited. That is safe with decision 2, but it
   was one link of the hang above. ``tx_pipeline`` has no response credits,
   so a waiting response there can lack tokens or rows. In the RTL a credit
   holds both, and what the rule changes is that a TRET no longer waits for
   a response that has not been granted or whose beats are still coming.
   Bench case (``+test=errors``): the host withholds RTC, so no credit is
   returned and responses stay ungranted at the groups, while requests are
   dispatched and we owe the host at least 8 tokens. Pass: a TRET with the
   owed tokens leaves, and the responses leave once the host returns tokens.
