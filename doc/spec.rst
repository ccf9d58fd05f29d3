Tubuai-CFE specification
========================

Tubuai-CFE is the command front end of the search coprocessor. It terminates
four host links, checks and buffers their request packets, and dispatches
reads, writes and searches to four engine groups. Responses come back from the
engine groups and leave on the link that asked. The block is built in ASAP7 as
two levels: the link partition ``cfe_link``, hardened once and placed four
times as ``u_link0`` to ``u_link3``, and the top ``cfe_top``.

Ports and registers are tabulated in the interface document. This document
gives the formats, the protocol, the units and the numbers that verification
needs.

Clocks and targets
------------------

========================= ==============================================
item                      value
========================= ==============================================
``clk_core``              1.02 GHz base (980 ps), 1.06 GHz after ECO (943 ps)
``clk_cfg``               ``clk_core`` divided by two at the top, forwarded on ``cfg_clk``
scan shift clock          100 MHz (10 ns) in modes ``capture`` and ``shift``
slow corner               SS, 0.63 V, 100 C, 5% OCV
hold corner               FF (and SS)
uncertainty               setup 30 ps, hold 8 ps
``RESP_SKID_DEPTH``       2 (legal range 2 to 8)
========================= ==============================================

Flits and packets
-----------------

A flit is 128 bits. A packet is one to nine flits. The header is bits [63:0]
of the first flit, the tail is bits [127:64] of the last flit, and the payload
lies between them. The payload is handled as 64-bit quarters: quarter 0 is
bits [127:64] of the first flit, quarters 1 and 2 are bits [63:0] and
[127:64] of the second flit, and so on. A packet of n flits carries 2n-2
payload quarters. Every request and response length is odd, so the payload is
always a whole number of 256-bit beats (or none).

On a PHY word of 256 bits, flit position 0 is bits [127:0] and position 1 is
bits [255:128]. Position 0 is earlier on the wire.

Header (bits of the first flit)

========= ======= ==================================================
bits      field   meaning
========= ======= ==================================================
[5:0]     CMD     command code
[9:6]     LNG     packet length in flits (1 to 9)
[18:10]   TAG     request tag, returned in the response
[52:19]   ADRS    34-bit byte address (reads and writes)
[60:53]   PRF     search profile number (searches), else 0
[63:61]   --      reserved, sent as 0 and ignored
========= ======= ==================================================

Tail (bits of the last flit)

========= ======= ==================================================
bits      field   meaning
========= ======= ==================================================
[71:64]   RRP     return retry pointer: acknowledges the peer's packets
[79:72]   FRP     forward retry pointer of this packet
[82:80]   SEQ     sequence number
[87:83]   RTC     returned token count, in flits
[91:88]   FLG     IRTRY flags (bit 88 StartRetry, 89 ClearErrorAbort,
                  90 Init, 91 InitAck); 0 in every other packet
[95:92]   --      reserved, 0
[127:96]  CRC     CRC-32 of the packet
========= ======= ==================================================

Commands

======= ========= ===== ===================================================
code    name      flits use
======= ========= ===== ===================================================
0x00    NULL      1     idle fill; the all-zero flit
0x01    PRET      1     returns RRP only
0x02    TRET      1     sequenced; returns tokens (RTC) when nothing else goes
0x03    IRTRY     1     retry and start-up control (FLG)
0x08    RD32      1     read 32 bytes
0x09    RD64      1     read 64 bytes
0x0A    RD128     1     read 128 bytes
0x10    WR32      3     write 32 bytes
0x11    WR64      5     write 64 bytes
0x12    WR128     9     write 128 bytes
0x18    SRCH32    3     search with a 32-byte key
0x19    SRCH64    5     search with a 64-byte key
0x38    RD_RS     3/5/9 read response (LNG by size)
0x39    WR_RS     1     write response
0x3A    SRCH_RS   3     search response (32-byte result)
0x3E    ERR_RS    1     error response
======= ========= ===== ===================================================

Requests travel from the host to us, responses from us to the host. NULL,
PRET and IRTRY are the unsequenced control packets; every other packet,
including TRET, is sequenced.

CRC
~~~

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value zero and no final
inversion. The packet's bits are fed in order: flit 0 bit 0 to bit 127, then
flit 1, up to the last flit, with the CRC field itself fed as zeros. For each
bit ``b``: ``f = crc[31] ^ b; crc = {crc[30:0], 1'b0} ^ (f ? 32'h04C11DB7 :
0)``. The all-zero NULL flit therefore carries a correct CRC of zero. Because
the initial value is zero the CRC is linear, so the transmitter adds the
contribution of the tail fields to the CRC of the rest.

Link protocol
-------------

Cycles between the ports count from the clock edge at which the link samples
a word on ``phy_rx_data`` (or ``cfg_enable`` low) to the edge after which
``phy_tx_data`` holds the word sent. Every figure of this section between
``phy_rx_data`` or ``cfg_enable`` and ``phy_tx_data`` uses this count.

Start-up
~~~~~~~~

After the partition leaves reset, and whenever ``cfg_enable`` is low, the
link is down and sends only NULL flits while ``cfg_enable`` is low. With
``cfg_enable`` high it sends IRTRY flits with Init set, one a cycle in flit
position 0 with NULL in position 1. InitAck is set in them once two
consecutive good Init flits have been received from the host. The link comes
up when it has received two consecutive good flits with Init and InitAck set,
has sent at least eight flits with InitAck set, and holds no work of an
earlier session: its receive buffer is empty, and every request that it has
dispatched has been answered and the response sent or discarded. It then
starts with SEQ 0 for its first sequenced packet, expects SEQ 0 from the
host, holds no host tokens, has every retry row free, and grants the host 256
tokens, which the host assumes without being told. An Init flit without
InitAck received while the link is up means that the host restarted: the
link drops back to start-up (its retry buffer and queues are emptied as by a
reset of the link state, packets already queued for dispatch are still
dispatched).

A restart takes effect a few cycles after its cause. After ``cfg_enable``
falls at the partition's pin, the link may still start a packet (a response,
TRET, PRET or replayed packet) or an IRTRY run on ``phy_tx_data`` for 6
cycles, and it takes the host packets whose tails were on ``phy_rx_data``
before the fall. After a word with the host's Init flits is on
``phy_rx_data``, the link may start packets for 8 cycles, and it takes the
tails in that word and the next. A packet that it starts leaves whole, and
an IRTRY run ends after the flits already chosen.

Init flits are not counted as IRTRY runs, so the rule that a run acts once
does not apply to them. The start-up conditions count every good Init flit
received while the link is down with ``cfg_enable`` high, starting afresh
each time the link enters start-up. Two good flits with the flags in question
are consecutive when they arrive in one PHY word or in the words of successive
cycles, with no good IRTRY flit that lacks those flags between them. A host that restarts may therefore send Init without
a break. Its first Init flits bring the link down, and the ones that follow
set InitAck. The restart is the only use of Init that acts once, and the
flits of the cycle that detects it do not count toward start-up.

