// Retry-row, token and credit accounting of the transmitter.
module ack_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,
  input  logic        link_restart,
  // from the receive side
  input  logic        ack_valid,
  input  logic [7:0]  ack_rrp,
  input  logic [5:0]  host_tokens,
  input  logic [3:0]  tokens_freed,
  input  logic        tokens_freed_valid,
  // from the scheduler
  input  logic [7:0]  wr_ptr,          // row after the last started packet
  input  logic        resp_start,
  input  logic        resp_drop,       // a response discarded while the link is down
  input  logic [3:0]  resp_flits,
  input  logic [2:0]  resp_rows,       // rows of the head response
  input  logic        tret_start,
  input  logic        rtc_take,        // a new sequenced packet starts and carries rtc_avail
  input  logic        replay_step,
  input  logic        resp_arrived,    // first beat of a credited response taken at the port
  input  logic [9:0]  answers_due,     // requests dispatched and not yet answered
  // from link control
  input  logic        replay_begin,
  input  logic [7:0]  replay_from,
  // state
  output logic [7:0]  free_rows,       // 255 minus rows outstanding
  output logic [9:0]  host_tok,
  output logic [2:0]  credits_out,
  output logic [7:0]  tret_rows,       // free rows a TRET needs beside the promises
  output logic [4:0]  rtc_avail,
  output logic        tret_due,
  output logic        replay_active,
  output logic [7:0]  replay_ptr,
  output logic        replay_skip,     // acknowledged rows lie at the replay pointer
  output logic        rsp_credit
);

  // ACKNOWLEDGE
  // An acknowledgement frees its rows one cycle after it moves the pointer,
  // which keeps the compare out of the free-row update.
  logic [7:0] ack_ptr;
  logic [7:0] outstanding;
  logic [7:0] ack_dist;
  logic       ack_ok;
  logic [7:0] acked_rows;
  logic [7:0] free_base;
  logic [7:0] free_resp;
  logic [7:0] free_tret;

  assign outstanding = wr_ptr - ack_ptr;
  assign ack_dist    = ack_rrp - ack_ptr;
  assign ack_ok      = ack_valid && link_up && (ack_dist <= outstanding);
  assign free_base   = free_rows + acked_rows;
  assign free_resp   = free_base - 8'(resp_rows);
  assign free_tret   = free_base - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || link_restart) begin
      ack_ptr    <= '0;
      acked_rows <= '0;
      free_rows  <= 8'd255;
    end else begin
      if (ack_ok) begin
        ack_ptr <= ack_rrp;
      end
      acked_rows <= ack_ok ? ack_dist : 8'd0;
      if (resp_start) begin
        free_rows <= free_resp;
      end else if (tret_start) begin
        free_rows <= free_tret;
      end else begin
        free_rows <= free_base;
      end
    end
  end

  // REPLAY POINTER
  // A replay starts at the later of the StartRetry pointer and the ack
  // pointer, and a pointer outside the outstanding rows counts as passed.
  // The StartRetry pointer is measured a cycle ahead, because it holds still
  // through the ClearErrorAbort run. During a replay the gap holds the replay
  // pointer less the ack pointer of the cycle before, kept up by the count of
  // freed rows rather than by a pointer subtractor. A negative gap means that
  // an acknowledgement has passed the replay pointer. The framer then sends
  // nothing for a cycle at the end of the packet in progress, while the
  // pointer jumps to the ack pointer. Only the registered sign steers the
  // pointer, which keeps the adders off its select.
  logic [7:0] replay_dist;
  logic [7:0] from_dist;      // StartRetry pointer less the ack pointer
  logic       from_held;      // StartRetry pointer within the outstanding rows
  logic [8:0] begin_gap;
  logic       acked_all;
  logic [8:0] replay_gap;
  logic [8:0] gap_now;
  logic [8:0] gap_step;
  logic [7:0] replay_inc;

  assign replay_dist = replay_from - ack_ptr;
  assign acked_all   = ack_ptr == wr_ptr;
  assign begin_gap   = {1'b0, from_dist} - {1'b0, acked_rows};
  assign replay_skip = replay_gap[8];
  assign gap_now     = replay_gap - {1'b0, acked_rows};
  assign gap_step    = replay_gap + 9'd1 - {1'b0, acked_rows};
  assign replay_inc  = replay_ptr + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || link_restart) begin
      from_dist <= '0;
      from_held <= 1'b0;
    end else begin
      from_dist <= replay_dist;
      from_held <= replay_dist <= outstanding;
    end
  end

  // A restart drops the replay, but the pointer steps on through the
  // replayed packet in progress, which the framer finishes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_ptr    <= '0;
      replay_gap    <= '0;
    end else if (link_restart) begin
      replay_active <= 1'b0;
      replay_ptr    <= replay_step ? replay_inc : replay_ptr;
      replay_gap    <= '0;
    end else if (replay_begin && from_held) begin
      replay_active <= replay_from != wr_ptr;
      replay_ptr    <= replay_from;
      replay_gap    <= begin_gap;
    end else if (replay_begin) begin
      replay_active <= !acked_all;
      replay_ptr    <= ack_ptr;
      replay_gap    <= '0;
    end else if (replay_step) begin
      replay_active <= replay_active && (replay_inc != wr_ptr);
      replay_ptr    <= replay_inc;
      replay_gap    <= gap_step;
    end else if (replay_active && replay_skip) begin
      replay_active <= !acked_all;
      replay_ptr    <= ack_ptr;
      replay_gap    <= '0;
    end else if (replay_active) begin
      replay_gap    <= gap_now;
    end
  end

  // HOST TOKENS
  logic [9:0] tok_base;
  logic [9:0] tok_spent;

  assign tok_base  = host_tok + (link_up ? 10'(host_tokens) : 10'd0);
  assign tok_spent = tok_base - 10'(resp_flits);

  always_ff @(posedge clk) begin
    if (!rst_n || link_restart) begin
      host_tok <= '0;
    end else begin
      host_tok <= resp_start ? tok_spent : tok_base;
    end
  end

  // TOKENS OWED TO THE HOST
  logic [8:0] owed;
  logic [5:0] owed_age;
  logic [8:0] owed_base;
  logic [8:0] owed_paid;

  assign owed_base = owed + ((link_up && tokens_freed_valid) ? 9'(tokens_freed) : 9'd0);
  assign owed_paid = owed_base - 9'(rtc_avail);
  assign rtc_avail = (owed > 9'd31) ? 5'd31 : owed[4:0];
  assign tret_due  = (owed >= 9'd8) || ((owed != 0) && owed_age[5]);

  always_ff @(posedge clk) begin
    if (!rst_n || link_restart) begin
      owed     <= '0;
      owed_age <= '0;
    end else begin
      owed <= rtc_take ? owed_paid : owed_base;
      if (rtc_take || (owed == 0)) begin
        owed_age <= '0;
      end else if (!owed_age[5]) begin
        owed_age <= owed_age + 6'd1;
      end
    end
  end

  // RESPONSE CREDITS
  // A credit is out from its pulse until the first beat of its response is
  // taken at the port. Its promise of nine host tokens and five rows holds
  // until the response starts, so promises cover credits out and responses
  // held. A starting response releases its own promise, so only a starting
  // TRET holds back a credit. Six credits cover the six-cycle loop through
  // the top. Neither count is cleared by a restart, so they stay equal to
  // the top's. The arrival is counted a cycle late, and only
  // the credit pulse sees it at once, through two gates, to keep a cycle out
  // of the credit loop.
  // While the link is down, a credit goes out only for an owed response that
  // no credit out and no held response covers. Every response of the earlier
  // session can then arrive and be discarded, and none is left over.
  logic       arrived_q;
  logic       credit_res;
  logic       credit_down;
  logic       credit_room;
  logic       credit_ok;
  logic [7:0] tret_sent;
  logic [7:0] tret_none;
  logic [3:0] held;
  logic [4:0] promised;
  logic [9:0] tok_need;
  logic [7:0] rows_need;

  assign promised    = 5'(held) + 5'(credits_out) + 5'd1;
  assign tok_need    = 10'(promised) * 10'd9;
  assign rows_need   = 8'(promised) * 8'd5;
  assign credit_down = (10'(held) + 10'(credits_out)) < answers_due;
  assign credit_res  = link_up ? (host_tok >= tok_need) && (free_rows >= rows_need) && !tret_start : credit_down;
  assign credit_room = (credits_out - 3'(arrived_q)) < 3'd6;
  assign credit_ok   = (credit_res && credit_room) || (credit_res && resp_arrived);

  // The TRET threshold counts the promise of a credit sent in the last cycle.
  assign tret_rows = rsp_credit ? tret_sent : tret_none;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit  <= 1'b0;
      arrived_q   <= 1'b0;
      tret_sent   <= 8'd6;
      tret_none   <= 8'd1;
      credits_out <= '0;
      held        <= '0;
    end else begin
      rsp_credit  <= credit_ok;
      arrived_q   <= resp_arrived;
      tret_sent   <= rows_need + 8'd1;
      tret_none   <= rows_need - 8'd4;
      credits_out <= credits_out + 3'(credit_ok) - 3'(arrived_q && (credits_out != 0));
      held        <= held + 4'(arrived_q) - 4'((resp_start || resp_drop) && (held != 0));
    end
  end

endmodule
