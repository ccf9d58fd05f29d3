// Transmit framer: packet choice, retry pointer and SEQ, staging and word pipeline.
module tx_frame (
  input  logic         clk,
  input  logic         rst_n,
  // link control
  input  logic         link_up,
  input  logic         link_restart,
  input  logic         init_send,
  input  logic [3:0]   init_flags,
  output logic         init_take,
  input  logic         irtry_req,
  input  logic [3:0]   irtry_flags,
  output logic         irtry_take,
  // receive side
  input  logic [7:0]   last_frp,
  input  logic         last_frp_changed,
  // response store
  input  logic         head_ready,
  input  logic [3:0]   head_lng,
  output logic         reserve,
  output logic         start,
  output logic         pop,
  input  logic [255:0] pop_word,
  // accounting
  input  logic [7:0]   free_rows,
  input  logic [9:0]   host_tok,
  input  logic [7:0]   tret_rows,
  input  logic [4:0]   rtc_avail,
  input  logic         tret_due,
  input  logic         replay_active,
  input  logic [7:0]   replay_ptr,
  input  logic         replay_skip,
  output logic         replay_step,
  output logic         resp_start,
  output logic         resp_drop,
  output logic [3:0]   resp_flits,
  output logic [2:0]   resp_rows,
  output logic         tret_start,
  output logic         rtc_take,
  output logic [7:0]   wr_ptr,
  // retry buffer
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [255:0] ram_wdata,
  input  logic [255:0] ram_rdata,
  output logic         flag_we,
  output logic [7:0]   flag_row,
  output logic         flag_last,
  input  logic         look_last,
  // word of the slot to the CRC stage
  output logic [255:0] word_out,
  output logic         first_out,
  output logic         last_out,
  output logic         null_out,
  output logic [7:0]   rrp_out
);

  import cfe_pkg::*;

  typedef enum logic [2:0] {
    SLOT_NULL,
    SLOT_IRTRY,
    SLOT_PRET,
    SLOT_TRET,
    SLOT_RESP,
    SLOT_REPLAY
  } slot_e;

  // SCHEDULER STATE
  logic [2:0] words_left;      // response words still to reserve
  logic       replay_more;     // replayed packet continues
  logic [7:0] wr_row;          // row of the next new word
  logic [2:0] seq;             // SEQ of the last started packet
  logic [4:0] pkt_rtc;
  logic       pret_pending;
  logic [3:0] pret_age;
  logic [2:0] drop_left;       // words of a discarded response still to reserve
  logic       restart_due;     // a restart waits for the packet in progress
  logic       restart_now;

  // CHOICE
  logic [2:0] head_rows;
  logic [2:0] start_rows;
  logic       resp_ok;
  logic       tret_ok;
  logic       pret_ok;
  slot_e      kind;
  logic       first;
  logic       last;
  logic [3:0] flags;
  logic       boundary;
  logic       dropping;

  assign head_rows     = 3'((head_lng + 4'd1) >> 1);
  assign resp_ok       = head_ready && (host_tok >= 10'(head_lng)) && (free_rows >= 8'(head_rows));
  assign tret_ok       = tret_due && (free_rows >= tret_rows);
  assign pret_ok       = pret_pending && pret_age[3];
  assign boundary      = (words_left == 3'd0) && !replay_more;
  assign dropping      = drop_left != 3'd0;

  // DISCARD WHILE DOWN
  // While the link is down the store is emptied one word a cycle, beside the
  // Init flits, so that the top never holds a group inside a response.
  assign resp_drop = !link_up && boundary && !dropping && head_ready;

  always_comb begin
    kind        = SLOT_NULL;
    first       = 1'b1;
    last        = 1'b1;
    flags       = 4'd0;
    init_take   = 1'b0;
    irtry_take  = 1'b0;
    replay_step = 1'b0;
    resp_start  = 1'b0;
    reserve     = 1'b0;
    start_rows  = 3'd0;
    rtc_take    = 1'b0;
    if (words_left != 3'd0) begin
      kind    = SLOT_RESP;
      first   = 1'b0;
      last    = (words_left == 3'd1);
      reserve = 1'b1;
    end else if (replay_more) begin
      kind        = SLOT_REPLAY;
      first       = 1'b0;
      last        = look_last;
      replay_step = 1'b1;
    end else if (!link_up) begin
      if (init_send) begin
        kind      = SLOT_IRTRY;
        flags     = init_flags;
        init_take = 1'b1;
      end
    end else if (irtry_req) begin
      kind       = SLOT_IRTRY;
      flags      = irtry_flags;
      irtry_take = 1'b1;
    end else if (replay_active) begin
      if (!replay_skip) begin
        kind        = SLOT_REPLAY;
        last        = look_last;
        replay_step = 1'b1;
      end
    end else if (resp_ok && !dropping) begin
      kind       = SLOT_RESP;
      last       = (head_lng == 4'd1);
      reserve    = 1'b1;
      resp_start = 1'b1;
      start_rows = head_rows;
      rtc_take   = 1'b1;
    end else if (tret_ok) begin
      kind       = SLOT_TRET;
      start_rows = 3'd1;
      rtc_take   = 1'b1;
    end else if (pret_ok) begin
      kind = SLOT_PRET;
    end
    if (resp_drop || dropping) begin
      reserve = 1'b1;
    end
  end

  assign start      = resp_start || resp_drop;
  assign resp_rows  = head_rows;
  assign tret_start = (kind == SLOT_TRET);
  assign resp_flits = head_lng;

  // POINTERS AND SEQ
  // Both change in the cycle a packet is chosen and reach its tail in the
  // staging cycle that follows. A restart clears them only once no packet
  // word that still needs them is chosen, so that the packet in progress
  // finishes with its own SEQ and FRP. A replayed packet in progress also
  // finishes first, and the rest of the replay is dropped.
  assign restart_now = (link_restart || restart_due) && (words_left == 3'd0) &&
                       (kind != SLOT_RESP) && (kind != SLOT_TRET) && (kind != SLOT_REPLAY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_left   <= '0;
      replay_more  <= 1'b0;
      wr_row       <= '0;
      wr_ptr       <= '0;
      seq          <= 3'd7;
      pkt_rtc      <= '0;
      pret_pending <= 1'b0;
      pret_age     <= '0;
      drop_left    <= '0;
      restart_due  <= 1'b0;
    end else begin
      restart_due <= (link_restart || restart_due) && !restart_now;
      if (resp_drop) begin
        drop_left <= head_rows - 3'd1;
      end else if (dropping) begin
        drop_left <= drop_left - 3'd1;
      end
      if (resp_start) begin
        words_left <= head_rows - 3'd1;
      end else if (words_left != 3'd0) begin
        words_left <= words_left - 3'd1;
      end
      if (replay_step) begin
        replay_more <= !look_last;
      end
      if (restart_now) begin
        wr_row <= '0;
        wr_ptr <= '0;
        seq    <= 3'd7;
      end else begin
        if (kind == SLOT_RESP || kind == SLOT_TRET) begin
          wr_row <= wr_row + 8'd1;
        end
        if (start_rows != 3'd0) begin
          wr_ptr <= wr_ptr + 8'(start_rows);
          seq    <= seq + 3'd1;
        end
      end
      if (rtc_take) begin
        pkt_rtc <= rtc_avail;
      end
      if (link_restart || !link_up) begin
        pret_pending <= 1'b0;
      end else if (last_frp_changed && !pret_pending) begin
        pret_pending <= 1'b1;
        pret_age     <= '0;
      end else if (boundary && kind != SLOT_NULL) begin
        pret_pending <= 1'b0;
      end else if (pret_pending && !pret_age[3]) begin
        pret_age <= pret_age + 4'd1;
      end
    end
  end

  // RETURN POINTER
  // FRP of an IRTRY and RRP of every word are taken from this copy in the
  // staging cycle and travel with the word, so that an IRTRY carries one
  // pointer in both. The receiver clears its own pointer at a restart, so
  // the copy holds until the packet in progress has been chosen and is
  // cleared with the other pointers for the Init flits.
  logic [7:0] rrp_keep;

  always_ff @(posedge clk) begin
    if (!rst_n || restart_now) begin
      rrp_keep <= '0;
    end else if (!link_restart && !restart_due) begin
      rrp_keep <= last_frp;
    end
  end

  // SLOT REGISTERS
  slot_e      c0_kind;
  logic       c0_first;
  logic       c0_last;
  logic [3:0] c0_flags;
  logic [7:0] c0_row;
  logic       c0_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_kind <= SLOT_NULL;
      c0_drop <= 1'b0;
    end else begin
      c0_kind <= kind;
      c0_drop <= resp_drop || dropping;
    end
  end

  always_ff @(posedge clk) begin
    c0_first <= first;
    c0_last  <= last;
    c0_flags <= flags;
    c0_row   <= (kind == SLOT_REPLAY) ? replay_ptr : wr_row;
  end

  assign pop = (c0_kind == SLOT_RESP) || c0_drop;

  // STAGING
  // The staged word holds FRP, SEQ, RTC and FLG. RRP and the CRC stay zero
  // here and in the retry row; the CRC stage adds them.
  logic [63:0]  ctl_header;
  logic [63:0]  tail;
  logic [255:0] staged;
  logic         new_row;

  always_comb begin
    ctl_header = '0;
    ctl_header[HDR_LNG_LSB +: 4] = 4'd1;
    tail = '0;
    unique case (c0_kind)
      SLOT_IRTRY: begin
        ctl_header[5:0] = CMD_IRTRY;
        tail[TAIL_FRP_LSB-64 +: 8] = rrp_keep;
        tail[TAIL_FLG_LSB-64 +: 4] = c0_flags;
      end
      SLOT_PRET: begin
        ctl_header[5:0] = CMD_PRET;
      end
      default: begin
        ctl_header[5:0] = CMD_TRET;
        tail[TAIL_FRP_LSB-64 +: 8] = wr_ptr;
        tail[TAIL_SEQ_LSB-64 +: 3] = seq;
        tail[TAIL_RTC_LSB-64 +: 5] = pkt_rtc;
      end
    endcase
    if (c0_kind == SLOT_RESP) begin
      staged = c0_last ? {128'd0, tail, pop_word[63:0]} : pop_word;
    end else if (c0_kind == SLOT_NULL || c0_kind == SLOT_REPLAY) begin
      staged = '0;
    end else begin
      staged = {128'd0, tail, ctl_header};
    end
  end

  assign new_row = (c0_kind == SLOT_RESP) || (c0_kind == SLOT_TRET);

  logic       st_replay;
  logic       st_first;
  logic       st_last;
  logic       st_null;
  logic [7:0] st_rrp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce  <= 1'b0;
      ram_we  <= 1'b0;
      st_null <= 1'b1;
    end else begin
      ram_ce  <= new_row || (c0_kind == SLOT_REPLAY);
      ram_we  <= new_row;
      st_null <= (c0_kind == SLOT_NULL);
    end
  end

  always_ff @(posedge clk) begin
    ram_addr  <= c0_row;
    ram_wdata <= staged;
    st_replay <= (c0_kind == SLOT_REPLAY);
    st_first  <= c0_first;
    st_last   <= c0_last;
    st_rrp    <= rrp_keep;
  end

  assign flag_we   = new_row;
  assign flag_row  = c0_row;
  assign flag_last = c0_last;

  // DELAY TO THE SRAM READ
  logic [255:0] word2;
  logic [255:0] word3;
  logic         d2_replay;
  logic         d3_replay;
  logic         d2_first;
  logic         d3_first;
  logic         d2_last;
  logic         d3_last;
  logic         d2_null;
  logic         d3_null;
  logic [7:0]   d2_rrp;
  logic [7:0]   d3_rrp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_null <= 1'b1;
      d3_null <= 1'b1;
      d2_replay <= 1'b0;
      d3_replay <= 1'b0;
    end else begin
      d2_null <= st_null;
      d3_null <= d2_null;
      d2_replay <= st_replay;
      d3_replay <= d2_replay;
    end
  end

  always_ff @(posedge clk) begin
    word2    <= ram_wdata;
    word3    <= word2;
    d2_first <= st_first;
    d3_first <= d2_first;
    d2_last  <= st_last;
    d3_last  <= d2_last;
    d2_rrp   <= st_rrp;
    d3_rrp   <= d2_rrp;
  end

  assign word_out  = d3_replay ? ram_rdata : word3;
  assign first_out = d3_first || d3_null;
  assign last_out  = d3_last || d3_null;
  assign null_out  = d3_null;
  assign rrp_out   = d3_rrp;

endmodule