The host side mirrors this: on Init flits from us it resets its sequence
numbers, tokens and retry buffer and answers with Init flits, and it stops
sending Init once it sees a flit from us that is not Init.

A host that has received two flits with InitAck therefore comes up at the
first word from us that is not Init, which may be a NULL word sent while
``cfg_enable`` is low, and restarts at our next Init. The Init flits that it
sent before it came up must not count toward our start-up. Once the link has
sent two flits with InitAck and then a word that is not Init, it ignores the
host's Init flits until it receives a word that holds no good Init flit, and
counts afresh from there. For this rule the link counts its flits with
InitAck from the last such word.

Sequence numbers and retry pointers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each end numbers its sequenced packets with a 3-bit SEQ that starts at 0 and
increments by one per new packet. The receiver checks SEQ on every sequenced
packet; unsequenced packets carry SEQ 0, which is not checked.

Our transmitter stores every sequenced packet in the retry buffer as it first
sends it. The retry buffer has 256 rows of one PHY word (two flits): bank 0
holds flit position 0 and bank 1 position 1. A packet of n flits takes
ceil(n/2) consecutive rows. Its FRP is the row number that follows its last
row (the write pointer after it). At most 255 rows are outstanding, so that a
full buffer is told from an empty one; a response that would exceed this waits.

Every packet we send carries in RRP the FRP of the last good sequenced packet
received from the host (0 before the first). An inbound RRP acknowledges all
our rows up to that pointer, which frees them. PRET is sent when RRP has
changed and no sequenced packet is waiting to go within 8 cycles. It leaves
``phy_tx_data`` at most 17 cycles after the tail that changed RRP is on
``phy_rx_data``.

The receiver also checks FRP on every sequenced packet. A packet must move
FRP forward from the last good FRP by 1 to 127, modulo 256. The host counts
FRP in a unit of its own (the testbench's host advances it by one per
sequenced packet), and the check holds for any unit as long as the host keeps
fewer than 128 units outstanding. An old packet that is replayed a second time
then lies behind the last good FRP even when its SEQ is the expected one. The
first sequenced packet after start-up or a restart is checked for SEQ only,
and its FRP becomes the last good FRP. Our FRP advances by exactly the row
count of each packet, so the host can check it exactly.

Tokens
~~~~~~

Tokens count flits. The host holds 256 tokens at start-up and spends one per
flit of each request (RD, WR and SRCH). Control packets and TRET cost
nothing. Our receive buffer holds 256 flits, and space frees when a packet has
been dispatched and every older packet has too; those flits are returned to the
host in the RTC field (at most 31 per packet) of our next new sequenced packet
(a response or a TRET). TRET is sent when at least 8 tokens are owed, or any
token has been owed for 32 cycles, and no response can start in that cycle,
because none is waiting or the oldest has fewer than its row count of beats
in. A response that can start goes first and carries the tokens itself. A
TRET needs one free row beyond those promised to credits. A credited response
never lacks host tokens or rows, because its credit holds them, so TRET is
never held back by a response that waits for tokens.
NULL, PRET and IRTRY carry RTC 0. A replay resends RTC as first sent and returns nothing new.

Our transmitter starts with zero host tokens; the host grants them in the RTC
of its sequenced packets (usually a run of TRETs after start-up). A host
grants at most 1,023 tokens in all, because the link counts them in 10 bits. A response
of n flits spends n host tokens when it starts, and a TRET spends none.

RRP and RTC of an inbound packet take effect only after that packet's CRC and
SEQ check good. So the invariant for each direction is: tokens held by the
sender + flits in flight + receive buffer occupancy + tokens owed = 256 (or
the grant).

Errors and retry
~~~~~~~~~~~~~~~~

NULL is always one flit and is checked like any other packet, so a corrupted
NULL is bad. PRET, TRET or IRTRY with a LNG other than 1 is framed by its LNG
and is bad. A packet is bad when its CRC fails, its SEQ is not the expected
one, its FRP does not move forward as above, its LNG is 0 or above 9 for a
command other than NULL, or its buffer write would pass the oldest flit not
yet reclaimed (the receive buffer would overflow). A bad packet is dropped
with every later packet, and the receiver enters error abort with the flit
after the bad packet's tail. A flit that shares the tail's PHY word is
dropped like the words after it, except that an IRTRY there is still taken
as outside error abort: its RRP acknowledges on its own, and its flags count
toward a StartRetry run but not toward a ClearErrorAbort pair. Its buffer
write pointer is rewound to the start of the bad packet, and no token is owed
for the dropped flits, because their replays will fill the same space.

In error abort the receiver treats every flit as a possible one-flit packet
and acts only on IRTRY flits with a good CRC, ignoring their SEQ. The RRP of
an IRTRY with a good CRC acknowledges our rows outside error abort. In error
abort it acts only when two consecutive good IRTRY flits carry the same RRP,
the same rule as for their flags, because every flit is then examined and a
payload flit of a dropped packet can pass as one IRTRY. Rows keep freeing
while the host retries. Init flits are not taken as acknowledgements, and an
RRP outside the outstanding rows (stale or repeated) is ignored. Our
transmitter, once the packet in progress has ended, sends a run of IRTRY
flits with StartRetry set and FRP set to the last good inbound FRP: at least
four, one a cycle. If error abort has not cleared ``cfg_retry_timeout``
cycles after the run started, it sends the run again. The host's
ClearErrorAbort pair stops the repeat only if it is on ``phy_rx_data`` at
least 9 cycles before the repeat's first flit would leave ``phy_tx_data``,
and up to 13 when the repeat waits behind a packet in progress. A repeat
that crosses the host's ClearErrorAbort run makes the host replay packets
that the link already holds, which count as one bad packet. With a host that
answers within a few cycles, a time-out near the least (16) therefore costs
an extra error and retry.

On receiving two consecutive good IRTRY flits with StartRetry set (whether in
error abort or not), our transmitter finishes the packet in progress, sends a
run of four IRTRY flits with ClearErrorAbort set, and then replays every
unacknowledged row in order, before any new packet. A replayed packet keeps
its FRP, SEQ and RTC, and only RRP and the CRC are refreshed.

The replay starts at the later of two rows, the one that the StartRetry's FRP
field names and the ack pointer (the row after the last acknowledged one). A
stale StartRetry can name a row that acknowledgements have passed by the end
of the ClearErrorAbort run, and the rows after the ack pointer must still be
replayed. A StartRetry pointer outside the outstanding rows is taken as
passed, so the replay starts at the ack pointer and is empty when every row is
acknowledged. An acknowledgement that arrives during a replay moves the
replay pointer past the rows it frees, once the packet being replayed has
ended, and one NULL word is sent while the pointer moves. The replay pointer
follows acknowledgements late: rows acknowledged by a word on
``phy_rx_data`` fewer than 10 cycles before a replayed packet's first word
leaves ``phy_tx_data`` can still be sent again. The host drops such a packet by its
FRP check.

A StartRetry pair that arrives during a ClearErrorAbort run or a replay takes
effect when the flit or packet in progress ends. An IRTRY run in progress is
always finished, except that a restart ends it. A new ClearErrorAbort run is then sent, and the replay
restarts from the new pointer. A ClearErrorAbort run that is followed by such
a new run begins no replay.

