Interface
=========

Every port is on ``clk_core`` except ``s_axi_*``, which is on ``clk_cfg``
(``cfg_clk``). Handshakes named valid and ready are the usual kind: a transfer
takes place at a rising edge where both are high; a source holds valid and
its data until the transfer; ready may rise without valid. Every output comes
from a flop and every input goes into a flop before any logic at the top
level.

cfe_top
-------

========================= ===== ======= ===================================================
port                      dir   width   meaning
========================= ===== ======= ===================================================
clk_core                  in    1       core clock
rst_core_n                in    1       core reset, asynchronous, active low
rst_cfg_n                 in    1       register-port reset, asynchronous, active low
cfg_clk                   out   1       ``clk_cfg``, forwarded
phyL_rx_data              in    256     PHY word from host link L (L = 0..3)
phyL_tx_data              out   256     PHY word to host link L
egG_req_valid             out   1       request beat valid (G = 0..3)
egG_req_ready             in    1       engine group G takes the beat
egG_req_first             out   1       first beat of a packet
egG_req_last              out   1       last beat of a packet
egG_req_link              out   2       link the request came from
egG_req_err               out   1       request must not be performed; answer ERR_RS
egG_req_hdr               out   64      header, valid on the first beat
egG_req_param             out   64      search parameters on the first beat of a search, else 0
egG_req_data              out   256     payload quarters
egG_rsp_req               in    4       bit L: group G has an ungranted response for link L
egG_rsp_beats             in    12      [3L+2:3L]: beats less one of the oldest ungranted response for link L
egG_rsp_gnt               out   4       bit L: one cycle, send that response to link L
egG_rsp_link_ready        out   4       bit L: link L holds a credit and can take a whole response now
egG_rsp_valid             in    1       response beat valid
egG_rsp_ready             out   1       the top takes the beat
egG_rsp_link              in    2       destination link
egG_rsp_first             in    1       first beat of a packet
egG_rsp_last              in    1       last beat of a packet
egG_rsp_hdr               in    64      header, valid on the first beat
egG_rsp_data              in    128     two payload quarters
tu_in_data                in    272     table-update bus in (west)
tu_out_data               out   272     table-update bus out (east), two cycles later
s_axi_awvalid             in    1       AXI4-Lite write address
s_axi_awready             out   1
s_axi_awaddr              in    12
s_axi_wvalid              in    1       write data (whole words; no strobes)
s_axi_wready              out   1
s_axi_wdata               in    32
s_axi_bvalid              out   1       write response
s_axi_bready              in    1
s_axi_bresp               out   2
s_axi_arvalid             in    1       read address
s_axi_arready             out   1
s_axi_araddr              in    12
s_axi_rvalid              out   1       read data
s_axi_rready              in    1
s_axi_rdata               out   32
s_axi_rresp               out   2
scan_en                   in    1       scan shift enable
test_mode                 in    1       test clocking and clock-gate override
scan_in                   in    20      chain inputs (4L+k: link L chain k; 16..19 top)
scan_out                  out   20      chain outputs
========================= ===== ======= ===================================================

A group sends a response only after its grant. It sends the first beat in the
cycle after it sees ``egG_rsp_gnt`` or right after the last beat of the
responses granted to it earlier, in grant order, and then sends every beat
back to back. It may pause inside a response only while ``egG_rsp_ready`` is
low, because the link starts a response before all its beats are in. A pause
at any other time is a fault of the group and can put a gap into the packet
on the link. A group updates ``egG_rsp_req`` and ``egG_rsp_beats`` in the
cycle after it sees a grant. Its request may be high while
``egG_rsp_link_ready`` for that link is low. The groups take ``rst_core_n``
and drop every request and response that they hold.

cfe_link
--------

========================= ===== ======= ===================================================
port                      dir   width   meaning
========================= ===== ======= ===================================================
clk_core                  in    1       core clock
rst_core_n                in    1       synchronous reset, active low, from the top
phy_rx_data               in    256     PHY word from the host
phy_tx_data               out   256     PHY word to the host
dsp_pending               out   8       [2g+1:2g]: queued, ungranted packets of group g (3 = 3 or more)
dsp_beats                 out   24      [6g+1:6g]: beats less one of the oldest ungranted packet of group g,
                                          [6g+2]: its header is read from the buffer,
                                          [6g+5:6g+3]: the same for the next one (0 where there is no such packet)
