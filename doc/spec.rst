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
``RESP_SKID_DEPTH``       4 (legal range 2 to 8)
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

Start-up
~~~~~~~~

After the partition leaves reset, and whenever ``cfg_enable`` is low, the
link is down and sends only NULL flits while ``cfg_enable`` is low. With
``cfg_enable`` high it sends IRTRY flits with Init set, one a cycle in flit
position 0 with NULL in position 1. InitAck is set in them once two
consecutive good Init flits have been received from the host. The link comes
up when it has received two consecutive good flits with Init and InitAck set
and has sent at least eight flits with InitAck set. It then starts with SEQ 0
for its first sequenced packet, expects SEQ 0 from the host, holds no host
tokens, has every retry row free, and grants the host 256 tokens, which the
host assumes without being told. An Init flit without InitAck received while
the link is up means that the host restarted: the link drops back to start-up
(its retry buffer and queues are emptied as by a reset of the link state,
packets already queued for dispatch are still dispatched).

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
changed and no sequenced packet is waiting to go within 8 cycles.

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
token has been owed for 32 cycles, and no response is waiting. NULL, PRET and
IRTRY carry RTC 0. A replay resends RTC as first sent and returns nothing new.

Our transmitter starts with zero host tokens; the host grants them in the RTC
of its sequenced packets (usually a run of TRETs after start-up). A response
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
with every later packet, and the receiver enters error abort. Its buffer
write pointer is rewound to the start of the bad packet, and no token is owed
for the dropped flits, because their replays will fill the same space.

In error abort the receiver treats every flit as a possible one-flit packet
and acts only on IRTRY flits with a good CRC, ignoring their SEQ. Our
transmitter, once the packet in progress has ended, sends a run of IRTRY
flits with StartRetry set and FRP set to the last good inbound FRP: at least
four, one a cycle. If error abort has not cleared ``cfg_retry_timeout``
cycles after the run started, it sends the run again.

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
follows acknowledgements a few cycles late, so a packet acknowledged just
before its turn can still be sent again. The host drops such a packet by its
FRP check.

A StartRetry pair that arrives during a ClearErrorAbort run or a replay takes
effect when the flit or packet in progress ends. An IRTRY run in progress is
always finished. A new ClearErrorAbort run is then sent, and the replay
restarts from the new pointer. A ClearErrorAbort run that is followed by such
a new run begins no replay.

Runs of IRTRY flits are counted the same way at both ends. A run is a series
of good IRTRY flits with the same flag set, with nothing but good NULL flits
between them; any other flit ends it, and a run acts once. Our transmitter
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

The headers of multi-flit packets are kept in an eight-entry header store as
they arrive, because a beat uses all four lanes and the header would cost a
read of its own. A packet that finds the store full has its header read from
the buffer ahead of its beats, one cycle more. While such packets wait, the
link holds back the tokens it owes the host, so the host slows until the
store frees. ``dsp_pending`` counts only packets already in the queue heads,
whose sizes ``dsp_beats`` shows, and reads 0 for every group while five
granted packets have not started.

Beside each count the link shows on ``dsp_beats`` the number of beats less
one (0, 1 or 3) of the two oldest ungranted packets of that queue, so the top
can weigh its grants by length. The link samples ``dsp_grant`` at a rising
edge and lowers that group's count at the next one, so a grant driven in cycle
t shows in ``dsp_pending`` and ``dsp_beats`` from cycle t+2. A grant for an
empty queue is a fault of the top and is ignored.

Sustained inbound rate (one link, always-ready groups, host with ample
tokens): every request stream reaches 2 flits a cycle except one-flit reads,
which reach 1 (one request per beat, one beat a cycle per link).

========= ====== ===== ==========================
command   flits  beats inbound flits a cycle
========= ====== ===== ==========================
RD*       1      1     1.0
WR32      3      1     2.0
SRCH32    3      1     2.0
WR64      5      2     2.0
SRCH64    5      2     2.0
WR128     9      4     2.0
========= ====== ===== ==========================

Outbound, every read response has at least three flits and so takes two PHY
words, so one link returns at most one RD_RS every two cycles; a stream of
one-flit reads is held to that by the host's tags and tokens, not by the
receiver.

Top dispatch
------------