Runs of IRTRY flits are counted the same way at both ends. A run is a series
of good IRTRY flits with the same flag set, with nothing but good NULL flits
between them; any other flit ends it, and a run acts once. A StartRetry run
also ends at a PHY word that holds no StartRetry flit, so that a repeat acts
again. Our transmitter
sends each run as exactly four IRTRY flits in consecutive PHY words (position
0, NULL in position 1), never interrupted; when both runs are due, StartRetry
goes first, and a run may stand between two replayed packets. Every IRTRY we
send carries the last good inbound FRP in FRP and RRP.

Our receiver leaves error abort on two consecutive good IRTRY flits with
ClearErrorAbort set, and then expects the SEQ that follows the last good
packet. A ClearErrorAbort pair received outside error abort is ignored. The
host behaves the same way. Because a receiver in error abort still obeys
IRTRY and StartRetry repeats after the time-out, errors in both directions at
once cannot hang the link.

A StartRetry's FRP is not taken as an acknowledgement. ``sts_replays`` counts
each replay begun after a ClearErrorAbort run, an empty one included. The
StartRetry run is repeated ``cfg_retry_timeout`` plus one cycles after the
previous run began, while error abort lasts.

Replay latency: with the transmitter between packets, the first StartRetry
flit (for a bad inbound tail) or the first ClearErrorAbort flit (for an
inbound StartRetry run) leaves ``phy_tx_data`` at most 13 cycles after the
PHY word holding the tail that caused it is presented on ``phy_rx_data``.

Receive path and dispatch
-------------------------

The receiver takes a PHY word every cycle with no back-pressure, including
two one-flit packets in one word. Request packets (RD, WR, SRCH), and packets with a
command code that is neither a request nor a control packet, are written whole
into the receive buffer, contiguously in arrival order, 256 flits in all;
control packets are not stored. The unknown ones are dispatched with
``dsp_err``. A packet is queued for dispatch only after
its tail checks good.

Each request goes to the engine group given by a hash. For reads and writes
the line is ``ADRS[33:7]`` (128-byte lines); zero-extend it to 28 bits and XOR
its fourteen 2-bit pieces together. For searches, XOR the 2-bit pieces of the
whole key (payload). A read or write whose bytes cross a 128-byte line (ADRS
mod 128 plus the size exceeds 128), or a request with an unknown command or a
LNG that does not match its command, goes to the group of its address with
``dsp_err`` set; the engine group performs nothing and answers ERR_RS. Because
every access lies within one line, requests from one link to one line reach
one group in order.

Each link keeps one queue per group, so a stalled group blocks no other. The
link shows the top a count for each group queue on ``dsp_pending`` (0 to 3,
where 3 means three or more) of packets queued and not yet granted. The top
grants packets with ``dsp_grant``; the link streams granted packets in grant
order as 256-bit beats on ``dsp_*``. The first beat carries the header on
``dsp_hdr``; beat b carries payload quarters 4b to 4b+3, quarter 4b+j in
``dsp_data[64j+63:64j]``. A packet without payload is one beat with
``dsp_data`` zero. Buffer space is reclaimed in arrival order once the beats
have been accepted. ``dsp_hdr`` is zero on beats after the first.

The headers of multi-flit packets are kept in a 16-entry header store as
they arrive, because a beat uses all four lanes and the header would cost a
read of its own. A packet that finds the store full has its header read from
the buffer ahead of its beats, one cycle more, and the top books that cycle.
``dsp_pending`` reads the number of queued, ungranted packets up to 3, but
counts a packet only once the link has found it in the buffer. The link finds
one packet of a queue a cycle, so a count of 3 means that the two oldest are
shown on ``dsp_beats`` and at least one more is queued.

Beside each count the link shows on ``dsp_beats`` the two oldest ungranted
packets of that queue, each as its number of beats less one (0, 1 or 3) and a
bit that is set when its header must be read from the buffer. The bit is
also set for a packet of LNG 2 that arrives in one PHY word. The link
samples ``dsp_grant`` at a rising edge and lowers that group's count at the
same edge, so a grant driven in cycle t shows in ``dsp_pending`` and
``dsp_beats`` from cycle t+1. ``dsp_grant`` has at most one bit set, and a
grant for an empty queue is a fault of the top and is ignored. To keep the
input within two gates of a flop, the link computes the next state of every
queue for both values of its grant bit, and ``dsp_grant`` only selects
between them. Each queue holds a third packet that it has found in the
buffer, so its search of the buffer never waits on a grant. The link's copy
of the grant is registered, and the granted packet enters the link's
16-entry grant queue one cycle later. The link's
first beat of a packet granted in cycle t is on ``dsp_valid`` in cycle t+8
when the link is idle and ``dsp_ready`` has been high. A packet granted while
the link streams starts in the cycle after the earlier packet's last beat,
so the top keeps a link busy without a gap by granting its next packet as
many cycles after the last grant as that packet took.

The cycle budget of a packet is listed below.

=================================================== ========
step                                                cycles
=================================================== ========
good tail to ``dsp_pending``                        4
grant driven to ``dsp_pending`` and ``dsp_beats``   1
grant driven to first beat on ``dsp_valid``         8
beat slots of a packet (header read, then beats)    b, or b+1
last beat accepted to tokens in the host's counter  13
=================================================== ========

The first step counts from the cycle in which the tail's flit pair is
registered at the port. The last is a mean measured in the testbench, of
which four cycles are spent in the link up to its freed-token count and the
rest in the transmitter and the host.

The sustained rate follows from the beat slots. A link issues one beat slot a
cycle, so a stream of n-flit packets of b beats each reaches min(2, n/b)
flits a cycle when no slot is lost between packets, and min(2, n/(b+d)) when
d slots are lost after each packet. The workload averages 5 flits and 2
beats a packet, so at 2 flits a cycle a link fills 0.8 of its beat slots and
each group about as much. One lost slot a packet would ask for 1.2 slots a
cycle and hold the link to at most 5/3 flits a cycle. The matcher therefore
books no slot between packets, and the header store keeps the host at line
rate. With an ideal matcher a link of the workload holds a median of five
and at most about 19 queued packets, and stalling the host at 8 of them
costs about 1%. The slot that a packet without a stored header adds is
booked by the matcher. With a 16-entry store such packets are about 0.07%
in the cycle model and about 4% on a link of the testbench's workload run,
whose queues are longer.

The table gives the sustained inbound rate by command, from the cycle
budget alone for one link with ample tokens, and from the cycle model of
four links with uniformly random groups, always-ready groups and host
tokens back 13 cycles after the last beat (lowest link over 5,000
cycles, searches modelled as writes of their length). One-flit reads are
held to one request per beat slot. A link of WR128 alone fills 0.89 of its
slots, so collisions between the four links at a group cost it some slots
that the mixed workload does not lose. The one-link column assumes ample
tokens. A host with its 256 tokens does not reach it with one-flit reads,
whose tokens come back 13 cycles after each last beat: the cycle model gives
0.97 on the lowest link and 0.98 on the mean (``make model``, run 022).