dsp_grant                 in    4       one-hot: grant one packet of group g
dsp_valid                 out   1       dispatch beat valid
dsp_ready                 in    1       the top takes the beat
dsp_group                 out   2       group of the beat's packet
dsp_first                 out   1       first beat
dsp_last                  out   1       last beat
dsp_err                   out   1       request must not be performed
dsp_hdr                   out   64      header, on the first beat
dsp_data                  out   256     payload quarters
rsp_credit                out   1       one response credit returned (at most six outstanding)
rsp_valid                 in    1       response beat valid
rsp_ready                 out   1       the link takes the beat
rsp_first                 in    1       first beat
rsp_last                  in    1       last beat
rsp_hdr                   in    64      header, on the first beat
rsp_data                  in    128     two payload quarters
cfg_enable                in    1       the link may start up
cfg_retry_timeout         in    8       StartRetry repeat time-out in cycles (values below 16 act as 16)
cfg_clear                 in    1       one cycle: clear the error counters
sts_link_up               out   1       link is up
sts_error_abort           out   1       receiver in error abort
sts_rx_errors             out   16      bad packets received, saturating
sts_replays               out   16      replays started, saturating
sts_host_tokens           out   10      host tokens held by the transmitter
scan_en                   in    1
test_mode                 in    1
scan_in                   in    4
scan_out                  out   4
========================= ===== ======= ===================================================

Registers
---------

The register port is a 32-bit AXI4-Lite slave with 12-bit addresses. Each
access is a whole word; write and read channels are independent and each
handles one access at a time. An unmapped address answers SLVERR (2) with
read data 0, and a write to it has no effect. A write to a read-only
register answers OKAY and changes nothing. Bits outside a register's fields
read as 0, and writes to them have no effect. A read of COUNTER_CLEAR
answers OKAY with 0. The port takes at most one
address every two ``clk_cfg`` cycles on each channel, because its ready is
raised for one cycle at a time. While the core domain is in
reset the port holds ``awready``, ``wready`` and ``arready`` low.

========= =============== ===== ========== ==========================================
offset    name            type  reset      meaning
========= =============== ===== ========== ==========================================
0x000     ID              RO    0x43464531 identification
0x004     LINK_CTRL       RW    0x0000000F [3:0] ``cfg_enable`` of links 0 to 3
0x008     RETRY_TIMEOUT   RW    0x00000040 [7:0] ``cfg_retry_timeout`` of every link
0x00C     COUNTER_CLEAR   WO    --         write 1 in bit L: ``cfg_clear`` pulse to link L
0x010     PROF_ADDR       RW    0          [7:0] profile number
0x014     PROF_DATA_LO    RW    0          parameter word [31:0]
0x018     PROF_DATA_HI    RW    0          parameter word [63:32]
0x01C     PROF_CMD        RW    0          write 1: write PROF_DATA to profile PROF_ADDR;
                                           write 2: read profile PROF_ADDR into PROF_DATA;
                                           read: bit 31 busy, [1:0] last command
0x100+32L LINK_STATUS     RO    0          [0] link up, [1] error abort, [25:16] host tokens
0x104+32L RX_ERRORS       RO    0          [15:0] bad packets received
0x108+32L REPLAYS         RO    0          [15:0] replays started
========= =============== ===== ========== ==========================================

PROF_CMD takes the values 1 and 2. Other values start no command and must
not be written. A profile command is performed on the core side. The write response of a
PROF_CMD write is given only after the command has finished (both replicas
written, every link's kept copy of that profile invalidated; or PROF_DATA
loaded), so a read of PROF_DATA after a read command's write response returns
the profile. Status registers are copies taken in ``clk_core`` and are at most
four ``clk_cfg`` cycles old. A restart keeps the error counters (RX_ERRORS and
REPLAYS). Only COUNTER_CLEAR and a core reset clear them.

Where requests meet
-------------------

- Two links' searches that name one profile while software writes it: each
  search carries either the old or the new value, decided by whether its
  lookup came before or after the write took effect; every search granted after
  the write response carries the new value.
- Two groups' responses for one link: the order between them is free (grant
  order), and each packet is whole.
- Requests from one link to one 128-byte line: dispatched in arrival order to
  one group. Requests from different links to one line: the order is free.
- A tag across a restart of the link: the link comes up again only after it
  has dispatched every request queued before the restart and the response to
  each has arrived and been discarded. No response of an earlier session
  reaches the host after the link is up, so the host may reuse every tag.
  A group that holds a response back keeps the link in start-up for as long.
  The same holds after a core reset: the host may reuse every tag.
- A read and a write of the profile table through the register port at once:
  the write channel and read channel are served in arrival order at the core
  side; if both arrive in one cycle the write goes first.
- A read of PROF_DATA and a profile read command: a read of PROF_DATA
  accepted before the command's write response returns the value from before
  the command.