``dsp_match`` grants each cycle at most one packet per link and one per group
with rotating priority, never more packets than a queue holds. It counts the
beats granted to each link and not yet streamed, and those granted to each
group and not yet passed on, and grants a pair only while both counts are
within the depth of the pipeline between grant and group (12 beats). It also
keeps for each link and group the cycle at which it becomes free, counting
the eight cycles from a grant to the first beat of an unstalled partition,
and grants a pair only if neither the link nor the group would idle more than
one cycle waiting for the other. A queue is not granted in three consecutive
cycles, because the length of its third packet is not shown. Group g serves
its grants in grant order: beats of a later grant wait, through ``dsp_ready``,
until the earlier packet's last beat has passed. The engine group sees beats
on ``egG_req_*`` with the link number, the header on the first beat, and for
searches the 64-bit profile parameter word on ``egG_req_param`` of the first
beat (0 for other commands).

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
value last written.

Responses
---------

A link returns a response credit (``rsp_credit``, one cycle) for each whole
response that it can take: nine host tokens and five free retry rows beyond
those already promised. It holds at most four credits outstanding: a credit is outstanding from its
pulse until the first beat of its response arrives, and its promise of tokens
and rows lasts until the response starts. The top
keeps the credits of each link, and matches groups to links: group G shows on
``egG_rsp_req[L]`` that it has an ungranted response for link L, and the top
pulses ``egG_rsp_gnt[L]`` to let it send exactly one whole response to link L,
spending one credit. A group lowers ``egG_rsp_req[L]`` the cycle after it
sees a grant unless it has another ungranted response for L, and the top grants
the same pair at most once in any four consecutive cycles. The top passes
responses to a link one packet at a time, in grant order.

A response of n flits arrives as max(1, n-1) beats of 128 bits on ``rsp_*``;
the first carries the header (CMD, LNG, TAG; address and PRF fields as the
engine sets them). Beat b carries payload quarter 2b in bits [63:0] and 2b+1
in bits [127:64]. A group may pause between the beats of a granted response. The link adds the tail. It starts a packet only when the
rest of it will arrive in time, so a packet leaves without gaps, one PHY word
a cycle, always from flit position 0; an odd-length packet leaves NULL in
position 1 of its last word. Back-to-back one-flit responses leave one a
cycle.

Table-update bus
----------------

``tu_out_data`` is ``tu_in_data`` delayed by exactly two ``clk_core`` cycles,
through two flop stages without reset. Its value is undefined until two cycles
after the first valid input.

Resets
------

Both resets are asynchronous active-low inputs, synchronized in their own
domain and used as synchronous resets.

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
one reset is still applied after the other is released. The divider is
therefore cleared only 8 ``clk_core`` cycles after the joint reset has left
the synchronizers, by which time every ``clk_cfg`` flop has taken its reset.
The first access accepted after a reset ends may come in the first cycle
after the port's ready rises. A profile command cut short by a core reset
answers SLVERR. During a ``rst_cfg_n`` reset alone, the core side keeps the
configuration it last received; after release it takes the reset values.
``cfg_enable`` falling while a link is up restarts that link: a response in
progress finishes and a replay in progress is dropped.

Scan
----

Every flop is a scan flop. Each partition has four chains and the top four,
balanced within 10% at each level and at most 2,000 flops each. In ``capture``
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

The first synthesis at the slow corner gave the partition 40,832 cells
(9,760 flops) and the top's own logic 47,261 cells (12,481 flops), against
the plan's 27,000 and 18,000. ``RESP_SKID_DEPTH`` moves the partition by about
200 flops per entry, so no legal depth comes near the plan. We keep 4: at
depth 2 a 9-flit response can start only once its last beat waits at the
port, which costs outbound rate, and the saving is small against the gap.
The receive side's queue maps, header store and output skid, and the top's
crossbar and response stages, hold most of the flops.

The partition core is sized for 52% utilization from that netlist:

=============================================== ==========
part                                            area (um2)
=============================================== ==========
cells after the scan swap                       7,022
taps and end caps                               83
four regfiles and two retry banks               3,933
sum                                             11,037
core 127.548 x 166.32 um (2362 sites, 616 rows) 21,214
=============================================== ==========

That is 52.0% at the floorplan; the die adds 0.54 um all round (128.6 x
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