========= ====== ===== ============ ============
command   flits  beats one link     four links
========= ====== ===== ============ ============
RD*       1      1     1.0          0.97
WR32      3      1     2.0          2.00
SRCH32    3      1     2.0          2.00
WR64      5      2     2.0          2.00
SRCH64    5      2     2.0          2.00
WR128     9      4     2.0          1.86
workload  5      2     2.0          2.00
========= ====== ===== ============ ============

Outbound, every read response has at least three flits and so takes two PHY
words, so one link returns at most one RD_RS every two cycles; a stream of
one-flit reads is held to that by the host's tags and tokens, not by the
receiver.

Top dispatch
------------

``dsp_match`` grants each cycle at most one packet per link and one per group
with rotating priority, never more packets than a queue holds. It keeps for
each link and each group the number of cycles for which its grants already
fill its beat slots, and grants a pair only when both are free in the next
cycle. A grant of s slots (b beats, plus one when ``dsp_beats`` asks for a
header read) books the link and the group for s cycles, so the next packet
of either is granted in the cycle after the last booked slot and its first
beat follows the last beat of the earlier one. A link or group is eligible
while it is free for the next cycle, has caught up and is within the
packet limit, both given below. In every cycle in which a link and a group
are both eligible and the link has a packet queued for that group, at least
one of the two is granted. An assertion in ``dsp_match`` checks this rule
in every run.

The matcher sees ``dsp_pending`` and ``dsp_beats`` straight from the link's
output flops. A choice made in cycle m is driven on ``dsp_grant`` in m+1,
applied by the link at the edge that ends m+1, and shown from m+2. Only the
choice in m+1 is therefore made without seeing the grant of m, and for a
queue granted in m it takes the second packet, whose size is shown beside
the first. A queue can therefore be granted in every cycle, which one-beat
packets of one group need.

The booking assumes that every beat moves one a cycle. A stall (a group's
ready, a search waiting for its profile) delays every later beat of that
link and of the groups that wait on it, so the matcher also counts for each
link and group the beats granted and not yet taken at the crossbar's input.
An unstalled stream holds at most 10 such beats when its booking ends,
because the count lags the port by two cycles and a grant reaches the port
eight cycles after it is driven. A link or group has caught up while its
count is 10 or less (9 or less after a one-beat grant in the same cycle).
After a stall it is therefore not granted until its own stream has caught
up, and no packet is booked behind beats that are late.

The packet limit counts for each link and group the packets granted and not
yet ended, a packet ending when its last beat is taken at the crossbar's
input, and grants only while both counts are below 14. The compared count
lags one grant, so at most 15 granted packets are open per link or group,
within the 16 entries of the top's grant-order queues and of the link's
grant queue. In the workload the cycle model keeps the counts at 10 or
below, so the limit acts only while a group stalls.

Group g serves its grants in grant order: beats of a later grant wait,
through ``dsp_ready``, until the earlier packet's last beat has passed. A
stall therefore delays the booked stream without reordering it. The engine
group sees beats on ``egG_req_*`` with the link number, the header on the
first beat, and for searches the 64-bit profile parameter word on
``egG_req_param`` of the first beat (0 for other commands).

Profiles
~~~~~~~~

The profile table holds 256 parameter words, in two replicas of the same
contents: replica A serves links 0 and 1, replica B links 2 and 3. The top's
input stage for a link reads the profile named by a search's PRF after the
grant, and keeps the parameters of the last four profiles it read, so a repeated
profile needs no read. On a miss the search waits in its group's skid for
the lookup while the link's ``dsp_ready`` is low. A profile write updates both replicas and invalidates
every link's kept copy of that profile, and any lookup of it in flight, before
its write response is given. A later search therefore always carries the
value last written. The table has no reset value, so a search of a profile
that was never written carries an undefined word.

Responses
---------

A link returns a response credit (``rsp_credit``, one cycle) for each whole
response that it can take: nine host tokens and five free retry rows beyond
those already promised. It holds at most six credits outstanding. A credit
is outstanding from its pulse until the first beat of its response arrives,
and its promise of tokens and rows lasts until the response starts. The top
keeps the credits of each link and shows every group which links hold one on
``egG_rsp_link_ready``, so a group knows which links can take a whole
response now. The bit is registered after the grants of the cycle, so it
reaches the pin together with ``egG_rsp_gnt``. A group may raise
``egG_rsp_req[L]`` while the bit is low, and the top then grants nothing for
L. A group may send its responses for different links in any order, but
those for one link in the order it shows them.

Group G shows on ``egG_rsp_req[L]`` that it has an ungranted response for
link L, and on ``egG_rsp_beats`` the number of beats less one of the oldest
such response. The top pulses ``egG_rsp_gnt[L]`` to let it send exactly that
response to link L, spending one credit. A group updates both the cycle after
it sees a grant. The top counts for each group and each link the beats
granted and not yet passed through the crossbar. It grants each cycle at most
one link per group and one group per link, and grants a pair only when all of
these hold:

- the group requests the link and the link holds a credit
- both counts are three or less
- the pair was not granted in the two cycles before, because the top sees the
  group's updated request and length only in the third
- no flagged pair of the same group or link holds it off (below)

Three beats is the time from a grant to its first beat at the crossbar, so a
pair that is granted as soon as both counts allow it carries its first beat
in the cycle after the last beat granted before it at either end. The
priority diagonal of the matcher turns only in cycles with a grant.

The two counts of a pair can still fall to three in step with those of other
pairs, so that another pair takes its group or its link each time it
becomes eligible. The top therefore counts, for each pair whose request it
sees while the link holds a credit (outside the two cycles after the pair's
own grant), the grants that go to other pairs of its group or its link. At
20 such passes the pair is flagged. From the second cycle after that, and
while its link holds a credit, every other pair of its group and link is
held off unless it was flagged earlier, so both ends drain for the flagged
pair. A grant clears the flag and the count. A waiting pair is therefore
granted before its group and its link have made more than 29 grants to
other pairs: up to 21 until the count reaches 20, two in the cycle in which
it is flagged, and one for each of the at most six pairs of its group and
link that were flagged earlier. The read run with groups that answer in 1
to 4 cycles sees at most 21 passes (about 90 cycles), and its lowest link
sends 1.138 to 1.148 flits a cycle (seeds 1 to 3).

A group sends the first beat of a granted response in the cycle after it sees
the grant, or right after the last beat of the responses granted to it
earlier, and then sends every beat back to back. It may pause inside a
response only while ``egG_rsp_ready`` is low. The top passes responses to a
link one packet at a time, in grant order, through a register on the group
side and an output register with a one-beat skid on the link side.

