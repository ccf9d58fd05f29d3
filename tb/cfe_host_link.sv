module cfe_host_link #(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic         core_rst_n,
  output logic [255:0] phy_to_link,
  input  logic [255:0] phy_from_link
);

  timeunit 1ns;
  timeprecision 1ps;

  import cfe_pkg::*;
  import cfe_ref_model::*;
  import cfe_scoreboard::*;

  typedef enum logic [1:0] {H_DOWN, H_INIT, H_UP} state_e;

  localparam int MARK_CORRUPT = 1;
  localparam int MARK_BAD_TAIL = 2;    // answer expected: StartRetry
  localparam int MARK_RETRY_RUN = 4;   // answer expected: ClearErrorAbort
  localparam int MARK_REQUEST = 8;
  localparam int MARK_TAIL = 16;

  localparam logic [5:0] KIND_CMD [N_KINDS] = '{CMD_RD32, CMD_RD64, CMD_RD128, CMD_WR32,
                                                CMD_WR64, CMD_WR128, CMD_SRCH32, CMD_SRCH64};

  // START-UP
  state_e state;
  bit     lost;              // the link was reset, requests are not recorded
  int     core_low;          // cycles the core reset has been low
  int     init_run;
  int     init_ack_seen;
  bit     init_ack;
  bit     strict;            // every word must be NULL or Init until the link is up
  longint init_entered;
  longint init_sent;         // cycle of our first Init word, -1 before
  longint init_ack_sent;     // cycle of our first Init word with InitAck, -1 before
  bit     reset_acted = 0;   // the first core reset has reached the link
  bit     seeded = 0;        // own random stream drawn from the run's seed
  int     seed;
  int     init_gap;          // 1: restarted by us, 2: one NULL word due

  // TRANSMIT
  logic [127:0] tx_flit[$];
  int           tx_mark[$];
  flits_t       rb_flits[256];
  logic [3:0]   rb_lng[256];
  logic [7:0]   next_slot;
  logic [7:0]   ack_slot;
  int           tokens;
  int           owed;
  longint       owed_since;
  int           withheld;
  bit           withholding;
  longint       withhold_until;
  longint       granted;
  longint       spent_by_link;
  logic [7:0]   last_rrp_sent;
  bit           holding;
  logic [7:0]   held_rrp;
  logic [7:0]   ack_base;          // held RRP, or a later one that our IRTRY flits carry
  bit           clear_run_due;
  logic [7:0]   clear_pointer;
  logic [7:0]   clear_end;
  bit           clear_forced;      // replay the recorded rows even if acknowledged
  longint       answer_due[$];     // delayed answers to StartRetry pairs
  logic [7:0]   answer_pointer[$];
  logic [7:0]   answer_end[$];
  longint       stale_due;
  logic [7:0]   stale_pointer;
  bit           retry_run_due;
  longint       retry_run_cycle;
  bit           replaying;
  logic [7:0]   replay_slot;
  logic [7:0]   replay_end;
  bit           corrupt_now;
  bit           tail_in_word;
  longint       last_sent;
  int           sent_requests;

  // TAGS
  int           free_tags[$];
  bit           tag_busy[512];
  logic [63:0]  tag_hdr[512];
  bit           tag_err[512];

  // RECEIVE
  bit           rx_abort;
  longint       abort_cycle;
  bit           rx_in_packet;
  flits_t       rx_flits;
  int           rx_have;
  int           rx_need;
  logic [2:0]   rx_seq;
  logic [7:0]   rx_frp;
  int           start_retry_run;
  int           clear_abort_run;
  logic [31:0]  log_sig[256];
  logic [2:0]   log_seq[256];
  logic [7:0]   log_frp[256];
  logic [4:0]   log_rtc[256];
  bit           rewinding;
  logic [7:0]   rewind_row;
  logic [7:0]   rewind_end;
  int           measure_kind;
  longint       measure_start;
  longint       link_run_cycle;
  longint       last_irtry;

  // HELPERS
  function automatic logic [7:0] rrp_now();
    return holding ? held_rrp : rx_frp;
  endfunction

  function automatic bit in_window(logic [7:0] pointer);
    return 8'(pointer - ack_slot) <= 8'(next_slot - ack_slot);
  endfunction

  function automatic int slots_used();
    return int'(8'(next_slot - ack_slot));
  endfunction

  function automatic logic [127:0] irtry_flit(logic [3:0] flg, logic [7:0] frp);
    flits_t f = '0;
    // While the RRP is held, an IRTRY never carries one older than an earlier
    // IRTRY did. The link reuses the rows that it frees, and the older RRP
    // would soon name one of its new rows.
    if (holding && host_irtry_rrp[LINK] && !flg[FLG_INIT]) ack_base = rx_frp;
    f[63:0] = make_header(CMD_IRTRY, 4'd1, 9'd0, 34'd0, 8'd0);
    f[127:64] = make_tail(flg[FLG_INIT] ? 8'd0 : holding ? ack_base : rx_frp, frp, 3'd0,
                          5'd0, flg);
    f = seal(f, 1);
    return f[127:0];
  endfunction

  function automatic void push_packet(flits_t f, int n, int tail_mark, int body_mark);
    for (int k = 0; k < n; k++) begin
      tx_flit.push_back(f[128*k +: 128]);
      tx_mark.push_back(k == n - 1 ? (body_mark | tail_mark) : body_mark);
    end
  endfunction

  function automatic void drop_tags();
    free_tags.delete();
    for (int t = 0; t < 512; t++) begin
      tag_busy[t] = 0;
      free_tags.push_back(t);
    end
  endfunction

  function automatic int take_rtc();
    int r = withholding ? 0 : (owed > 31 ? 31 : owed);
    owed -= r;
    granted += r;
    return r;
  endfunction

  function automatic void credit_owed(int n);
    if (owed == 0) owed_since = cycle;
    owed += n;
  endfunction

  // Builds a sequenced packet in the next retry slot and sends it.
  function automatic void send_sequenced(flits_t body, int n, int tail_mark, int body_mark);
    logic [7:0] slot = next_slot;
    flits_t f = body;
    f[128*(n-1) + 64 +: 64] = make_tail(8'd0, 8'(slot + 1), slot[2:0], 5'(take_rtc()), 4'd0);
    rb_flits[slot] = f;
    rb_lng[slot] = 4'(n);
    next_slot = slot + 1;
    f[128*(n-1) + TAIL_RRP_LSB +: 8] = rrp_now();
    last_rrp_sent = rrp_now();
    push_packet(seal(f, n), n, tail_mark, body_mark);
  endfunction

  // Replaces the packet just queued (n flits) by one of lng flits with the same
  // header, SEQ, FRP and RTC, random payload and a good CRC.
  function automatic void corrupt_sealed(int n, int lng);
    logic [7:0] slot = next_slot - 1;
    flits_t     f = '0;
    f[63:0] = rb_flits[slot][63:0];
    f[HDR_LNG_LSB +: 4] = 4'(lng);
    for (int q = 1; q < 2 * lng - 1; q++) f[64*q +: 64] = {$urandom(), $urandom()};
    f[128*(lng-1) + 64 +: 64] = rb_flits[slot][128*(n-1) + 64 +: 64];
    f[128*(lng-1) + TAIL_RRP_LSB +: 8] = rrp_now();
    for (int k = 0; k < n; k++) begin
      void'(tx_flit.pop_back());
      void'(tx_mark.pop_back());
    end
    push_packet(seal(f, lng), lng, MARK_TAIL, MARK_REQUEST);
  endfunction

  function automatic void resend(logic [7:0] slot);
    int n = rb_lng[slot];
    flits_t f = rb_flits[slot];
    f[128*(n-1) + TAIL_RRP_LSB +: 8] = rrp_now();
    last_rrp_sent = rrp_now();
    push_packet(seal(f, n), n, 0, 0);
  endfunction

  // START-UP
  function automatic void enter_init();
    state = H_INIT;
    lost = 0;
    init_run = 0;
    init_ack_seen = 0;
    init_ack = 0;
    init_entered = cycle;
    init_sent = -1;
    init_ack_sent = -1;
    init_gap = 0;
    answer_due.delete();
    answer_pointer.delete();
    answer_end.delete();
    stale_due = -1;
    st_up[LINK] = 0;
    st_restarts[LINK]++;
    drop_tags();
    restart_link(LINK);
    tx_flit.delete();
    tx_mark.delete();
  endfunction

  function automatic void enter_up();
    state = H_UP;
    for (int g = 0; g < 4; g++) earlier[LINK][g].delete();
    next_slot = 0;
    ack_slot = 0;
    tokens = HOST_GRANT;
    owed = 0;
    credit_owed(HOST_GRANT);
    withheld = 0;
    granted = 0;
    spent_by_link = 0;
    last_rrp_sent = 0;
    holding = 0;
    held_rrp = 0;
    ack_base = 0;
    clear_run_due = 0;
    clear_forced = 0;
    answer_due.delete();
    answer_pointer.delete();
    answer_end.delete();
    stale_due = -1;
    retry_run_due = 0;
    replaying = 0;
    corrupt_now = 0;
    strict = 0;
    rx_abort = 0;
    rx_in_packet = 0;
    rx_seq = 0;
    rx_frp = 0;
    start_retry_run = 0;
    clear_abort_run = 0;
    rewinding = 0;
    measure_kind = 0;
    tx_flit.delete();
    tx_mark.delete();
    st_up[LINK] = 1;
  endfunction

  function automatic void reset_host();
    state = H_DOWN;
    lost = 0;
    init_run = 0;
    init_ack_seen = 0;
    init_ack = 0;
    init_entered = 0;
    init_sent = -1;
    init_ack_sent = -1;
    sent_requests = 0;
    last_sent = 0;
    link_run_cycle = 0;
    last_irtry = 0;
    withholding = 0;
    withhold_until = 0;
    drop_tags();
    enter_up();
    state = H_DOWN;
    st_up[LINK] = 0;
    st_restarts[LINK] = 0;
    st_req_flits[LINK] = 0;
    st_rsp_flits[LINK] = 0;
    st_requests[LINK] = 0;
    st_responses[LINK] = 0;
    st_rows_peak[LINK] = 0;
    st_latency_max[LINK] = 0;
    st_latency_count[LINK] = 0;
    st_injected_tx[LINK] = 0;
    st_wait_tokens[LINK] = 0;
    st_wait_tags[LINK] = 0;
    st_injected_rx[LINK] = 0;
    st_retry_runs[LINK] = 0;
    st_retry_pairs[LINK] = 0;
    st_dup_dropped[LINK] = 0;
    st_stale[LINK] = 0;
    st_replays_seen[LINK] = 0;
    st_last_packet[LINK] = 0;
  endfunction

  // RECEIVE
  function automatic void enter_abort();
    rx_abort = 1;
    abort_cycle = cycle;
    rx_in_packet = 0;
    retry_run_due = 1;
    start_retry_run = 0;
    clear_abort_run = 0;
  endfunction

  function automatic void take_rrp(logic [7:0] rrp);
    if (8'(rrp - ack_slot) > 8'(next_slot - ack_slot))
      fail($sformatf("link %0d: RRP %0d outside the sent rows %0d..%0d", LINK, rrp, ack_slot, next_slot));
    else
      ack_slot = rrp;
  endfunction

  function automatic void record_latency(int kind);
    int latency = int'(cycle - measure_start);
    $display("link %0d: %s answered after %0d cycles", LINK,
             kind == 1 ? "bad tail" : "StartRetry run", latency);
    if (latency > st_latency_max[LINK]) st_latency_max[LINK] = latency;
    st_latency_count[LINK]++;
    measure_kind = 0;
  endfunction

  function automatic void irtry_flags(logic [127:0] f);
    logic [3:0] flg = f[TAIL_FLG_LSB +: 4];
    if (flg[FLG_INIT]) begin
      if (!host_restart_ok[LINK]) fail($sformatf("link %0d restarted while up", LINK));
      enter_init();
      strict = 1;
      return;
    end
    if (f[TAIL_SEQ_LSB +: 3] != 0 || f[TAIL_RTC_LSB +: 5] != 0)
      fail($sformatf("link %0d: IRTRY with SEQ or RTC set", LINK));
    // Runs are one flit a cycle, so a pause of a few cycles starts a new run.
    if (cycle - last_irtry > 2) begin
      start_retry_run = 0;
      clear_abort_run = 0;
    end
    last_irtry = cycle;
    if (flg[FLG_START_RETRY]) begin
      clear_abort_run = 0;
      start_retry_run++;
      if (measure_kind == 1) record_latency(1);
      if (start_retry_run == 1) begin
        st_retry_gap[LINK] = int'(cycle - link_run_cycle);
        link_run_cycle = cycle;
      end
      if (start_retry_run == 2 && host_deaf[LINK] > 0) begin
        host_deaf[LINK]--;
      end else if (start_retry_run == 2) begin
        if (!in_window(f[TAIL_FRP_LSB +: 8]))
          fail($sformatf("link %0d: StartRetry names %0d outside rows %0d..%0d", LINK,
                         f[TAIL_FRP_LSB +: 8], ack_slot, next_slot));
        if (host_expect_pointer[LINK] >= 0) begin
          if (f[TAIL_FRP_LSB +: 8] != 8'(host_expect_pointer[LINK]))
            fail($sformatf("link %0d: StartRetry names %0d, the last good FRP is %0d", LINK,
                           f[TAIL_FRP_LSB +: 8], host_expect_pointer[LINK]));
          host_expect_pointer[LINK] = -1;
        end
        st_retry_pairs[LINK]++;
        if (host_answer_delay[LINK] > 0) begin
          answer_due.push_back(cycle + host_answer_delay[LINK]);
          answer_pointer.push_back(f[TAIL_FRP_LSB +: 8]);
          answer_end.push_back(next_slot);
        end else begin
          clear_run_due = 1;
          clear_forced = 0;
          clear_pointer = f[TAIL_FRP_LSB +: 8];
          replaying = 0;
        end
      end
    end else if (flg[FLG_CLEAR_ABORT]) begin
      start_retry_run = 0;
      clear_abort_run++;
      if (measure_kind == 2) record_latency(2);
      if (clear_abort_run == 2 && rx_abort) rx_abort = 0;
    end else begin
      fail($sformatf("link %0d: IRTRY with flags %b", LINK, flg));
    end
  endfunction

  function automatic logic [31:0] replay_signature(flits_t f, int n);
    f[128*(n-1) + TAIL_RRP_LSB +: 8] = '0;
    return packet_crc(f, n);
  endfunction

  function automatic void response(logic [63:0] hdr, int n);
    logic [8:0] tag = hdr_tag(hdr);
    spent_by_link += n;
    if (spent_by_link > granted)
      fail($sformatf("link %0d sent %0d response flits on %0d tokens", LINK, spent_by_link, granted));
    if (withholding) withheld += n;
    else credit_owed(n);
    st_rsp_flits[LINK] += n;
    st_responses[LINK]++;
    if (!tag_busy[tag]) begin
      if (host_stale_ok[LINK]) st_stale[LINK]++;
      else fail($sformatf("link %0d: response %h for no request", LINK, hdr));
      return;
    end
    if (hdr !== response_header(tag_hdr[tag], tag_err[tag])) begin
      fail($sformatf("link %0d: response header %h, expected %h (request %h)", LINK, hdr,
                     response_header(tag_hdr[tag], tag_err[tag]), tag_hdr[tag]));
    end else begin
      for (int q = 0; q < 2 * n - 2; q++)
        if (rx_flits[64*(q+1) +: 64] !== response_quarter(LINK, tag_hdr[tag], q)) begin
          fail($sformatf("link %0d: response %h quarter %0d is %h", LINK, hdr, q,
                         rx_flits[64*(q+1) +: 64]));
          break;
        end
    end
    tag_busy[tag] = 0;
    free_tags.push_back(int'(tag));
  endfunction

  function automatic void finish_packet();
    int          n = rx_need;
    logic [63:0] hdr = rx_flits[63:0];
    logic [5:0]  cmd = hdr[5:0];
    logic [63:0] tail;
    bit          injected = 0;
    logic [31:0] signature;
    int          rows;
    if (is_sequenced(cmd) && cmd != CMD_NULL &&
        (host_corrupt_rx[LINK] > 0 || (host_corrupt_both[LINK] > 0 && tail_in_word))) begin
      rx_flits[128*(n-1) + TAIL_CRC_LSB + 5] ^= 1'b1;
      injected = 1;
      st_injected_rx[LINK]++;
      if (host_corrupt_both[LINK] > 0) begin
        host_corrupt_both[LINK]--;
        corrupt_now = 1;
      end else begin
        host_corrupt_rx[LINK]--;
      end
    end
    tail = rx_flits[128*(n-1) + 64 +: 64];
    st_last_packet[LINK] = cycle;
    if (packet_crc(rx_flits, n) !== tail[63:32]) begin
      if (!injected) fail($sformatf("link %0d: bad CRC on packet %h", LINK, hdr));
      enter_abort();
      return;
    end
    if (hdr[63:61] != 0 || tail[31:28] != 0)
      fail($sformatf("link %0d: reserved bits set in %h", LINK, hdr));
    if (cmd == CMD_IRTRY) begin
      if (n != 1) fail($sformatf("link %0d: IRTRY of %0d flits", LINK, n));
      irtry_flags(rx_flits[127:0]);
      return;
    end
    start_retry_run = 0;
    clear_abort_run = 0;
    if (tail[27:24] != 0) fail($sformatf("link %0d: flags set in packet %h", LINK, hdr));
    if (cmd == CMD_PRET) begin
      if (n != 1 || tail[18:16] != 0 || tail[23:19] != 0)
        fail($sformatf("link %0d: malformed PRET", LINK));
      take_rrp(tail[7:0]);
      return;
    end
    if (cmd == CMD_NULL) begin
      fail($sformatf("link %0d: NULL command in a non-zero flit", LINK));
      return;
    end

    signature = replay_signature(rx_flits, n);
    if (rewinding) begin
      if (tail[18:16] != log_seq[rewind_row] || tail[15:8] != log_frp[rewind_row] ||
          tail[23:19] != log_rtc[rewind_row] || signature != log_sig[rewind_row])
        fail($sformatf("link %0d: replayed packet at row %0d differs (SEQ %0d FRP %0d RTC %0d)",
                       LINK, rewind_row, tail[18:16], tail[15:8], tail[23:19]));
      take_rrp(tail[7:0]);
      rewind_row = tail[15:8];
      st_replays_seen[LINK]++;
      if (rewind_row == rewind_end) rewinding = 0;
      return;
    end
    // A replay after a stale StartRetry may repeat packets already taken.
    if (host_dup_ok[LINK] && (8'(tail[15:8] - rx_frp) == 0 || 8'(tail[15:8] - rx_frp) > 127)) begin
      // Only while the RRP is held can an IRTRY have acknowledged past it.
      if (holding && ack_base != held_rrp && 8'(rx_frp - tail[15:8]) >= 8'(rx_frp - ack_base))
        fail($sformatf("link %0d: replayed packet with FRP %0d, which our IRTRY acknowledged at %0d",
                       LINK, tail[15:8], ack_base));
      st_dup_dropped[LINK]++;
      enter_abort();
      return;
    end
    if (tail[18:16] != rx_seq) begin
      fail($sformatf("link %0d: SEQ %0d, expected %0d (packet %h)", LINK, tail[18:16], rx_seq, hdr));
      enter_abort();
      return;
    end
    if (tail[15:8] != 8'(rx_frp + (n + 1) / 2))
      fail($sformatf("link %0d: FRP %0d after %0d for %0d flits", LINK, tail[15:8], rx_frp, n));
    // Rows count from our furthest acknowledgement, which an IRTRY can carry
    // past the held RRP.
    if (holding) begin
      rows = int'(8'(tail[15:8] - ack_base));
      if (rows == 0 || rows < int'(8'(rx_frp - ack_base)))
        fail($sformatf("link %0d: more than 255 rows outstanding", LINK));
    end
    log_sig[rx_frp] = signature;
    log_seq[rx_frp] = tail[18:16];
    log_frp[rx_frp] = tail[15:8];
    log_rtc[rx_frp] = tail[23:19];
    rx_frp = tail[15:8];
    rx_seq = rx_seq + 1;
    st_last_frp[LINK] = rx_frp;
    tokens += tail[23:19];
    if (tokens > HOST_GRANT) fail($sformatf("link %0d returned %0d tokens of 256", LINK, tokens));
    take_rrp(tail[7:0]);
    case (cmd)
      CMD_TRET: begin
        if (n != 1) fail($sformatf("link %0d: TRET of %0d flits", LINK, n));
        if (tail[23:19] == 0) fail($sformatf("link %0d: TRET returns no tokens", LINK));
      end
      CMD_RD_RS, CMD_WR_RS, CMD_SRCH_RS, CMD_ERR_RS: response(hdr, n);
      default: fail($sformatf("link %0d: unexpected command in %h", LINK, hdr));
    endcase
  endfunction

  function automatic bit good_init(logic [127:0] f);
    flits_t one = '0;
    one[127:0] = f;
    return f[5:0] == CMD_IRTRY && f[9:6] == 1 && f[TAIL_FLG_LSB + FLG_INIT] &&
           packet_crc(one, 1) == f[127:96];
  endfunction

  function automatic void link_up_seen();
    if (init_ack_seen < 8 && !host_pulse_ok[LINK])
      fail($sformatf("link %0d came up after sending %0d InitAck flits", LINK, init_ack_seen));
    if (init_ack_sent < 0 || cycle < init_ack_sent + 2)
      fail($sformatf("link %0d came up before it received InitAck", LINK));
    enter_up();
  endfunction

  function automatic void startup_receive(logic [255:0] w);
    // Once the link is quiet or sends Init, it sends nothing else until it is up.
    // The reset reaches the link some cycles after it falls, and from a random
    // start the link may send a good Init and then anything until it does.
    if (w === '0 && core_low >= 12 && (lost || state == H_DOWN)) strict = 1;
    if (good_init(w[127:0]) && reset_acted) strict = 1;
    if (strict && w !== '0 && !(good_init(w[127:0]) && w[255:128] === '0) &&
        !(state == H_INIT && init_ack_seen >= 2))
      fail($sformatf("link %0d sends %h in start-up", LINK, w));
    // From a random start the link may send anything until the reset arrives.
    if (reset_acted && good_init(w[127:0]) && w[TAIL_FLG_LSB + FLG_INIT_ACK] &&
        (state != H_INIT || init_sent < 0 || cycle < init_sent + 2))
      fail($sformatf("link %0d sets InitAck before it received Init", LINK));
    for (int p = 0; p < 2; p++) begin
      logic [127:0] f = w[128*p +: 128];
      if (f == '0) continue;
      if (good_init(f)) begin
        if (state != H_INIT) enter_init();
        if (init_gap == 1) init_gap = 2;
        init_run++;
        if (init_run >= 2 && cycle - init_entered >= host_ack_delay[LINK]) init_ack = 1;
        if (f[TAIL_FLG_LSB + FLG_INIT_ACK]) init_ack_seen++;
      end else begin
        init_run = 0;
        if (state == H_INIT && p == 0 && init_ack_seen >= 2) begin
          link_up_seen();
          normal_receive(w);
          return;
        end
      end
    end
    if (state == H_INIT && w[127:0] == '0 && init_ack_seen >= 2) link_up_seen();
  endfunction

  function automatic void normal_receive(logic [255:0] w);
    if (rx_abort) begin
      for (int p = 0; p < 2; p++) begin
        logic [127:0] f = w[128*p +: 128];
        flits_t one = '0;
        one[127:0] = f;
        if (f == '0) continue;
        if (f[5:0] == CMD_IRTRY && f[9:6] == 1 && packet_crc(one, 1) == f[127:96])
          irtry_flags(f);
        else begin
          start_retry_run = 0;
          clear_abort_run = 0;
        end
        if (state != H_UP) return;
      end
      return;
    end
    for (int p = 0; p < 2; p++) begin
      logic [127:0] f = w[128*p +: 128];
      if (rx_in_packet) begin
        rx_flits[128*rx_have +: 128] = f;
        rx_have++;
        if (rx_have == rx_need) begin
          rx_in_packet = 0;
          finish_packet();
          if (p == 0 && w[255:128] != '0 && state == H_UP && !rx_abort)
            fail($sformatf("link %0d: no NULL after an odd packet", LINK));
          return;
        end
      end else if (p == 1) begin
        if (f != '0) fail($sformatf("link %0d: packet starts in flit position 1", LINK));
      end else if (f != '0) begin
        rx_need = f[9:6];
        if (rx_need == 0 || rx_need > 9) begin
          fail($sformatf("link %0d: LNG %0d in %h", LINK, rx_need, f[63:0]));
          enter_abort();
          return;
        end
        rx_flits = '0;
        rx_flits[127:0] = f;
        rx_have = 1;
        if (rx_need == 1) begin
          finish_packet();
          if (w[255:128] != '0 && state == H_UP && !rx_abort)
            fail($sformatf("link %0d: no NULL beside a one-flit packet", LINK));
          return;
        end
        rx_in_packet = 1;
      end
    end
  endfunction

  // TRANSMIT
  function automatic bit new_request();
    bit          from_list = directed[LINK].size() > 0;
    directed_t   d;
    logic [5:0]  cmd;
    int          n;
    int          bytes;
    logic [33:0] adrs;
    logic [7:0]  prf = 0;
    logic [8:0]  tag;
    logic [63:0] hdr;
    payload_t    payload = '0;
    flits_t      f = '0;
    int          quarters;
    int          total = 0;
    int          pick;
    bit          err;
    request_t    r;
    int          mark;

    if (!from_list) begin
      if (!host_traffic[LINK]) return 0;
      if (host_limit[LINK] > 0 && sent_requests >= host_limit[LINK]) return 0;
      if (host_gap_pct[LINK] > 0 && int'($urandom_range(99)) < host_gap_pct[LINK]) return 0;
    end
    if (free_tags.size() == 0 || slots_used() >= 255 ||
        (!from_list && host_window[LINK] > 0 && 512 - free_tags.size() >= host_window[LINK])) begin
      st_wait_tags[LINK]++;
      return 0;
    end

    if (from_list) begin
      d = directed[LINK][0];
      cmd = d.cmd;
      n = d.lng != 0 ? int'(d.lng) : request_length(cmd);
      adrs = d.adrs;
      prf = d.prf;
    end else begin
      for (int k = 0; k < N_KINDS; k++) total += host_mix[LINK][k];
      if (total == 0) return 0;
      pick = int'($urandom_range(total - 1));
      cmd = KIND_CMD[0];
      for (int k = 0; k < N_KINDS; k++) begin
        if (pick < host_mix[LINK][k]) begin
          cmd = KIND_CMD[k];
          break;
        end
        pick -= host_mix[LINK][k];
      end
      n = request_length(cmd);
      bytes = access_bytes(cmd);
      if (host_lines[LINK] > 0)
        adrs = {27'(27'h20 + $urandom_range(host_lines[LINK] - 1)), 7'h0};
      else
        adrs = {$urandom(), 2'b00};
      adrs[6:0] = 7'(8 * $urandom_range((128 - bytes) / 8));
      if (is_search(cmd) && host_profiles[LINK].size() > 0)
        prf = 8'(host_profiles[LINK][$urandom_range(host_profiles[LINK].size() - 1)]);
      if (host_error_pct[LINK] > 0 && int'($urandom_range(99)) < host_error_pct[LINK]) begin
        if (bytes > 0 && $urandom_range(1) == 0) adrs[6:0] = 7'(128 - bytes + 16);
        else n = (n == 3) ? 5 : 3;
      end
    end
    if (tokens < n) begin
      st_wait_tokens[LINK]++;
      return 0;
    end
    if (from_list) void'(directed[LINK].pop_front());

    tag = 9'(free_tags.pop_front());
    quarters = 2 * n - 2;
    for (int q = 0; q < quarters; q++) payload[64*q +: 64] = {$urandom(), $urandom()};
    hdr = make_header(cmd, 4'(n), tag, adrs, prf);
    f[63:0] = hdr;
    for (int q = 0; q < quarters; q++) f[64*(q+1) +: 64] = payload[64*q +: 64];
    // A sealed IRTRY with our true RRP inside the payload, which a receiver in
    // error abort examines as a flit of its own.
    if (host_spoof_irtry[LINK] && n == 9) begin
      flits_t image = '0;
      image[63:0] = make_header(CMD_IRTRY, 4'd1, 9'd0, 34'd0, 8'd0);
      image[127:64] = make_tail(rx_frp, 8'd0, 3'd0, 5'd0, 4'd0);
      image = seal(image, 1);
      f[256 +: 128] = image[127:0];
      for (int q = 0; q < quarters; q++) payload[64*q +: 64] = f[64*(q+1) +: 64];
      host_spoof_irtry[LINK] = 0;
    end

    mark = MARK_TAIL;
    if (host_corrupt_tx[LINK] > 0) begin
      host_corrupt_tx[LINK]--;
      mark |= MARK_CORRUPT;
      if (host_expect_pointer[LINK] == -2) host_expect_pointer[LINK] = int'(next_slot);
      if (host_measure[LINK]) begin
        mark |= MARK_BAD_TAIL;
        host_measure[LINK] = 0;
      end
    end
    if (host_corrupt_lng[LINK] != 0 && host_expect_pointer[LINK] == -2)
      host_expect_pointer[LINK] = int'(next_slot);
    send_sequenced(f, n, mark, MARK_REQUEST);
    // Only the flits on the wire carry the wrong LNG, so a replay is sound.
    if (host_corrupt_lng[LINK] != 0) begin
      if (host_lng_sealed[LINK]) begin
        corrupt_sealed(n, host_corrupt_lng[LINK]);
        host_lng_sealed[LINK] = 0;
      end else begin
        tx_flit[tx_flit.size() - n][HDR_LNG_LSB +: 4] = 4'(host_corrupt_lng[LINK]);
      end
      host_corrupt_lng[LINK] = 0;
      st_injected_tx[LINK]++;
    end
    tokens -= n;
    sent_requests++;
    st_requests[LINK]++;

    if (lost) begin
      free_tags.push_back(int'(tag));
      return 1;
    end
    err = request_error(hdr);
    r.hdr = hdr;
    r.payload = payload;
    r.quarters = 5'(quarters);
    r.err = err;
    r.search = is_search(cmd) && !err;
    r.group = request_group(hdr, payload, quarters);
    r.sent = cycle;
    expected[LINK][r.group].push_back(r);
    tag_busy[tag] = 1;
    tag_hdr[tag] = hdr;
    tag_err[tag] = err;
    return 1;
  endfunction

  // A control packet of host_ctrl_lng flits with a good CRC, carrying the SEQ
  // and FRP that the next sequenced packet will carry. It takes no retry row.
  function automatic void control_packet();
    int     n = host_ctrl_lng[LINK];
    flits_t f = '0;
    if (tx_flit.size() % 2 != host_ctrl_position[LINK]) begin
      tx_flit.push_back('0);
      tx_mark.push_back(0);
    end
    f[63:0] = make_header(host_ctrl_cmd[LINK], 4'(n), 9'd0, 34'd0, 8'd0);
    for (int q = 1; q < 2 * n - 1; q++) f[64*q +: 64] = {$urandom(), $urandom()};
    f[128*(n-1) + 64 +: 64] = make_tail(rrp_now(), 8'(next_slot + 1), next_slot[2:0],
                                        host_ctrl_cmd[LINK] == CMD_TRET ? 5'd4 : 5'd0, 4'd0);
    if (host_expect_pointer[LINK] == -2) host_expect_pointer[LINK] = int'(next_slot);
    push_packet(seal(f, n), n, MARK_TAIL, 0);
    host_ctrl_lng[LINK] = 0;
  endfunction

  function automatic bit token_return();
    flits_t f = '0;
    int avail = withholding ? 0 : owed;
    if (avail == 0 || slots_used() >= 255 || host_quiet[LINK]) return 0;
    if (avail < 8 && cycle - owed_since < 16) return 0;
    f[63:0] = make_header(CMD_TRET, 4'd1, 9'd0, 34'd0, 8'd0);
    send_sequenced(f, 1, 0, 0);
    return 1;
  endfunction

  function automatic bit pointer_return();
    flits_t f = '0;
    if (rrp_now() == last_rrp_sent) return 0;
    f[63:0] = make_header(CMD_PRET, 4'd1, 9'd0, 34'd0, 8'd0);
    f[127:64] = make_tail(rrp_now(), 8'd0, 3'd0, 5'd0, 4'd0);
    last_rrp_sent = rrp_now();
    push_packet(seal(f, 1), 1, 0, 0);
    return 1;
  endfunction

  function automatic bit add_packet();
    if (state == H_INIT && init_gap == 2 && tx_flit.size() == 0) begin
      tx_flit.push_back('0);
      tx_flit.push_back('0);
      tx_mark.push_back(0);
      tx_mark.push_back(0);
      init_gap = 0;
      return 1;
    end
    if (state == H_INIT) begin
      tx_flit.push_back(irtry_flit(init_ack ? 4'b1100 : 4'b0100, 8'd0));
      tx_mark.push_back(0);
      return 1;
    end
    if (clear_run_due) begin
      if (host_clear_pair[LINK]) begin
        if (tx_flit.size() % 2 != host_clear_position[LINK]) begin
          tx_flit.push_back('0);
          tx_mark.push_back(0);
        end
        for (int i = 0; i < 2; i++) push_packet(irtry_flit(4'b0010, 8'd0), 1, 0, 0);
      end else begin
        for (int i = 0; i < 4; i++) push_packet(irtry_flit(4'b0010, 8'd0), 1, 0, 0);
      end
      clear_run_due = 0;
      replay_slot = clear_pointer;
      if (clear_forced) begin
        replay_end = clear_end;
        replaying = clear_pointer != clear_end;
        // A PRET in position 0 puts the first replayed packet in position 1.
        if (host_replay_lead[LINK]) begin
          flits_t f = '0;
          if (tx_flit.size() % 2 == 1) begin
            tx_flit.push_back('0);
            tx_mark.push_back(0);
          end
          f[63:0] = make_header(CMD_PRET, 4'd1, 9'd0, 34'd0, 8'd0);
          f[127:64] = make_tail(rrp_now(), 8'd0, 3'd0, 5'd0, 4'd0);
          last_rrp_sent = rrp_now();
          push_packet(seal(f, 1), 1, 0, 0);
        end
      end else begin
        replay_end = next_slot;
        replaying = in_window(clear_pointer) && clear_pointer != next_slot;
      end
      return 1;
    end
    if (retry_run_due && cycle >= abort_cycle + host_retry_delay[LINK]) begin
      for (int i = 0; i < 4; i++)
        push_packet(irtry_flit(4'b0001, rx_frp), 1, (i == 1 && host_corrupt_run[LINK]) ? MARK_CORRUPT : 0, 0);
      host_corrupt_run[LINK] = 0;
      retry_run_due = 0;
      retry_run_cycle = cycle;
      st_retry_runs[LINK]++;
      if (host_stale_retry[LINK] > 0) begin
        stale_due = cycle + host_stale_retry[LINK];
        stale_pointer = rx_frp;
        host_stale_retry[LINK] = 0;
      end
      return 1;
    end
    // A repeat of our StartRetry run that reaches the link after its answer.
    if (stale_due >= 0 && cycle >= stale_due) begin
      for (int i = 0; i < 4; i++) push_packet(irtry_flit(4'b0001, stale_pointer), 1, 0, 0);
      stale_due = -1;
      return 1;
    end
    if (host_force_retry[LINK]) begin
      for (int i = 0; i < 4; i++) begin
        int mark = 0;
        if (i == 1 && host_force_corrupt[LINK]) mark |= MARK_CORRUPT;
        if (host_measure[LINK] && i == (host_force_corrupt[LINK] ? 3 : 1)) mark |= MARK_RETRY_RUN;
        push_packet(irtry_flit(4'b0001, 8'(host_force_pointer[LINK])), 1, mark, 0);
      end
      if (host_force_rewind[LINK]) begin
        rewind_row = 8'(host_force_pointer[LINK]);
        rewind_end = rx_frp;
        rewinding = rewind_row != rewind_end;
      end
      host_force_retry[LINK] = 0;
      host_force_corrupt[LINK] = 0;
      host_force_rewind[LINK] = 0;
      host_measure[LINK] = 0;
      return 1;
    end
    if (replaying) begin
      resend(replay_slot);
      replay_slot = replay_slot + 1;
      if (replay_slot == replay_end) replaying = 0;
      return 1;
    end
    if (host_run_break[LINK] != 0 && tx_flit.size() == 0) begin
      flits_t f = '0;
      logic [127:0] other = '0;
      if (host_run_break[LINK] == 1) begin
        other[TAIL_CRC_LSB + 3] = 1'b1;
      end else if (host_run_break[LINK] == 2) begin
        other = irtry_flit(4'b0001, rx_frp);
        other[TAIL_CRC_LSB + 3] ^= 1'b1;
      end else begin
        f[63:0] = make_header(CMD_PRET, 4'd1, 9'd0, 34'd0, 8'd0);
        f[127:64] = make_tail(rrp_now(), 8'd0, 3'd0, 5'd0, 4'd0);
        f = seal(f, 1);
        other = f[127:0];
      end
      tx_flit.push_back(irtry_flit(4'b0001, rx_frp));
      tx_flit.push_back(other);
      tx_flit.push_back(irtry_flit(4'b0001, rx_frp));
      tx_flit.push_back('0);
      for (int i = 0; i < 4; i++) tx_mark.push_back(0);
      host_run_break[LINK] = 0;
      return 1;
    end
    if (host_null_bad[LINK] && directed[LINK].size() > 0 && tx_flit.size() == 0) begin
      logic [127:0] f = '0;
      f[TAIL_CRC_LSB + 3] = 1'b1;
      tx_flit.push_back(f);
      tx_mark.push_back(0);
      host_null_bad[LINK] = 0;
      if (host_expect_pointer[LINK] == -2) host_expect_pointer[LINK] = int'(next_slot);
      return 1;
    end
    if (host_ctrl_lng[LINK] != 0) begin
      control_packet();
      return 1;
    end
    if (new_request()) return 1;
    if (token_return()) return 1;
    if (pointer_return()) return 1;
    if (lost) begin
      // Keep the line busy while the link is held in reset.
      flits_t f = '0;
      f[63:0] = make_header(CMD_RD32, 4'd1, 9'd0, 34'h1000, 8'd0);
      f[127:64] = make_tail(rrp_now(), 8'(next_slot + 1), next_slot[2:0], 5'd0, 4'd0);
      push_packet(seal(f, 1), 1, 0, 0);
      return 1;
    end
    return 0;
  endfunction

  function automatic void fill();
    tail_in_word = 0;
    if (state == H_DOWN) return;
    while (tx_flit.size() < 2)
      if (!add_packet()) break;
    for (int i = 0; i < 2 && i < tx_mark.size(); i++)
      if (tx_mark[i] & MARK_TAIL) tail_in_word = 1;
  endfunction

  function automatic logic [255:0] transmit();
    logic [255:0] w = '0;
    if (state == H_DOWN) return w;
    for (int p = 0; p < 2; p++) begin
      logic [127:0] f;
      int m;
      if (tx_flit.size() == 0) break;
      f = tx_flit.pop_front();
      m = tx_mark.pop_front();
      if (corrupt_now && (m & MARK_TAIL) != 0) begin
        m |= MARK_CORRUPT;
        corrupt_now = 0;
      end
      if (m & MARK_CORRUPT) begin
        f[TAIL_CRC_LSB + 3] ^= 1'b1;
        if (host_corrupt_rrp[LINK] && (m & MARK_REQUEST)) f[TAIL_RRP_LSB + 7] ^= 1'b1;
        st_injected_tx[LINK]++;
      end
      if (m & MARK_BAD_TAIL) begin
        measure_kind = 1;
        measure_start = cycle;
      end
      if (m & MARK_RETRY_RUN) begin
        measure_kind = 2;
        measure_start = cycle;
      end
      if (m & MARK_REQUEST) st_req_flits[LINK]++;
      if (state == H_INIT && f[5:0] == CMD_IRTRY && f[TAIL_FLG_LSB + FLG_INIT]) begin
        if (init_sent < 0) init_sent = cycle;
        if (f[TAIL_FLG_LSB + FLG_INIT_ACK] && init_ack_sent < 0) init_ack_sent = cycle;
      end
      if (!(f[5:0] == CMD_IRTRY && f[TAIL_FLG_LSB + FLG_INIT])) last_sent = cycle;
      w[128*p +: 128] = f;
    end
    return w;
  endfunction

  // CYCLE
  int init_gap_on;

  initial begin
    core_low = 0;
    if (!$value$plusargs("host_init_gap=%d", init_gap_on)) init_gap_on = 1;
    reset_host();
    phy_to_link = '0;
  end

  // The model works DRIVE_DELAY after each rising edge: it sees the word the
  // link put out at that edge and drives the word that the link takes at the
  // next one. Driving on the edge itself races the link's gated clocks.
  always @(posedge clk) begin
    #(DRIVE_DELAY);

    // Every host starts from the same random state otherwise, and then the
    // four links send the same packets to the same groups in step.
    if (!seeded) begin
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      void'($urandom(4 * seed + LINK));
      seeded = 1;
    end

    core_low = core_rst_n ? 0 : core_low + 1;
    if (core_low >= 12) reset_acted = 1;
    if (!core_rst_n && state == H_UP && !lost) begin
      lost = 1;
      st_up[LINK] = 0;
      drop_tags();
      flush_link(LINK);
    end

    if (host_hold_rrp[LINK] && !holding) begin
      holding = 1;
      held_rrp = rx_frp;
      ack_base = rx_frp;
    end else if (!host_hold_rrp[LINK]) begin
      holding = 0;
    end
    if (host_starve[LINK]) begin
      withholding = 1;
    end else if (!host_withhold[LINK]) begin
      withholding = 0;
    end else if (cycle >= withhold_until) begin
      withholding = !withholding;
      withhold_until = cycle + 20 + $urandom_range(60);
    end
    if (!withholding && withheld > 0) begin
      credit_owed(withheld);
      withheld = 0;
    end

    if (host_restart[LINK] && state == H_UP && !lost) begin
      host_restart[LINK] = 0;
      enter_init();
      init_gap = init_gap_on;
    end
    if (answer_due.size() > 0 && cycle >= answer_due[0]) begin
      clear_run_due = 1;
      clear_forced = 1;
      clear_pointer = answer_pointer.pop_front();
      clear_end = answer_end.pop_front();
      void'(answer_due.pop_front());
      replaying = 0;
    end

    fill();
    if (state == H_UP && !lost) normal_receive(phy_from_link);
    else startup_receive(phy_from_link);

    if (state == H_UP && rx_abort && !retry_run_due && cycle - retry_run_cycle > 64)
      retry_run_due = 1;

    phy_to_link = transmit();

    st_outstanding[LINK] = 512 - free_tags.size();
    st_tokens[LINK] = tokens;
    st_owed[LINK] = owed + withheld;
    st_abort[LINK] = rx_abort;
    st_unacked[LINK] = slots_used();
    st_busy[LINK] = replaying || rewinding || clear_run_due || retry_run_due || rx_abort ||
                    answer_due.size() > 0 || stale_due >= 0 ||
                    host_force_retry[LINK] || tx_flit.size() > 0 || measure_kind != 0 ||
                    cycle - last_sent < 48;
    st_rows_held[LINK] = int'(8'(rx_frp - rrp_now()));
    if (st_rows_held[LINK] > st_rows_peak[LINK]) st_rows_peak[LINK] = st_rows_held[LINK];
  end

endmodule