A response of n flits arrives as max(1, n-1) beats of 128 bits on ``rsp_*``;
the first carries the header (CMD, LNG, TAG; address and PRF fields as the
engine sets them). Beat b carries payload quarter 2b in bits [63:0] and 2b+1
in bits [127:64]. The link adds the tail and packs the beats into words as
they arrive. It starts a packet once all its beats are packed or once
ceil(n/2) of them (its row count) are packed. It may start one beat earlier,
when the row count less one is even and the next beat already waits in an
input register with the one after it on its way, because that even beat
packs without a free word in the store. The framer reads each word in the
cycle after it chooses it. Because the rest of the packet then arrives one
beat a cycle, each word is in the store before the framer reads it, and the
packet leaves without gaps, one PHY word a cycle, always from flit position
0. An odd-length packet leaves NULL in position 1 of its last word.
Back-to-back one-flit responses leave one a cycle. ``rsp_ready`` falls when
the store and the input registers are full, which happens mainly while the
framer sends other packets (a replay, an IRTRY run, a TRET), and the top
then holds the beats back.

At ``RESP_SKID_DEPTH`` 2 the link's store, packing register and two input
registers hold seven beats, more than the six that a 9-flit response can
need before it starts. Every depth from 2 to 8 therefore starts each response
as early as the rule allows, and the depth only sets how long the framer may
be busy with other packets before ``rsp_ready`` falls.

Response timing
~~~~~~~~~~~~~~~

Cycle c is the cycle in which the matcher grants a pair.

===== =============================================================
cycle event
===== =============================================================
c     pair granted, its beats counted at the group and at the link
c+1   ``egG_rsp_gnt`` at the pin
c+2   the group drives the first beat on ``egG_rsp_*``
c+3   first beat in the group register, passes the crossbar
c+4   first beat in the output register at ``rsp_*``, taken by the link
c+5   ``rsp_credit`` pulse
c+6   credit in the top's register, usable by the matcher
===== =============================================================

The credit loop is therefore six cycles, and six credits let a link be
granted in every cycle, as a stream of one-beat responses from several groups
needs. The read run uses at most two of them at a time, because a link is
granted again only when three or fewer of its beats are outstanding.

The read run (RD64 and RD128 in equal shares, answered with 5 and 9 flits in
4 and 8 beats) carries 7 flits in 6 beats on average. One beat a cycle at
``rsp_*`` limits a link to 7/6 = 1.167 flits a cycle, and each dead cycle
between two responses at ``rsp_*`` costs one beat time, so a link sustains
7/(6 + d) flits a cycle with d dead cycles per response. The rate of at least
1.0 flit a cycle therefore allows one dead cycle per response on average.

- A pair granted on time has no dead cycle, because the grant goes three beats
  ahead, which is exactly the grant's latency to the crossbar.
- Credits never stop a grant, because six cover the loop.
- The start rule never stops ``rsp_*``, because the store holds the row count
  of the longest response at depth 2, and the framer then reads faster than
  beats arrive.

What remains is the matching itself, when no group can be paired with a link
as it frees. The cycle model (``make model``) also runs the earlier rules,
under which a pair was granted at most once in four cycles, the framer held
whole packets and the priority turned every cycle. With them it gives 0.626
flits a cycle on the lowest link at depth 2 and 0.885 at depths 4 and 8,
where the testbench of those rules gave 0.627 and 0.909 (seed 1). With the
rules above it gives 1.144 to 1.164
on the lowest link at depths 2, 4 and 8 (seeds 1 to 3), so matching costs
about 0.02 flits a cycle. The testbench gives 1.145 at depths 2, 4 and 8. A grant made two beats ahead instead of three gives
1.00, with one dead cycle per response.

One pair is granted at most once in three cycles, so a stream of one-beat responses from a single group to a
single link leaves at one in three cycles. Responses from several groups to
one link fill the cycles between. Writes to a single line all go to one
group, so a link that writes WR32 to one line is held to one write in three
cycles (1.0 flit a cycle inbound) once the group's response backlog is full.

While a link is down (after a restart or with ``cfg_enable`` low) it keeps
taking beats at ``rsp_*``. The framer finishes the packet in progress, with
the SEQ, FRP and RRP it started with, and only then clears its pointers. It
then discards every response in its store and every response that arrives,
one word a cycle, so ``rsp_ready`` stays up and no group pauses. The link
keeps its count of outstanding credits across the restart, so the top's
count and the link's agree. While it is down it returns a credit only for a
response that it owes and that no credit out and no response in its store
covers. Every dispatched request is answered (a request with ``dsp_err``
by ERR_RS), and the link comes up only once the responses to all the
requests that it dispatched have been sent or discarded (Start-up), so no
response of an earlier session reaches the host. The engine groups take
``rst_core_n`` with the block and drop every request and response that they
hold, because the top's grants and credits restart from zero.

The response changes cost little area. At the top the length registers, the
beat counts and the link-ready pins add 96 flops, and synthesis gives 47,581
cells and 12,584 flops against 47,063 and 12,488 before. In the partition the
start rule, the discard path and the IRTRY pairing add about 200 cells and
20 flops at depth 4, and depth 2 instead of 4 removes about 2,500 cells and
520 flops, so the partition synthesizes to 39,473 cells and 9,294 flops
against 41,790 and 9,789 before. Both figures use the same synthesis at the
slow corner, and the top reads the partition's earlier timing view.

Table-update bus
----------------

``tu_out_data`` is ``tu_in_data`` delayed by exactly two ``clk_core`` cycles,
through two flop stages without reset. Its value is undefined until two cycles
after the first valid input.

Resets
------

Both resets are asynchronous active-low inputs, synchronized in their own
domain and used as synchronous resets. ``rst_cfg_n`` also closes the register
port at once, without a clock edge: it resets and sets the port's two opening
flops, which ``clk_cfg`` releases two edges after the reset ends.

========== ===================== =================================================
reset      minimum length        effect alone
========== ===================== =================================================
rst_core_n 16 clk_core cycles    clears every partition and the top's dispatch and
                                 response logic; each link drops its queues, buffer,
                                 tokens and retry state and runs start-up again after
                                 release; ``s_axi_*`` accepts no access until the
                                 core domain is out of reset; ``clk_cfg`` keeps running
rst_cfg_n  16 clk_core cycles    clears the register block (registers to reset values,
                                 AXI handshakes idle); the core domain keeps running
                                 with the configuration it last received
both        16 clk_core cycles   the ``clk_cfg`` domain takes its reset, then the
                                 divider is held cleared, so ``clk_cfg`` stops;
                                 after release the ``clk_cfg`` domain is held in reset
                                 for 8 ``clk_cfg`` cycles counted in ``clk_core``
========== ===================== =================================================

The core reset reaches the partitions 4 ``clk_core`` cycles after it leaves
the synchronizer. While a domain is in reset its ports accept nothing: the
links drive NULL flits on ``phy_tx_data``, ``egG_*_ready`` and ``egG_req_valid``
are low, and the register port holds ``awready``, ``wready`` and ``arready``
low. This includes a joint reset, both while ``clk_cfg`` is stopped and while
one reset is still applied after the other is released. The readies and the
response valids ``bvalid`` and ``rvalid`` reach the pins only while the port
is open: from the first instant of ``rst_cfg_n`` until the register flops
have taken the reset at a ``clk_cfg`` edge, they are low whatever values
those flops hold, also from a power-up state that stops ``clk_cfg`` before
its first edge. The divider is cleared only 8 ``clk_core`` cycles after the
joint reset has left the synchronizers, by which time every ``clk_cfg`` flop
has taken its reset, unless the power-up state already stops it. The delay is
counted in four copies of a 7-stage pipe without reset, and the clear needs
all 28 flops set.
The first access accepted after a reset ends may come in the first cycle
after the port's ready rises. A profile command cut short by a core reset
answers SLVERR. During a ``rst_cfg_n`` reset alone, the core side keeps the
configuration it last received; after release it takes the reset values.
``cfg_enable`` falling while a link is up restarts that link: the packet in
progress, a response or a replayed packet, finishes, and the rest of a replay
is dropped.

Scan
----

Every flop is a scan flop except the register port's two opening flops,
whose asynchronous reset and set no scan flop of the library has. Each
partition has four chains and the top four,
balanced within 10% at each level. The chain length follows from the flop
count (about 2,450 a chain in a partition and 3,100 at the top). In ``capture``
and ``shift`` ``test_mode`` selects ``clk_core`` for the ``clk_cfg`` domain and
opens every clock gate. The RTL declares the scan ports; the chains are
stitched after placement.

At the top, ``scan_en`` and ``test_mode`` each drive a buffer tree of their
own, built on the timed placement. The die is cut into eight regions, a
column for each partition split at the partitions' top into the strip and
the part below, and each region gets one branch:

- leaf buffers drive at most 16 loads (4 for ``test_mode``) whose span,
  width plus height, is at most 60 um
- branch buffers (BUFx12f) drive at most 8 leaves, within 120 um where the
  leaves allow, until one buffer serves the region
- the region buffers are joined in pairs up to the port, with a repeater
  halfway along any arm over 80 um

Both nets are constant in ``func``, so the trees' cells and nets are
``dont_touch`` and functional repair leaves them alone. Their slews are
checked in the shift mode, with ``test_mode``'s case lifted, at the end of
every layout stage against the 320 ps limit at SS, and a stage with a tree
pin over it fails. The check follows inverters as well as buffers, since
the clock mux's select comes from ``test_mode`` through one.

Size and floorplan
------------------

The planned size is the synthesized size of the frozen RTL at the slow
corner with ``RESP_SKID_DEPTH`` at 2: 44,143 cells (10,354 flops) in the
partition and 46,251 cells (12,580 flops) of the top's own. The mended RTL
of run 022 synthesizes to 45,248 cells (10,404 flops) and 47,652 cells
(12,761 flops), and the layout targets keep the planned figures. The locked
cell counts of the sign-off limits are ceilings, not estimates. The requirements'
first estimate, about 27,000 and 18,000 cells, was low by 63% and 157%. Its
basis is not recorded, but the table shows where the cells are: most sit in
stores that the plan keeps in flops rather than in SRAM, because each is read
or written in several places every cycle.

=========================== ====== ====== =====================================================
unit                        cells  flops  held by
=========================== ====== ====== =====================================================
``rx_queue``                14,943 2,614  per-group queue maps, start and size of every slot
``dsp_out``                 8,051  1,884  dispatch output skid of 256-bit beats
``rx_hdrpool``              3,652  1,184  16-entry header store
``resp_skid``               3,797  1,122  response word store at depth 2, packing
``rx_crc``, ``tx_crc``      7,358  748    two 128-bit and one 256-bit CRC trees
``rx_frame``, ``rx_buffer`` 2,851  1,132  port registers, framing, buffer lane registers
``tx_frame``                2,425  845    staging register, packet choice
``retry_buffer``            1,809  512    retry read registers and end flags
other link units            2,185  329    checks, acknowledgements, link control
partition (sizing run)      47,071 10,370
``req_group_stage`` (4)     18,284 4,712  per-group request stages
``rsp_group_stage`` (4)     8,006  2,380  response input stages with their beat queues
``rsp_link_stage`` (4)      6,396  1,560  response output registers and skids
``profile``                 6,053  1,650  replica read stages and parameter registers
``req_xbar``, matchers      4,767  178    request crossbar, matcher and both allocators
``order_fifo`` (12)         2,448  500    grant-order queues of the crossbars' stages
other top units             4,002  1,612  response matcher, registers, clocks, table-update bus
top (sizing run)            49,956 12,592
=========================== ====== ====== =====================================================

The table comes from ``make unit-sizes``, a second synthesis that keeps each
unit as a module so that its cells can be counted. Kept borders cost 7% (the
partition) and 8% (the top) more cells than the flat netlist that the layout
uses. Against the first synthesis (9,789 flops in the partition at depth
4), the redesigned dispatch added about 1,070 flops, in the header store
(eight entries more) and the queue maps, and the response store at depth 2
holds 509 fewer.

The partition core was sized for 52% utilization from the first netlist.
The frozen RTL's netlist fills it as follows (run 015):

=============================================== ==========
part                                            area (um2)
=============================================== ==========
cells after the scan swap                       7,530
taps and end caps                               83
four regfiles and two retry banks               3,933
sum                                             11,546
core 127.548 x 166.32 um (2362 sites, 616 rows) 21,214
=============================================== ==========

That is 54.4% at the floorplan, within the floorplan check's five points
of the 52% target, and we keep the core; the die adds 0.54 um all round (128.6 x
167.4 um, 1.30:1). The regfiles are stacked on the west edge, mirrored so
their pins face east; retry bank 1 stands mirrored at the centre and bank 0
on the east edge, both from the south edge up. PHY pins are on the south
edge, everything else on the north edge (dispatch north-west, responses
north-east).

The top is 598.2 x 238.1 um (2.51:1). Four partitions wide with 11.77 um
channels (a grid common to sites and M5 tracks) and 22 um side margins for
the profile replicas set the width; the strip above the partitions was made
64 um tall instead of 50 um because at 2.7:1 15.7% of the die was above what
the router can fill. The table-update stages stand in the channels between
links 0 and 1 and between links 2 and 3, held to the top 30 um, level with the
bus pins.

The die area goal of 135,000 um2 asks for 806 rows (598.2 x 221.9 um,
2.70:1, a 48.1 um strip). In run 013 that outline did not close. The
crossbar's traffic between the west and east halves crosses the strip's
centre, and after the clock tree's stage had added its 4,615 port buffers
and 5,125 hold buffers, global routing overflowed there by 3,715 tracks. With
no reserve on the routing layers it routed, but setup on global routes was
-372 ps at SS, against -117 to -216 ps at 866 rows. The top therefore keeps
866 rows, and the goal stays open.

Port flops are left to the timing-driven placement. Fixed beside their pins,
about 2,470 flops stacked on the north edge and global routing overflowed
(run 004), and a band along the edges gave worse timing. Left free, the 3,011
flops that take or give a port's data through buffers and inverters alone lie
a median of 50.5 um from their pins (90th percentile 244 um, run 013). Their
setup budgets are met there, and one input (``tu_in_data[207]``) misses hold
by 1.7 ps at FF. The skew at the port registers of that layout was not read.

Top power grid
--------------

The top's grid brings the supply from flip-chip bumps to its own rails and to
the partitions' M5 pins. M8 and M9 carry power only. The static drop at the
top may be 2.0% of 0.7 V at TT (14 mV), and the partition's own 1.0% comes
on top of that. The grid is frozen for the 1.06 GHz ECO, so we size it for the
current at that rate, scaling the workload's power by frequency with leakage
included:

============================ ========= ========= ==============
load                         0.98 ns   0.943 ns  current a rail
============================ ========= ========= ==============
one partition                73.7 mW   75.9 mW   108 mA
four partitions              294.8 mW  303.6 mW  434 mA
top's own cells and memories 61.8 mW   64.2 mW   92 mA
total                        356.6 mW  367.8 mW  525 mA
============================ ========= ========= ==============

The partition's figures are its sign-off power on the workload (run 016 at
0.98 ns, run 018 at 0.943 ns). The top's own figure at 0.98 ns is its
sign-off total (run 017) less the four partitions; at 0.943 ns it is scaled
by frequency, since the top's grade run had not read it. Over the die that
is 2.6 W/mm2. The grid was first sized for 70.6 mW a partition (run 011) and
51.5 mW of the top's own (run 012); the check against the IR map below is
from that sizing.

Where the current enters
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's solver puts a partition's current into the middle of each of its
24 M5 pins a rail, one node for each pin shape. All of it, 4.37 mA a pin at
1.06 GHz, therefore enters on one line (y = 88.02 um) that crosses all four
partitions, and the grid must lift it from there. On the first grid the M7
straps stood beside every second pin pair, so half of the pins sent their
current 5.4 um along a 0.288 um M6 strap (7 ohm) to reach M7, and M8 straps
25 um apart took it off M7. The partitions' nodes read 42 mV (run 011).

Grid
~~~~

========= ========== ============= ==============================================
layer     width (um) pitch a rail  placement
========= ========== ============= ==============================================
M1, M2    0.018      row           rails
M5        0.12       5.4           top's cells only, cut at the partitions
M6        0.288      5.4           a pair around y = 88.02 with VDD below, and
                                   one more pair in the rows under the
                                   partitions
M7        0.544      5.4           beside every pin pair, over the partitions
M7        0.544      10.8          beside every second pin pair, elsewhere
M8        2.0        6.0           a pair around y = 88.02 with VDD below
M8        0.8        --            one pair in the rows under the partitions,
                                   VSS below (drawn after routing)
M9        4.0        10.0          VDD at x = 11.6 + 10k, VSS at x = 6.6 + 10k
========= ========== ============= ==============================================

The partitions' pin pairs stand at x = 25.128 + 5.4k um, VSS 0.096 um to the
left of that and VDD to the right. The M7 straps over a partition belong to
a grid of the partition instance, which replaces the core's M7 there. Each
pin thus has a V5, a V6 and a V7 within 0.3 um of its middle, and the current
climbs to M8 without running along any strap. Over the partitions M7 straps
take 1.31 um of every 5.4 (24% of the tracks). The strip and the channels
keep the first grid's 12%.

The rows under the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight rows (2.16 um) lie under each partition, and they hold the PHY
inputs' port and hold buffers. Their M7 straps stand every 10.8 um, as in
the channels, but with the core's first M8 pair in place only VDD's 2 um M8
strap lay over those rows; VSS's lay over the partitions, beyond the M7
straps' reach, and pdngen reported an M7 channel without VSS there
(PDN-0178). VSS current then ran along the rows' 0.288 um M6 strap to the
channels between the partitions, up to 64 um, and sign-off read 2.11% on
VSS at the bottom row under link 0, against 1.36% on VDD (run 017). These
rows now get an M8 pair of their own, 0.8 um wide and 0.5 um apart (the
kit's spacing for that width next to a long run), VSS at y = 2.2 to 3.0 um
and VDD at 3.5 to 4.3 um, and the core's pairs start one pitch higher, so
that the pair on the partitions' line stays. Replayed with sign-off's
solver on run 017's placement and power, the rows read 2.0 mV on VSS (was
14.8 mV) and the worst node on each rail 9.3 and 9.5 mV (1.32% and 1.36%),
at the partitions' line (run 018).

The pair is drawn after routing. Drawn at the grid stage, it changed the
routing of the whole top and the rebuilt ECO rounds ended 27.6 ps short of
setup (run 018), so a stage after the last ECO round draws the grid again
and routes again only the nets that its shapes cut.

Each bump is a 16 um pad. VDD and VSS alternate 25 um apart along rows 50 um
apart, so that each rail stands on a 50 um grid: VDD at x = 11.6 + 50i and
VSS at x = 36.6 + 50i, in rows at y = 38.02, 88.02, 138.02 and 188.02 um, 48
bumps a rail. One row runs along the partitions' line, so their current rises
into the pads above it and spreads sideways only between pads, at most 17 um
from a pad's edge. In sign-off a pad feeds the M9 strap under it at three
points 5 um apart.

Drop
~~~~

Sign-off's sheet and cut resistances, and the straps' sheet resistance as a
mesh of one rail:

====== ============= ======================== ===========
layer  ohm a square  mesh a rail (ohm/sq)     cut below
====== ============= ======================== ===========
M5     0.463         20.8                     11.8 (V4)
M6     0.380         7.1                      11.8 (V5)
M7     0.401         4.0 (8.0 off partitions) 8.2 (V6)
M8     0.401         1.2                      8.2 (V7)
M9     0.401         1.0                      6.3 (V8)
====== ============= ======================== ===========

A pin's own stack at 4.37 mA:

- V5, two cuts of 0.024 x 0.288 um, which the kit counts as eight each:
  0.74 ohm, 3.2 mV.
- V6, 28 cuts: 0.29 ohm, 1.3 mV.
- M7 from the V6 to the V7 array under the M8 strap (0.3 um) and V7 with 182
  cuts: about 0.25 ohm, 1.1 mV.

Note that the M5 run from the pin's middle to its V5 (0.19 um) and the M6
run from there to the M7 strap (0.29 um) are shorter than the solver's node
pitch (ten track pitches, 0.48 and 0.64 um), so sign-off counts them as
nothing. In metal they would add 1.1 ohm a pin.

The stack takes about 5.6 mV, which leaves 8 mV of the 14 for the M8 and M9
mesh. That mesh carries each partition's 104.8 mA (0.815 mA for every micron
of the line) to the pads on its row, 40.8 mA a pad.

Check against the IR map
~~~~~~~~~~~~~~~~~~~~~~~~

Run 012 replayed sign-off's solver on this grid at 1.06 GHz, with only the
partitions and memories drawing current, and read 9.45 mV on VDD at the
partitions' nodes (1.35%). Raising one layer's resistance by 10% at a time
shares that drop out as follows:

============ ========== ==========
part         estimate   solver
============ ========== ==========
M5 pin       0          0.8 mV
V5           3.2 mV     2.6 mV
M6           0          0.1 mV
V6           1.3 mV     1.0 mV
M7 and V7    1.1 mV     2.0 mV
M8 and V8               1.8 mV
M9                      1.0 mV
total                   9.45 mV
============ ========== ==========

The stack costs 6.5 mV against the 5.6 estimated, because the M5 pins and
the M7 straps also carry part of the current away from the line, which the
estimate leaves out. The M8 and M9 mesh takes 2.8 mV, well inside the 8 mV
left for it. On the routed top, with the top's own cells at the workload's
power, sign-off read 1.34% on VDD and 1.54% on VSS at 0.98 ns (run 012). The
worst nodes are now top cells in the channels and at the partitions' upper
corners (10.8 mV), and the partitions' nodes read 9.1 mV.

Clocking
--------

``clk_core`` feeds one tree per level. The SRAM clock pins are taken off the
tree before it is built and each SRAM gets a buffer three levels above the
nearest leaf, which clocks the SRAMs about 80 ps before the registers at SS
and keeps hold repair at their inputs small. The partitions' insertion delay
(150 to 270 ps) is read from their views by the top's tree. The ``clk_cfg``
divider flop is clocked through a buffer of its own, placed beside it and fed
from the ``clk_core`` port next to the root buffer, so that the divided clock
starts early and the flop's clock pin sees a short net (8.8 ps of slew at TT
in run 013, against 103 ps on the root net in run 011). The mux's inverting
drivers, from the divider and from ``test_mode``, are INVx8 and
``dont_touch``, because the select is constant in every mode and no repair
would size its inverter. The generated clock is defined on the test mux's
output, and the paths between the two clocks are timed as synchronous.

Cells added to the top's own logic after synthesis (47,062 cells), by the
names that the layout steps give them:

============================= ============= =============
kind                          run 011       run 013
============================= ============= =============
clock tree                    378           370
port buffers                  4,609         4,613
test trees                    568           1,008
design repair                 2,959         3,011
timing repair                 11,308        9,659
hold                          5,620         2,823
final cells of the top's own  71,589        66,244
============================= ============= =============

Hold is padded only at endpoints that miss their margin (0 ps after the
clock tree, 2 ps on routed wires), and routed setup is mended by sizing
alone. Most of the timing repair's cells are the timed placement's own
buffers.

Power
~~~~~

The partition draws 70.6 mW at TT on the bench's workload run (activity of
``u_link0`` over 6.5 us, mode ``func``, 1.02 GHz), from the sign-off power
run of the routed layout:

==================================== ======= =======
part                                 mW      share
==================================== ======= =======
macros (four regfiles, two banks)    46.4    65.7%
flops (9,789)                        13.5    19.1%
combinational cells                  6.1     8.6%
clock tree (197 buffers)             4.6     6.6%
total                                70.6
==================================== ======= =======

Of the macros' figure, 28.4 mW comes from the fake macros' Liberty and
18.0 mW is the per-macro figure of the limits (2.5 mW a regfile, 4 mW a retry
bank). No clock gate reaches it. A flop whose data never changes still draws
1.13 uW from its clock pin, so most of the flop power is clock power, and the
wide registers that load only now and then are the ones to gate. The flop
power by register group:

=============================================== ====== =====
registers                                       flops  mW
=============================================== ====== =====
dispatch output skid (``dsp_out.skid``)         1,332  1.65
queue start maps (``rx_queue.starts``)          1,024  1.26
response word store (``resp_skid.word_q``)      1,024  1.25
transmit staging (``tx_frame``)                 768    1.11
buffer lane registers (``rx_buffer``)           576    1.05
receive framing stages (``rx_frame``)           512    1.03
queue size maps (``rx_queue.size``, ``single``) 768    0.91
transmit CRC and output (``tx_crc``)            586    0.87
header store (``rx_hdrpool``)                   584    0.68
dispatch output register (``dsp_out.out_beat``) 333    0.57
response input registers (``resp_skid.in_*``)   388    0.49
retry read registers and end flags              512    0.65
receive CRC (``rx_crc``)                        162    0.33
response packing (``resp_skid.acc``)            192    0.27
control, pointers and counters                  1,028  1.38
=============================================== ====== =====

Six groups could be gated, each through ``cfe_clock_gate``, one gate per
entry or per block of 32 slots, as the table below estimates. Each enable is high in every cycle in which a register of
its group loads, and the registers keep their own load conditions, so a gate
held open changes nothing. The duty is the share of cycles with the enable
high on the workload run. The saving is (1 - duty) x flops x 1.43 uW less 2 uW
a gate. The 1.43 uW are 1.13 uW at the flop's clock pin and 0.30 uW for its
share of the leaf net, and the 2 uW are the gate's own power and the load of
its clock pin on the tree.

========================= ================================================ ===== ===== ===== ===== =====
registers                 enable                                           gates flops duty  mW    share
========================= ================================================ ===== ===== ===== ===== =====
``dsp_out.skid[i]``       ``beat_valid && skid_wr == i``                   4     1,332 0.12  1.67  2.4%
``rx_queue.starts[g]``    a commit to group g, or a retire from it         4     1,024 0.12  1.29  1.8%
``resp_skid.word_q[i]``   ``push && wp == i``                              4     1,024 0.08  1.34  1.9%
``rx_queue.size, single`` a commit whose start lies in block b of 32 slots 8     768   0.03  1.05  1.5%
``rx_hdrpool`` entry e    ``write_en && free_idx == e``                    8     584   0.02  0.80  1.1%
``retry_buffer.row_last`` ``flag_we && flag_row[7:5] == b``                8     256   0.05  0.33  0.5%
total                                                                      36    4,988       6.47  9.2%
========================= ================================================ ===== ===== ===== ===== =====

With the links idle every gate is closed and the saving is about 7.1 mW. The
other groups stay on the free clock:

- The framing, staging, CRC, buffer lane and retry read registers load every
  cycle.
- The response input registers (0.46 mW to gain) are the port registers of
  ``rsp_*``, and their enable comes from ``rsp_valid``. A gate would put the
  port on its enable path ahead of the tree and move their clock away from
  the mean arrival that the port budgets count from.
- The dispatch output register loads in 77% of cycles (0.11 mW) and its
  enable comes from ``dsp_ready``. The response packing register loads in a
  third of cycles, with two halves on different enables (0.18 mW).

Each gate drives a subtree of 32 to 333 flops, which the tree builder balances
only coarsely against the free branches. We expect more skew and more hold
buffers on paths between gated and free registers, against a present margin of
+41.5 ps for setup at SS and +11.8 ps for hold at FF. A gate's clock arrives
ahead of its registers by the subtree's delay, so each enable must settle that
much earlier than a data input. All six enables come from registers, the
header store's through the most logic (the word decode), and none from a port.
In ``capture`` and ``shift`` ``test_mode`` opens every gate on its test pin.
The saving is 26 mW over the four partitions, 9% of their 282 mW.

The RTL of this freeze has no such gates. The macros draw two thirds of the
partition's power and no gate reaches them, the clock network and the
gateable registers together are under a quarter, and the top's grid is
sized for the ungated power with margin (Top power grid). The gates would
also bring the coarse balancing of gated branches into a partition that
has 3.5 ps of setup margin in the flow's final view. They stay a candidate
for a later RTL revision, to be weighed against the skew and hold cost in a
gated layout.
